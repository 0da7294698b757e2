Run 7: trunk rule with double spacing only, detailed routing bounded
=====================================================================

Run 7 is a fresh clone of the repository at commit 9336d64, whose flow inputs equal those of the later documentation-only commits. It started from run 6's placement: the build folder up to placement was copied from run 6's clone, and the content stamps of the stages up to placement matched, so make did not redo them. ``flow/backend.mk`` (the bound on detailed routing) is an input of the clock tree stage, and ``flow/route.tcl`` (the trunk rule) one of global routing, so make redid the clock tree, global routing and every later stage.

What changed against run 6, and why
-----------------------------------

* The clock trunk's routing rule keeps double spacing and drops double width (``flow/route.tcl``). In run 6, 66 of the 85 markers after the fifth pass were rect-only markers at the ends of double-width trunk wires on M4 and M5, which detailed routing never cleared.
* Detailed routing stops after at most 20 passes (``DETAILED_ROUTE_END_ITERATION`` in ``flow/backend.mk``), so a run that stops converging still writes a database.
* Detailed routing and the ECO ran with 12 threads in place of 8. Run 6's router held about 45 GB at 8 threads; at 12 threads run 7's held about the same, and the first pass took 45 minutes in place of 70.

Stage times
-----------

Wall-clock times from the run's log, 15-core machine:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Stage
     - Threads
     - Time
   * - clock tree and post-tree repair (``make cts``)
     - 8
     - 831 s
   * - global routing and repair (``make grt``)
     - 8
     - 2,582 s
   * - detailed routing and fill (``make route``)
     - 12
     - 12,214 s
   * - ECO (``make eco``), stopped in its detailed routing
     - 12
     - about 1,500 s
   * - ECO with ``ECO_REPORT_ONLY=1`` (extraction and report)
     - 8
     - about 370 s
   * - final report and GDS (``make final``)
     - 8
     - about 960 s

Synthesis, floorplan and placement are run 6's (668 s, 285 s, 989 s and 813 s at 4 threads, ``run6.rst``).

Clock tree and global routing
-----------------------------

The clock tree stage inserted the same 4,327 hold buffers as run 6: its inputs differ only in the bound on detailed routing, and the stage repeats exactly at a fixed thread count. Global routing (``5_1_grt.log``) left no overflow, 22.9% of the resources used::

    Total          6807429       1556722           22.87%             0 /  0 /  0

Its repair started from setup WNS -60.8 ps on 831 endpoints and ended at +0.04 ps, and it inserted 1,094 hold buffers for 642 hold endpoints, ending at +10.0 ps. The flow's metrics after the repair read 133,982 instances and a design area of 24,662 um2.

Detailed routing
----------------

Detailed routing (``make NUM_CORES=12 route``) ran alone on the machine and ended with no violation after six passes. Progress from ``5_2_route.log``, against run 6 at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pass
     - Run 7 violations
     - Run 7 wall time
     - Run 6 violations
     - Run 6 wall time
   * - pin access
     -
     - 8 min
     -
     - 9 min
   * - 0
     - 44,246
     - 45 min
     - 44,748
     - 70 min
   * - 1
     - 6,335
     - 67 min
     - 6,456
     - 84 min
   * - 2
     - 4,822
     - 46 min
     - 4,830
     - 68 min
   * - 3
     - 154
     - 28 min
     - 287
     - 33 min
   * - 4
     - 4
     - 6 min
     - 113
     - 6 min
   * - 5
     - 0
     - 1 min
     - 85
     - 4 min

The router took 3 h 13 min (35.7 CPU hours) and peaked at 47.7 GB against the machine's 48 GB, with about 1.2 GB in the swap file. The routed block has 902,143 um of wire and 1,458,517 vias, all single-cut, and the router's own antenna check found no violating net. The whole stage, with fill, took 12,214 s.

After pass 0 the markers lay mostly on M2 (8,687 rechecks, 2,970 shorts, 1,984 end-of-line keep-outs) and M3 (5,546 rechecks, 2,117 spacing), as in run 6. The trunk rule with double spacing only left no marker that the router could not clear.

ECO stage
---------

``make NUM_CORES=12 eco`` extracted the routed block (126,540 nets) and read, in its report (``eco.txt``)::

    before  setup SS      7.0 ps  FF    281.3 ps   hold SS     12.1 ps  FF     -8.1 ps

So setup is met at SS on extracted parasitics, and hold misses at FF by 8.1 ps (443 endpoints, -126.9 ps in all, worst at ``u_writer/row_start_tag[9]$_DFFE_PP_/D``), against +9.2 ps with the global-route estimate. The repair with the flow's 10 ps hold margin ended at +10.0 ps on its own estimate, and the stage counted 435 new cells, none moved or resized, and 866 nets to reroute.

Its detailed routing then took 8 minutes for pin access, and its first pass, in the router's incremental mode, reached 10% of the block after 4 min 54 s at 27 GB: it visits every region again, as the routing stage did, although only 866 nets lacked wires. At that rate the stage would have taken about as long as the routing stage itself, so it was stopped after 25 minutes, and it wrote no database. ``flow/eco.tcl`` now takes ``ECO_REPORT_ONLY=1``, which reports the slacks on extracted parasitics and hands the routed database on unchanged, and the Makefile puts the setting into the stage's stamp. Run 7 went on to the final stage and the sign-off run with ``ECO_REPORT_ONLY=1``, so its final database carries the hold miss at FF.

Clock tree on extracted parasitics
----------------------------------

The project's clock check (``scripts/check_clock_tree.tcl``, func mode) on the routed database, with the parasitics extracted from its wires::

    FAIL clk func TT: 28120 tree pins, worst slew 113.5 ps at clkbuf_leaf_135_clk_trunk_registers_3_out/A, limit 85 ps, 12 over
    FAIL clk TT: insertion 235.1 / 311.2 / 399.3 ps (min / mean / max) over 18892 flops, skew 164.2 ps, limit 58.8 ps, SRAM clock pins 284.8 to 386.5 ps
    ok   ring_clk func TT: 551 tree pins, worst slew 71.3 ps at clkbuf_leaf_27_ring_clk/A, limit 85 ps
    FAIL clk func SS: 28120 tree pins, worst slew 116.3 ps at clkbuf_leaf_135_clk_trunk_registers_3_out/A, limit 85 ps, 19 over
    FAIL clk SS: insertion 308.0 / 410.2 / 520.6 ps (min / mean / max) over 18892 flops, skew 212.6 ps, limit 58.8 ps, SRAM clock pins 374.4 to 505.7 ps
    ok   ring_clk func SS: 551 tree pins, worst slew 79.4 ps at clkbuf_leaf_27_ring_clk/A, limit 85 ps

With real wires the pins over the SDC's 85 ps fell from 88 to 12 at TT (and from 111 to 19 at SS), and the ring clock's tree now meets the limit. The pins still over are the leaf buffers of one lowest H-tree net of the register tree of the fourth eighth (``clkbuf_leaf_135`` to ``clkbuf_leaf_143`` of ``clk_trunk_registers_3_out``) and one clock gate's pin at SS. The platform's clock wire estimate, which the check uses before routing, had overstated these slews: on the tree of the trial described in ``run6.rst``, the same leaf buffer input read 112.5 ps at TT with the platform's estimate and 55.8 ps with the M5 estimate that the tree builder uses. Skew over the core flops stays far above the project's 58.8 ps.

Final stage
-----------

``make NUM_CORES=8 ECO_REPORT_ONLY=1 final`` wrote the final database and the GDS in about 16 minutes. Its cell report (``6_report.log``)::

    Macro                                     8    5617.92
    Fill cell                            181798   24208.59
    Tap cell                               6165     179.77
    Clock buffer                           3568     659.05
    Timing Repair Buffer                  10647     876.43
    Sequential cell                       19283    7027.71
    Multi-Input combinational cell        82995    9711.67
    Total                                315780   48870.71

The flow's own static IR report at the slow corner, with its default activity, reads a total power of 0.326 W, an average drop of 7.6 mV and a worst drop of 92.4 mV (14.67%) on VDD; the 2% limit per rail is judged by sign-off's ``ir`` check.

.. image:: img/run7_final.png
   :width: 100%

The picture is run 7's final database, drawn by ``scripts/save_layout_image.tcl`` with M4 and M5 shown and reduced to 1,600 pixels across and 128 colours with ImageMagick. The eight SRAM banks alternate between the north and south edges; the colour is the viewer's heat-map overlay (every heat map that the script turns on), strongest in the western half, where the correlators sit.

Sign-off run
------------

The first whole run, started at 20:56 with ``-j 8``, stopped with the session before its routing, goals, faults, levels and record checks had reported. ``make NUM_CORES=8 ECO_REPORT_ONLY=1 signoff SIGNOFF_ARGS="-j 12 --record"`` then ran again on the same final database, from 22:35, and completed with the project checks after 5,467 s. The clone lies outside the project's workspace, so sign-off's ``lock`` check found no locked files there and reported N/A. ``signoff run --only lock`` in the workspace passed. The verdict line::

    SIGNOFF FAIL pdaf_wsched (not signed off): 19 passed; failed: record; open: gatesim, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed only on its stale row in ``signoff/pending``, and wrote the run's 16 figures to ``runs/signoff.csv`` (setup slack +7.0 ps, hold slack -1.1 ps, 902,144 um of wire, 67.96 mW). The open items, from ``report.json``::

    gatesim      every test on the synthesized netlist fails from seed 3: ERROR at 1.764 ns: result with no descriptor outstanding
    routing      Min_Area M2 36,609, M3 2,263, M4 1,552, M5 788, M6 9; Corner_Spacing M2 to M7 14,269; 43 more
                 note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    ir           drop/VDD: 10.827 % (at most 2), 75.8 mV at u_bank[6]/u_ram; drop/VSS: 7.9157 %, 55.4 mV at u_bank[7]/u_ram
    drc          V1.M2.EN.2 35,044, M3.S.6 2,669, M2.S.6 412, M6.W.2 289, V7.M7.EN.1 70, V1.S.3 43, M2.S.2 2, M4.S.2 2
                 (111 of 552 windows); gds/wires: 18 shapes of the database missing from the GDS
    lvs          gds/wires: the same 18 M2 shapes
    slack        hold/func/FF and hold/shift/FF: -0.001116 ns, ph_row[9] to u_writer/row_start_tag[9]; 3 of 39,232 endpoints
    clocks       port_skew/func/SS/clk: 0.09678 ns (at most 0.0588) at u_corr[1]/window_queue[65], mean 0.3802; 20 of 322 over
                 (TT 73.6 ps, 2 over; FF 60.4 ps, 1 over)
    electrical   slew/func/SS: 89 pins over 320 ps, worst 360.3 ps at u_corr[3]/pass_sums[136] SI (TT 14, FF 16; shift alike)
                 port_buffers: scan_out[2]

Every other check passed its items, with the reserved descriptor bits 63:45 listed as allowed unread inputs. ``make checks`` then ran the project's scripts on the final database::

    ok   check_floorplan: all passed (outline, grid pins, ports, banks, keep-outs, nine scan chains of 2,360 to 2,361 and 383 flops)
    ok   starting utilization 46.91%, target 47%; final utilization 48.45%
    ok   final.odb: 127809 cells, SLVT 20801 (16.3%), SLVT limit 32%
    ok   grant_loop setup slack 236.4 ps at SS and 648.5 ps at FF, hold slack 33.1 ps at SS and 9.9 ps at FF
    FAIL clk func SS: worst slew 116.3 ps at clkbuf_leaf_135_clk_trunk_registers_3_out/A, limit 85 ps, 19 over
    FAIL clk SS: insertion 308.0 / 410.2 / 520.6 ps (min / mean / max), skew 212.6 ps, limit 58.8 ps
         (TT: slew 113.5 ps, 12 over, skew 164.2 ps; FF: slew 115.4 ps, 12 over, skew 140.6 ps; ring_clk ok at every corner)
    ok   check_reset_x: XCHECK PASS; check_read_latency: LATENCY PASS
    ok   scan shift: PASS, 9 chains in 305 s
    checks: FAIL

The design has one level, so there is no flat-against-hierarchical timing to compare.

Causes
------

* Routing, DRC and LVS: the ECO stage extracted the routed database and then wrote it. Extraction rewrites every routed wire as one ordered path and drops the router's patch shapes (245,145 in ``5_3_fillcell.odb``, none in ``5_4_eco.odb``). The bare via pads left behind carry the V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3 and M2.S.2 markers, and the missing min-area patches the routing check's Min_Area markers. The kit's deck on a stream of ``5_3_fillcell.odb`` cleared every one of these in the densest window (V1.M2.EN.2 605 to 0, M3.S.6 66 to 0). The 18 missing shapes are short wire ends that extraction joined into one path, which the GDS writer then shortened by 6 nm inside SDFHx1 pins. The ECO stage now extracts in a session of its own (``flow/extract.tcl``) and passes the routed database on unchanged.
* M6.W.2 and V7.M7.EN.1: the grid's M5-to-M8 stacks had 20 rows of V6 and 21 of V7, which left 1.536 um M6 pads (the deck allows 0.64 um) and V7 end cuts without their M7 enclosure. The stacks now stop at eight rows.
* IR drop: each bank was fed only through three 42 um M5 straps per rail from outside it, since the trim script dropped the stacks over the banks (about 6.4 mA a bank at 4.47 mW). With four-row stacks at every strap crossing over the banks, added by script to run 7's database, ``signoff run --only ir`` read VDD 1.24% and VSS 1.54%.
* Gate-level simulation: the synchronous reset assertion left the ports open for three edges after power-up, so a random start state could offer a result inside reset. The RTL now asserts the reset at once, as the architecture's reset section asks, and ``signoff run --only gatesim`` on the new synthesized netlist passed all 12 tests.
* Hold at FF: global routing's repair left +10 ps on estimates, and extraction took 11 ps of it. The flow now repairs hold after global routing to 25 ps.
* Port skew: the late register is the first flop of scan chain 2, which the scan ports make a port register, behind a correlator clock gate. The flow now moves each port register to within 30 ps of the mean arrival after the tree.
* Data slew and scan_out[2]: repair on estimates had no margin, and the last flop of chain 2 also drives logic. The flow now repairs with a 20% slew margin and buffers every scan output.
* Clock slew: one net of clk_trunk_registers_3 carries 121 um of wire to 12 leaf buffers, and the tree was judged on M5 estimates (55.8 ps at the worst pin, against 113.5 ps extracted). The flow now splits clock nets whose loads see over 70 ps on the platform's estimate.

Each of these changes needs a new layout, so every item stays in ``signoff/pending`` with run 7's figure until a rebuilt run passes it.

Rebuilt final
-------------

The ECO stage with extraction in a session of its own (``flow/extract.tcl``) and the final stage then ran again on run 7's routed database, still with ``ECO_REPORT_ONLY=1`` (ECO stage 449 s, final stage 1,239 s at 4 threads), and ``make NUM_CORES=4 ECO_REPORT_ONLY=1 signoff SIGNOFF_ARGS="-j 6 --record"`` ran the whole sign-off run on the new final database and GDS. The ECO stage's slacks were unchanged (setup SS +7.0 ps, hold FF -8.1 ps). The verdict::

    SIGNOFF FAIL pdaf_wsched (not signed off): 19 passed; failed: routing, lvs, record; open: gatesim, ir, drc, slack, clocks, electrical

``routing``, ``lvs`` and ``record`` failed only on their own rows in the clone's ``signoff/pending``, which no longer had anything under them: every routing rule and the GDS trace passed. DRC kept only the two grid rules::

    drc          rule/M6.W.2: 289 of 'Max. vertical width of M6 : 640nm' at (190.38, 67.88) ...
                 rule/V7.M7.EN.1: 70 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (136.38, 18.50) ...
                 note: the deck ran on 111 of the die's 552 windows

The other open items and the figures in ``runs/signoff.csv`` are those of the first final, since the database's cells and wires did not change.

ECO trials on the routed database
---------------------------------

The ECO stage was tried on run 7's routed database with extracted parasitics (setup SS +7.0 ps, hold FF -8.1 ps before any change), with threshold-voltage swaps that keep every footprint and pin, so that no wire has to change:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Trial
     - Setup SS
     - Hold FF
   * - One slower cell on each failing hold path a round, where the setup slack through it was over 30 ps (42 swaps in three rounds)
     - +7.0 ps
     - -7.5 ps
   * - Every such cell on each path (43 swaps)
     - -1,077 ps
     - -7.5 ps

The first trial moved hold by 0.6 ps only. The second broke setup by more than a nanosecond, also with each swap taken back where the setup slack through the swapped pin fell below 15 ps, and the cause was not found. Neither is part of the flow. The first attempt at the ECO stage for the rebuilt final (below) stopped when OpenSTA crashed (ORD-2018) in its first timing update, after the post-tree constraints had been read over the routed stage's own, whose input delays carry reference pins. The same load at the same thread count did not crash in a trial session, so the crash does not happen every time. The ECO stage now loads the routed database with the synthesis constraints, which carry none.

The full repair was also tried with extraction in its own session, so that the routed database kept its patches. Its hold repair inserted 434 buffers for the 443 endpoints under -8.1 ps and left 866 nets to reroute, and detailed routing again visited the whole block: pass 0 reached 10% after 11 minutes at 4 threads (21.9 GB), against 4 min 54 s at 12 threads in the first attempt. Dropped patches were therefore not the cause. The trial was stopped there, and the stage's own repair remains untried to its end.

Incremental ECO on the routed database
--------------------------------------

The ECO stage now reroutes only the nets that the repair changes, together with the nets that cross the new cells low, and keeps every other wire of the routed block. It was run on run 7's routed database (the route stage's ``5_3_fillcell.odb``, byte for byte the ``5_route.odb`` that the ECO stage reads) at 4 threads, with ``flow/eco.tcl`` as committed, by the two commands of the Makefile's ECO rule. The extraction session took 2 min 21 s and ran once, and the ECO session reused its parasitics in each trial.

Two things made the old stage revisit the whole block. With any routed regular net in the design, the detailed router (OpenROAD ``drt``) runs the first three passes of its schedule in its incremental mode (``FlexDR::main``), and those passes cover the die with workers of 7 × 7 gcells. In that mode each worker loads every routed net that crosses it, not only the unrouted ones (``FlexDRWorker::initNets``), so no worker is ever empty and skipped (``FlexDRWorker::init``), and in pass 1 no worker is skipped for want of markers either (``FlexDRWorker::initMarkers``). Each pass therefore cost as much as the first pass of a full route, whatever the number of changed nets. The same loading is why DRT-1231 (a pin without an access point) can stop such a run on nets that were not touched, since the router raises it for any net that a worker loads. Besides, ``global_route -end_incremental`` destroys the wire of every net that its callbacks marked, whether or not its pins moved (``GlobalRouter::updateDirtyNets``), and every call resets ``-allow_congestion``, so an overflow on the routed block also destroyed the wires of every net through the overflowed gcells. The fillers carry no signal pins, the locked legalisation moved only the new cells, and a re-read database keeps every routed wire, so none of these marked the block dirty.

The stage now destroys the wires of the changed nets and routes them globally with a plain ``global_route -allow_congestion``, which routes only nets without wires and counts the other wires against its capacity. Nets with a shape on M1 or M2, or a via from them, over a new or moved cell are rerouted too. Every other routed net is held as special wiring during detailed routing: its shapes become fixed special boxes, its guides are set aside, and its wire is detached, because the router's write-back destroys every wire in the block that is not FIXED. The router then routes as on an unrouted design and skips every worker without a net to route. New cells take the pin access index and preferred access points of a placed cell with the same master, orientation and track offsets, so the router runs with ``-no_pin_access``. After routing, the held nets get their wires and guides back. The repair also applies the flow's cell restrictions, which the stage had left out.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step of the ECO session
     - Wall time
   * - load, parasitics read for both corners, slacks
     - 4.2 min
   * - hold repair (460 ``BUFx2_ASAP7_75t_R``), locked legalisation, wires destroyed, guides saved
     - 2.2 min
   * - global routing of the 916 nets without wires
     - 0.2 min
   * - 730 crossing nets found, 125,335 nets held
     - 1.0 min
   * - detailed routing (1,646 nets, no pin access step)
     - 76.1 min
   * - release, antennas, refill, database written
     - 1.8 min
   * - extraction and slacks after
     - 4.4 min
   * - whole session (peak resident memory 38.6 GB)
     - 90.5 min

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Pass
     - Workers that routed
     - Markers after
     - Wall time (CPU)
     - Memory
   * - 0
     - 2,000
     - 3,137
     - 30.1 min (115 min)
     - 37.2 GB
   * - 1
     - 2,280
     - 411
     - 31.8 min (123 min)
     - 37.7 GB
   * - 2
     - 177
     - 210
     - 3.7 min
     - 37.7 GB
   * - 3
     - 102
     - 15
     - 1.8 min
     - 37.7 GB
   * - 4 to 20
     - around the markers
     - 11, then 4 from pass 6
     - 8.2 min
     - 37.7 GB

A pass over the whole die has about 3,300 workers. From the ECO stage's report (``eco.txt``)::

    before  setup SS      7.0 ps  FF    281.3 ps   hold SS     12.1 ps  FF     -8.1 ps
    eco: 460 new cells, 0 moved or resized, 915 nets to reroute
    eco: global routing done, 916 nets without wires                         6.6 min
    eco: 730 more nets cross the new and moved cells on M1 or M2, rerouted too
    eco: 125335 routed nets held as special wiring                           7.6 min
    eco: 460 new or moved cells took the pin access of a placed twin
    eco: detailed routing done, 4 router markers                            83.7 min
    eco: 4 router markers, 0 nets with antenna violations
    after   setup SS      1.3 ps  FF    281.2 ps   hold SS     24.5 ps  FF      8.1 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routed database
     - After the ECO
   * - setup SS, extracted
     - +7.0 ps
     - +1.3 ps
   * - hold FF, extracted
     - -8.1 ps
     - +8.1 ps
   * - hold SS, extracted
     - +12.1 ps
     - +24.5 ps
   * - router markers
     - 0
     - 4
   * - nets with antenna violations (``check_antennas``)
     - 0
     - 0
   * - routed nets, nets without a wire
     - 126,521, 0
     - 126,981, 0

The four markers lie at one spot of the scheduler on M2 (121.54, 22.28 um), end-of-line rules between ``u_sched/_06953_`` and ``u_sched/net12557``, and stayed from pass 6 to pass 20. The repaired database has 1,366,794 guides against 1,364,620 before, and the held nets got theirs back in their old order.

The trials that led here, all on the same database at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Trial
     - Outcome
   * - held nets, the router's own pin access
     - Pin access took 7 min 39 s, against 23 min 42 s in the earlier trial without held nets. Stopped by the memory guard in pass 0.
   * - held nets, access from placed twins, repair without the cell restrictions
     - 434 of the 435 new buffers had no placed twin, so the pin access step ran (7 min 10 s). Stopped by the memory guard in pass 0.
   * - with the cell restrictions, the 915 changed nets only
     - Pass 0 took 17.2 min (1,267 workers, 443 markers) and pass 1 19.8 min (1,554 workers, 102 markers). 45 markers stayed from pass 3 on, 31 of them M2 shorts. Stopped in pass 5.
   * - the same, pass 0 only
     - The write-back had destroyed all 126,065 held wires, and the written database had 916 routed nets.

Not tested: ``make eco`` as a target, the final stage and a sign-off run on the repaired database, a DRC check of the whole die beyond the router's own markers, and more than 4 threads. The constraints are those of this commit, which name some reset cells that run 7's netlist does not have (STA-0363 warnings). The stage misses its aims on two counts: four router markers remain, and the reroute of the 730 crossing nets doubled the first two passes, so the stage took 93 minutes with its extraction at 4 threads. A narrower choice of crossing nets, for example only those over the new cells' pins, is the next step.

Run 9: a clock tree balanced by construction
============================================

Run 9 starts from run 8's placement (the same synthesis, floorplan and placement inputs) and replaces the clock tree. Run 8's tree hung the 90 clock gates on bare trunk taps with the free registers one buffer lower, let the tree builder make a tree of its own below every gate and every tap, and then patched the result: 61 clock nets split for slew and 358 port registers lifted or delayed. On estimates it left a skew of 179 ps over the 18,892 core registers and an insertion delay of 398 to 578 ps at SS.

What changed
------------

``flow/cts.tcl`` now builds the whole core tree itself (see the floorplan guide, section Clock tree). An H-tree of ``BUFx12f`` runs from the pin to the centres of a 16 by 4 grid of regions. Each region buffer drives branch buffers of up to ten leaf drivers, and each leaf driver drives up to 28 registers within 24 um. A gated group gets a copy of its clock gate as its leaf driver, and a free group a buffer, so every register sees the same cells from the pin. The bank clock pins, at 25 fF each, get leaf drivers of their own. ``flow/clock_balance.tcl`` then sizes the leaf drivers to 50 ps at SS, balances regions, branches and leaves from the top down toward the median arrival at their loads, and sizes up any driver whose loads see more than 75 ps. ``flow/clock_split.tcl``, ``flow/port_skew.tcl`` and the bank pin hookup left the flow. Global routing now repairs hold to 20 ps.

Trials on run 8's placement
---------------------------

Each variant was judged at the clock-tree stage on the platform's clock wire estimate at SS, before any routing. The figures are over all 18,892 core registers, from the balance step's own report.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Variant
     - Skew SS
     - Skew FF
     - Insertion SS
     - Worst slew below the regions
   * - Region buffer straight to 2,164 leaf drivers
     - 242.0 ps
     - 198.9 ps
     - 327.9 to 570.0 ps
     - 597.6 ps
   * - Branch level added, leaves trimmed to the median
     - 55.0 ps
     - 31.9 ps
     - 362.1 to 417.1 ps
     - 158.9 ps
   * - ``ICGx1`` left out, groups of at least six, leaf delay 50 ps
     - 49.8 ps
     - 37.1 ps
     - 367.3 to 417.1 ps
     - 137.6 ps
   * - Run 9: balance on each stage's own loads, bank pins alone, slew pass
     - 44.3 ps
     - 37.8 ps
     - 365.9 to 410.2 ps
     - 83.0 ps

The first variant showed the cause of its skew in the regions' loads. The H-tree delivered the edge to all 64 region buffers within 5.3 ps (307.7 to 313.0 ps), but the regions held from 1 to 125 leaf drivers, and the busiest, over the correlators' alignment buffers, saw edges of 300 to 418 ps. The branch level fixed that. In the second variant the trim had made 541 leaf drivers ``ICGx1`` to slow them down, and their edges reached 159 ps. In the third the balance of each level was judged on the mean arrival at all registers below it, which mixed the errors of the levels below, and a branch buffer was sized down to ``BUFx5`` under ten leaf drivers (137.6 ps). A bank clock pin loads its net with 25 fF, as much as about 40 registers, and in a group of registers its leaf driver stayed too slow at the largest size.

Clock tree stage
----------------

The stage took 3,436 s at 4 threads while run 8's detailed routing ran beside it, about 45 minutes of it in the balance step. The tree has 1,317 leaf drivers on 160 branch buffers. From the log::

    clock tree: H-tree of 8 buffer levels to 64 regions
    clock tree: 1317 leaf drivers on 160 branch buffers for 9108 free sinks and 90 gates
    clock balance: clk at slow, insertion 365.9 to 410.2 ps, mean 392.2 ps, skew 44.3 ps over 18892 registers
    clock balance: clk at fast, insertion 243.3 to 281.1 ps, mean 259.7 ps, skew 37.8 ps over 18892 registers
    clock balance: worst slew below the regions 83.0 ps

The leaf rounds stopped with errors of 18 to 45 ps at a few leaf drivers that reached the end of their size ladder, and the last slew round still sized up two cells, so the slew pass needs more rounds. Repair after the tree inserted 2,573 hold buffers to 10 ps, against 3,361 in run 8. Setup repair stopped at -10.4 ps, on the test enable pins of the gate copies: ``scan_en`` now fans out through one buffer tree to 1,317 gate copies in place of 90 gates. Both sign-off modes hold ``scan_en`` and ``test_mode`` constant, so these pins are timed only in the flow. The worst data path, in the filter multiplier (``u_track/u_filter/g_multiplier[0]``), had +0.9 ps.

.. image:: img/run9_cts.png
   :width: 100%

The picture shows the tree's cells after the clock-tree stage, highlighted over the eight banks (``scripts/save_layout_image.tcl`` with ``CLOCK_TREE=1``, scaled to 1,600 pixels). The copies of the clock gates crowd over the correlators' alignment buffers in the west half and the middle of the strip, and the free leaf buffers spread thinly over the track unit at the east end.

The project's clock check (``scripts/check_clock_tree.tcl``) on the clock-tree database, with ``TREE_BUILT=1`` and the same wire estimate as run 8's record, passes for ``clk`` at both corners and fails for ``ring_clk``::

    ok   clk func SS: 22102 tree pins, worst slew 79.9 ps at u_corr[0]/g_entry[8].u_entry_gate/u_icg_leaf_2/CLK, limit 85 ps
    ok   clk SS: insertion 387.5 / 417.1 / 437.6 ps (min / mean / max) over 18892 flops, skew 50.1 ps, limit 58.8 ps, SRAM clock pins 410.0 to 429.7 ps
    FAIL ring_clk func SS: 565 tree pins, worst slew 147.8 ps at clkbuf_leaf_38_ring_clk/A, limit 85 ps, 3 over: {wire16758/A 128.8} {clkbuf_leaf_39_ring_clk/A 127.8} {clkbuf_leaf_38_ring_clk/A 147.8}
    ok   clk func FF: 22102 tree pins, worst slew 73.0 ps at u_corr[1]/u_clock_gate/u_icg_leaf_33/CLK, limit 85 ps
    ok   clk FF: insertion 254.9 / 272.8 / 299.3 ps (min / mean / max) over 18892 flops, skew 44.4 ps, limit 58.8 ps, SRAM clock pins 266.7 to 283.0 ps

On the same check run 8's tree had 7 pins over at SS (101.2 ps) and a skew of 179.3 ps. The check takes the latency midway between early and late arrival with the SDC's derates, so its skew reads 5.8 ps above the balance step's. ``ring_clk`` keeps the tree builder's tree, built on the M5 estimate, behind ``wire16758``, a buffer that placement's repair put on the long net from the ``ring_clk`` pin. Run 8 failed the same check at the same cells (133.5 ps at SS on estimates, 96.1 ps at ``wire16758/A`` on extracted parasitics), and the ring clock needs the same care as the core clock in the next change of the clock-tree stage.

Not done in this run: the slew step's third round still resized two cells, so the step needs more rounds; the ``scan_en`` buffer tree to the gate copies is left to repair; the leaf drivers that reached the end of their size ladder keep errors of up to 45 ps against the median, which the skew figures above include.

Global routing
--------------

The first attempt repaired hold to 20 ps, from run 7's shift of 18 ps between global routes and extraction. Global routing itself left no overflow (22.66% of the resources used), and repair before the hold step fixed 114 slew violations with 300 buffers and brought setup to +0.3 ps. The hold step then found 8,485 endpoints under the margin, against 3,153 at 15 ps in run 8, and after 40 minutes at 4 threads it had placed 3,372 buffers and was still stuck at +12.5 ps on ``u_bank[3]/u_ram/addr_in[4]``. It was stopped. Run 8, routed meanwhile, measured a shift of 11.4 ps, so the margin went back to 15 ps and the stage was started again at 10 threads.

Sign-off's ``equiv`` and ``structure`` checks were run on the clock-tree database, copied as the final database into a scratch checkout with the synthesized netlist (``signoff run signoff/pdaf_wsched.toml --only equiv,structure -j 2``). Both passed with the 1,317 gate copies in place of the 90 gates (equiv 6 of 6 items in 86 s, structure 7 of 7).

The second attempt, at 15 ps and 10 threads, took 3,243 s (peak 4.9 GB). Global routing again left no overflow (22.66% of the resources used). Hold repair found 2,367 endpoints under the margin, against 3,153 in run 8, and inserted 2,389 buffers, against 3,419, ending at +15.0 ps. The closing metrics on the global routes (``5_1_grt.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 8
     - Run 9
   * - Setup at SS
     - -12.5 ps (TNS -22.6 ps)
     - +0.3 ps (TNS 0)
   * - Hold at FF
     - +10.8 ps
     - +9.3 ps
   * - Hold buffers
     - 3,419
     - 2,389
   * - Instances
     - 136,323
     - 131,062

Detailed routing
----------------

``make NUM_CORES=12 route`` took 2 h 34 min, of which 10.9 minutes went to pin access and 2 h 20 min to the router's passes, with a peak of 46.1 GB. The router left no violation after seven passes, one fewer than in run 8. The wire came to 901,481 um with 1,439,023 vias.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pass
     - Run 8 violations
     - Run 9 violations
     - Run 9 wall time
     - Run 9 memory
   * - 0
     - 41,996
     - 41,154
     - 38.6 min
     - 43.3 GB
   * - 1
     - 5,714
     - 5,365
     - 48.4 min
     - 45.0 GB
   * - 2
     - 4,223
     - 3,928
     - 29.8 min
     - 45.0 GB
   * - 3
     - 119
     - 93
     - 15.9 min
     - 45.0 GB
   * - 4 to 6
     - 16, 1, 1, 0 (four passes)
     - 7, 7, 0
     - 7.3 min
     - 45.0 GB

The three passes over the whole die still take 1 h 57 min, so the count of violations after the first pass, which both runs share, sets the routing time.

ECO stage
---------

The ECO stage ran with the incremental repair and reroute (``flow/eco.tcl``, see run 7's record), as ``make NUM_CORES=12 eco`` on the routed database. Run 9's clock-tree and global-route inputs are those of commit 326a617. The ECO and final stages ran with ``flow/eco.tcl`` of commit 59c2235 and ``flow/final.tcl`` of commit cea51f1 in that tree. The first attempt stopped after 6 minutes with a segmentation fault in ``sta::CheckFanouts::check``, called by ``sta::max_fanout_violation_count`` on a design with no fanout limit. The stage now counts only slew and capacitance violations. The second attempt took 19 min 12 s with a peak of 14.5 GB. From its report (``eco.txt``)::

    before  setup SS     26.5 ps  FF    255.9 ps   hold SS     16.6 ps  FF     -4.4 ps
    eco: 19 slew and capacitance violations
    eco: 7 new cells, 0 moved or resized, 14 nets to reroute
    eco: 11 more nets cross the new and moved cells on M1 or M2, rerouted too
    eco: 125511 routed nets held as special wiring                           8.0 min
    eco: detailed routing done, 0 router markers                            11.4 min
    eco: 0 router markers, 0 nets with antenna violations
    after   setup SS     26.5 ps  FF    255.9 ps   hold SS     16.6 ps  FF      3.2 ps

Repair inserted one buffer for two slew violations and six hold buffers for the five endpoints under 3 ps at FF. The detailed router ran for 3.0 minutes at a peak of 13.6 GB and left no marker, against 76 minutes and four markers in run 7's trial with 460 buffers. The report does not count the slew and capacitance violations after the repair. Repair skips clock nets, so the remaining ones are on clock nets, and sign-off's electrical check below judges them.

Hold at FF moved from +9.3 ps on global routes to -4.4 ps on extracted parasitics, a shift of 13.7 ps against 11.4 ps in run 8, and setup at SS from +0.3 ps to +26.5 ps.


Final stage
-----------

``make NUM_CORES=12 final`` took 14 min 22 s (peak 5.4 GB). It filled the M6 pads of all 132 via stacks of the bank grid (``final: filled 132 M6 pads of the grid's via stacks``). The cell report of the final database (``6_report.log``)::

    Macro                                     8    5617.92
    Fill cell                            185818   24497.49
    Tap cell                               6165     179.77
    Buffer                                  705     123.89
    Clock buffer                             77      12.29
    Timing Repair Buffer                  10617     896.38
    Inverter                              10153     459.58
    Sequential cell                       19283    7028.49
    Multi-Input combinational cell        83135    9724.92
    Total                                316887   48870.71

.. image:: img/run9_final.png
   :width: 100%

The picture is run 9's final database, drawn by ``scripts/save_layout_image.tcl`` with M4 and M5 shown, and reduced to 1,600 pixels across and 128 colours with ImageMagick. The eight banks alternate between the north and south edges, and the colour is the viewer's heat-map overlay.

Sign-off run
------------

``make NUM_CORES=8 signoff SIGNOFF_ARGS="-j 10 --record"`` started at 16:12 on the final database and GDS, with ``signoff/`` as on the main branch (run 8's pending rows). The clone lies outside the project's workspace, so ``lock`` was N/A. The verdict::

    SIGNOFF FAIL pdaf_wsched (not signed off): 22 passed; failed: routing, drc, slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

DRC, slack and clocks failed only on their own stale rows in ``signoff/pending``: every item under them passed. The M6.AUX.3 markers are gone (0 markers under the judged rules on 111 of 552 windows). The open and failed items::

    routing     rules/Corner_Spacing/M2: 2, net47 and u_sched/net16064 at 178.411 1.989 um, u_sched/net16064 and u_sched/net16906 at 172.310 1.521 um
                rules/Corner_Spacing/M4: 1, net16420 and u_xbar/net12631 at 160.243 43.044 um
    electrical  slew/func/SS: 18 pins over; worst u_corr[3]/u_clock_gate/u_icg_leaf_0/SE 0.3477 ns (at most 0.32)
                (TT 13 pins, FF 19 pins, shift mode alike); capacitance and port buffers pass

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Run 8
     - Run 9
   * - Setup at SS
     - +15.5 ps
     - +26.5 ps (``u_track/u_filter`` multiplier)
   * - Hold at FF
     - -0.58 ps (1 endpoint)
     - +3.2 ps (``u_xbar/write_data[41]`` to ``u_bank[4]``)
   * - Clock pin slew at TT (limit 60 ps)
     - 123.7 ps, 114 pins over
     - 58.8 ps at ``u_corr[0]/input_data[17]``, none over
   * - Port registers from the mean arrival at SS (limit 58.8 ps)
     - 89.4 ps, 3 of 322 over
     - 20.6 ps, none over
   * - Mean clock arrival, ``clk`` at SS / TT / FF
     - 373.9 / 282.6 / 231.5 ps
     - 336.5 / 254.1 / 207.6 ps
   * - Mean clock arrival, ``ring_clk`` at SS / TT / FF
     - 315.2 / 236.9 / 194.3 ps
     - 316.8 / 238.9 / 195.9 ps
   * - DRC markers under judged rules
     - 20 (M6.AUX.3)
     - 0
   * - Power on the workload at TT
     - 68.5 mW
     - 63.8 mW (35.7 mW in the SRAMs, 8.4 mW in the clock tree)
   * - Static drop, VDD
     - 1.24%
     - 1.25%
   * - Wire
     - 916,544 um
     - 901,484 um

The bench's throughput cases passed on the final netlist from every start (seeds 1 to 3 and all ones) with ``FIGURE window_cycles 2052``, ``2024`` and ``2012`` for cases a, b and c at 6 correlators, as on the synthesized netlist.

Two new faults came from the ECO stage. The 18 slow scan enable pins belong to clock gate copies of ``u_corr[3]`` and ``u_corr[0]``, which share one net of 64 loads over 46 x 39 um behind ``wire19656`` (``BUFx16f``), a buffer of placement's repair. The clock-tree stage gave each copy the scan enable of its original gate, and the later repairs, which judge slew on estimates with a 20% margin, left the net. In the ECO session ``repair_design`` worked on wire load models (EST-0027), because the session holds extracted parasitics and no estimate, and found 2 violations where the extraction had 19. The stage now reads the violations from the timer on the extracted parasitics and splits each such signal net into groups of up to eight loads, each behind a ``BUFx4`` at the group's centre.

The two corner-spacing markers on M2 lie beside ``hold22067`` and ``hold22068``, the hold buffers that the ECO stage placed at (179.0, 1.9) and (179.4, 2.2) um, on nets that it rerouted. During the ECO's detailed routing every other net was held as special wiring. The router reported no marker, so it did not check corner spacing between the new wires and the held ones. The M4 marker lies between the clock leaf net ``net16420`` and the 41-pin crossbar net ``u_xbar/net12631``. A comparison of the wires in the routed and the ECO databases shows that in each of the three pairs one net was rerouted by the stage (``u_sched/net16064`` and ``net16420``, which crossed new cells on M1 or M2) and the other was held (``net47``, ``u_sched/net16906`` and ``u_xbar/net12631``). The stage also reroutes clock leaf nets that cross a new cell low, as ``net16420`` shows, which changes their delay slightly after the tree was balanced. The fix is open: a check of the rerouted region against its regular neighbours, or rerouting the held neighbours of each changed net, has not been written.

Run 10 begun
------------

Run 10 starts from the same placement with the ring clock trunk (see the floorplan guide, section Clock tree), which takes out placement's wire buffers on ``ring_clk`` and runs nine ``BUFx12f`` from a buffer at the pin to the centre of the ring's 391 sinks. Its clock-tree stage took 61 minutes at 4 threads beside run 9's detailed routing, and the balance of the core tree ended at the same figures as run 9's. The project's clock check on its tree database, on the platform's estimate at SS::

    ok   clk func SS: 22102 tree pins, worst slew 79.9 ps at u_corr[0]/g_entry[8].u_entry_gate/u_icg_leaf_2/CLK, limit 85 ps
    FAIL ring_clk func SS: 575 tree pins, worst slew 147.8 ps at clkbuf_leaf_38_ring_clk_trunk_8_out/A, limit 85 ps, 2 over: {clkbuf_leaf_39_ring_clk_trunk_8_out/A 127.8} {clkbuf_leaf_38_ring_clk_trunk_8_out/A 147.8}
    ok   ring_clk SS: insertion 485.9 / 495.6 / 553.2 ps (min / mean / max) over 391 flops, skew 67.3 ps, limit 250.0 ps

The wire buffer's 128.8 ps is gone. The two leaf buffers of the tree builder's tree below the trunk keep their slews on this estimate. Run 8's extraction showed no pin of that tree over the limit but ``wire16758/A``, so they are left to the extracted check. The trunk adds about 70 ps to the ring clock's mean insertion, which the ring's 2.0 ns port budgets and the crossings' 1.0 ns bounds absorb. Global routing took 81 minutes at 4 threads, left no overflow (22.63% of the resources used) and inserted 2,374 hold buffers at the 15 ps margin. Detailed routing of run 10 started after run 9's sign-off run, at 12 threads, and was stopped 60% into its first pass, so that the session could end between runs. Its global-route database is the start of the next attempt.

The balance step of the clock-tree stage now estimates again only the nets of the cells that a round resized and updates the timing incrementally. On run 9's tree, 352 swaps gave arrivals and slews equal to those of a full estimate and timing update within 0.001 ps, at 52 s a round against 97 s. Run on run 9's placement in a session of its own, the balance took 1,265 s against about 45 minutes, and ended at the same skew (44.3 ps at SS, 37.8 ps at FF) and worst slew (83.0 ps). Run 10's tree was built before this change.

Project checks
--------------

``make signoff`` ran the project's checks after the sign-off command, and the whole target took 1 h 44 min. They failed on the clock tree and on the scan shift simulation::

    ok   check_floorplan: all passed
    ok   starting utilization 46.94%, target 47%; final utilization 47.87%, 0.94 points above the start
    ok   final.odb: 124896 cells, SLVT 20300 (16.3%), LVT 31232 (25.0%), RVT 73364 (58.7%), SLVT limit 32%
    ok   grant_loop setup slack at SS: 330.4 ps over 165 endpoints   (FF 716.2 ps)
    ok   grant_loop hold slack at SS: 39.0 ps over 165 endpoints     (FF 14.3 ps)
    ok   rst_n to ph_ready at SS: 534.0 ps, limit 1000 ps            (ring_rst_n to ring_out_valid 516.3 ps)
    FAIL clk SS: insertion 327.3 / 363.3 / 388.9 ps (min / mean / max) over 18892 flops, skew 61.6 ps, limit 58.8 ps
    FAIL ring_clk func SS: 565 tree pins, worst slew 94.5 ps at wire16758/A, limit 85 ps, 1 over
    ok   clk TT: insertion 246.5 / 273.6 / 297.8 ps, skew 51.3 ps;  clk FF: insertion 200.7 / 222.9 / 247.8 ps, skew 47.1 ps
    ok   clk func SS / TT / FF: worst slew 78.2 / 74.5 / 76.7 ps at u_corr[5]/g_entry[8].u_entry_gate/u_icg_leaf_6/CLK
    ok   XCHECK PASS; LATENCY PASS (5 cycles, limit 6)
    FAIL check_scan_shift: verilator exited with 1: Cannot find file containing module: 'ICGx2_ASAP7_75t_L'

On extracted parasitics the core tree's skew at SS is 61.6 ps, 2.8 ps over the project's limit, against the balance step's 44.3 ps on the estimate (50.1 ps by this check's measure). At TT and FF it passes. The balance leaves leaf drivers at the ends of their size ladders with up to 45 ps of error, and these set the spread. The ring clock fails only at ``wire16758/A``, which run 10's trunk removes. The scan shift check had a model only for ``ICGx1``, while the balance step sizes the gate copies from ``ICGx2`` to ``ICGx8DC``. The check now writes the gate model for every clock gate cell in the netlist. Run again by hand on run 9's final database, it passed::

    check_scan_shift: clock gate models for ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
    scan shift: PASS
    check_scan_shift: PASS, 9 chains in 315 s


Run 9b: the ECO stage with the net split
----------------------------------------

The ECO stage with the slew split (commit 4dbd91f's ``flow/eco.tcl``) and the final stage ran again on run 9's routed database in a second clone, at 8 threads: 25 min 46 s and 13 min 6 s. The split found one signal net over the limit and put its 64 loads behind eight ``BUFx4``. With the six hold buffers and the slew buffer, 15 new cells and 52 rerouted nets, the router again left no marker, and the slacks on extracted parasitics were those of run 9 (setup +26.5 ps at SS, hold +3.2 ps at FF). ``signoff run signoff/pdaf_wsched.toml --only electrical,slack -j 6`` on it::

    PASS  electrical   13 of 13 items passed, 1005 s
    PASS  slack        39 of 39 items passed, 1008 s

The worst data-pin slew at SS is now 295.4 ps (``u_corr[1]/input_data[6]`` SI). No whole sign-off run has been made on run 9b, and its routing was not checked, so its reroutes may carry corner-spacing markers like run 9's.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Threads and notes
   * - synthesis
     - 13.4 min
     - run 8's, same inputs; the flow's steps only
   * - floorplan
     - 5.5 min
     - run 8's; the flow's steps only
   * - global placement, repair and detailed placement
     - 34.2 min
     - run 8's
   * - clock tree
     - 57.3 min
     - 4, beside run 8's routing; 45 min of it in the balance step, which now takes about 21 min
   * - global routing and repair
     - 54.1 min
     - 10
   * - detailed routing
     - 2 h 34 min
     - 12
   * - ECO
     - 19.2 min
     - 12
   * - final
     - 14.4 min
     - 12
   * - ``make signoff`` (sign-off run and project checks)
     - 1 h 44 min
     - sign-off at ``-j 10``, beside other runs
   * - total
     - about 7 h 36 min
     - against the five hours that the flow aims at

Hand-off views
--------------

``make -o build/pdaf_wsched/final.gds NUM_CORES=12 views``, with the repository's Makefile and scripts of commit 1ca5311 in run 9's clone, wrote the views from run 9's final database and read each back in 9 min 24 s::

    read back: abstract 451.008 x 114.750 um, 277 pins, 13 obstruction shapes
    read back: pdaf_wsched.v, 124904 instances, 125555 nets, 275 ports
    read back: pdaf_wsched_power.v, 316887 instances, 125557 nets, 277 ports
    model: func SS, 275 ports, 284 model pins      (and shift, TT and FF alike)
    read back: pdaf_wsched_slow.spef on pdaf_wsched.v, 125564 nets
    read back: build/views/pdaf_wsched.gds, cell pdaf_wsched, 451.008 x 114.750 um from (0.000, 0.000), 244 cells, 45 layers
    check_views: PASS

``make compare-model`` then ran to its end on these views for the first time, in 12 min 8 s at 4 threads. Its figures and the cause of the model's late earliest change at four gated outputs are in the integration notes, section Timing model against the block.

Run 9c: clock repairs and a router check in the ECO stage
---------------------------------------------------------

Run 9's three corner-spacing markers and its project clock check failures were all left after routing, so the ECO stage took them on. It now buffers a clock port whose loads see a slow edge, steps the threshold flavour of the earliest or latest leaf driver until each clock's skew is 3 ps inside its limit, and checks the ground of every rerouted net with the router's own checker (``drt::check_drc``) once the held nets are regular again, routing the nets at its markers again for up to three rounds. The flavours of a cell share their pins and outline (the libraries' abstracts differ only in the implant layer), so a swap changes no wire. ``make NUM_CORES=8 eco`` ran on run 9's routed database in a third clone with ``flow/eco.tcl`` of commit d8aa2fe, whose comments differ, then ``make final`` and ``make signoff`` with ``-j 10 --record``. From the stage's report::

    before  setup SS     26.5 ps  FF    255.9 ps   hold SS     16.6 ps  FF     -4.4 ps
    eco: clk registers at SS 327.3 to 388.9 ps, mean 363.3 ps, skew 61.6 ps, limit 58.8 ps
    eco: clock port ring_clk drives loads at 94.5 ps, limit 85 ps
    eco: clock port ring_clk buffered by a BUFx12f at (3.1, 59.7) um
    eco: clk leaf clk_leaf_285 to BUFx2_ASAP7_75t_R (registers 327.3 to 388.9 ps)
    eco: clk skew 53.2 ps at SS after 1 leaf flavour swaps
    eco: 16 new cells, 0 moved or resized, 25 nets to reroute
    eco: 31 more nets cross the new and moved cells on M1 or M2, rerouted too
    eco: detailed routing done, 0 router markers                            19.3 min
    eco: check round 1, 8 boxes over 56 rerouted nets, 3 checker markers, 3 of them on a rerouted net
    eco: marker round 1, 1 nets rerouted (0 at router markers, 1 at checker markers)
    eco: check round 2, 1 boxes over 1 rerouted nets, 0 checker markers, 0 of them on a rerouted net
    eco: 0 router markers and 0 checker markers on rerouted nets left, 9 checker calls
    after   setup SS     26.5 ps  FF    277.0 ps   hold SS     16.6 ps  FF      3.2 ps
    eco: 0 slew and capacitance violations after

The stage's own measure of the skew matched the project's clock check on run 9 exactly (327.3 to 388.9 ps, 94.5 ps at the ring clock's wire buffer). One leaf, ``clk_leaf_285``, a ``BUFx2`` of six flops 2 um from its branch buffer, reached its flops 12 ps before any other, and its slower flavour set the skew to 53.2 ps. The stage took 40.0 minutes at 8 threads, 14 of them in the check and the one rerouted net, and the final stage 14 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final database, extracted
     - Run 9
     - Run 9c
   * - ``clk`` skew over the flops, SS / TT / FF (project check)
     - 61.6 / 51.3 / 47.1 ps
     - 53.3 / 46.6 / 44.4 ps
   * - ``ring_clk`` worst tree pin slew at SS (project check)
     - 94.5 ps at ``wire16758/A``
     - 64.9 ps at ``clkbuf_leaf_38_ring_clk/A``
   * - Worst data-pin slew at SS (sign-off)
     - 347.7 ps, 18 pins over 320 ps
     - 295.4 ps, none over
   * - Setup SS / hold FF (sign-off)
     - +26.5 / +3.2 ps
     - +26.5 / +3.2 ps
   * - Port registers from the mean, ``clk`` at SS (sign-off)
     - 20.6 ps
     - 20.7 ps
   * - Routing check
     - 3 Corner_Spacing
     - 5 Corner_Spacing

The whole sign-off run took 72 minutes (routing 4,307 s) and gave FAIL with 22 checks passed. DRC, slack, clocks and electrical failed only on the stale rows of the clone's own ``signoff/pending``, which dated from run 8: the tool reported ``nothing fails under the pending row`` for each, and every item under them passed. Power was 63.8 mW and the IR drop 1.25% on VDD and 1.55% on VSS. Routing failed::

    fail rules/Corner_Spacing/M2: 4 in build/signoff/pdaf_wsched/routing/violations.txt: eco_slew_net22065 and u_corr[3]/_00014_ at 87.160 39.321 um, net47 and u_sched/net16064 at 178.411 1.989 um, u_corr[3]/_08478_ and u_corr[3]/_08481_ at 87.529 35.505 um and 1 more
    fail rules/Corner_Spacing/M4: 1 in build/signoff/pdaf_wsched/routing/violations.txt: net16420 and u_xbar/net12631 at 160.243 43.044 um

Run 9's three markers came back at the same places, with two more beside the split buffers of the slew repair. The stage's checker had boxes over all of these nets and reported none of them. The same checker, run on the stage's written database in a session of its own over the five nets (``flow/eco_check.tcl`` in a small harness), found all five and no other marker on those nets (4 boxes, 97 s). A likely cause, not confirmed, is that the checker in the routing session reused the router's own view of the design, in which the other nets were still fixed shapes. The check therefore now runs in a child session on a copy of the database written for it (commit 61ed1c9). That version has not yet run through a whole ECO stage, so whether the reroute rounds clear such markers, rather than move them, is not known.

The project checks of ``make signoff`` on run 9c: the clock tree now passes at SS, TT and FF in both modes, with ``clk`` skew 53.3 ps at SS against 58.8 ps and every tree pin within 85 ps. The timing targets (grant loop +330.3 ps setup and +39.0 ps hold at SS, +716.0 and +14.3 ps at FF, 10.9% SLVT), the reset ports, the reset X check, the read latency check and the scan shift simulation (9 chains in 320 s) passed, so ``checks: PASS``. ``make signoff`` took 1 h 45 min with the project checks after the sign-off run, as the clone's Makefile still ran them.

Run 9d: the ECO stage's rounds in sessions of their own
-------------------------------------------------------

The ECO stage ran again on run 9's routed database, to try its child-session checker inside a whole stage. The bank grid's M6 pad fill was put into the routed database first with ``flow/pad_fill.tcl``, as the detailed routing stage now does (132 pads), and ``make -o build/pdaf_wsched/routed.odb NUM_CORES=4 eco`` ran in a fourth clone at commit ce6b6a9, beside run 12's first stages.

At ce6b6a9 the repair, the first routing and check round 1 went as on run 9c, and the checker, now in a session of its own, found 8 markers on rerouted nets (194 in its boxes in all), where run 9c's in-session checker had found 3. Marker round 1 then routed those 10 nets again in the same session, and the router stopped in its first pass::

    eco: check round 1, 8 boxes over 56 rerouted nets, 194 checker markers, 8 of them on a rerouted net
    eco: marker round 1, 10 nets rerouted (0 at router markers, 10 at checker markers)
    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
    Error: eco.tcl, 748 DRT-0053

Run 9c's second routing in one session, over one net, had passed, so the failure depends on the nets; the cause inside the router was not found. The stage now writes its database once the first routing is done (``eco_round_0.odb``) and runs every later step in a child session on a written copy: each round's check (``flow/eco_check_run.tcl``) and routing (``flow/eco_reroute.tcl``, every other routed net held as in the first routing), then the antenna check, row fill and supply connection (``flow/eco_finish.tcl``). The stage's make rule then extracts the written database in a session of its own and reports the slacks after (``flow/eco_after.tcl``). The first try of this version stopped on a parsing error in the parent (the check's result file read as one list); once mended, the whole stage ran, in 61 min at 4 threads beside run 12's clock-tree and global routing stages. From its report::

    eco: detailed routing done, 0 router markers                            26.8 min
    eco: check round 1, 8 boxes over 56 rerouted nets, 194 checker markers, 8 of them on a rerouted net
    eco: marker round 1, 10 nets rerouted (0 at router markers, 10 at checker markers)
    eco: marker round 1 done, 0 router markers                              42.2 min
    eco: check round 2, 3 boxes over 10 rerouted nets, 66 checker markers, 1 of them on a rerouted net
    eco:   Corner Spacing on M2 at 166.9190 1.7100 166.9270 1.7280: u_sched/net16064 and u_sched/net14222
    eco: marker round 2, 2 nets rerouted (0 at router markers, 2 at checker markers)
    eco: marker round 2 done, 0 router markers                              47.9 min
    eco: check round 3, 1 boxes over 2 rerouted nets, 5 checker markers, 0 of them on a rerouted net
    eco: 0 router markers and 0 checker markers on rerouted nets left, 12 checker calls
    eco: 0 router markers, 0 nets with antenna violations
    eco: database written                                                   50.6 min
    after   setup SS     26.5 ps  FF    277.0 ps   hold SS     16.6 ps  FF      3.2 ps
    eco: 0 slew and capacitance violations after, on the written database extracted again

The rounds cleared the markers that the checker counts: 8, then 1 (one of the nets routed again in round 1 against a held neighbour), then none. The slacks after equal run 9c's. Neither the final stage nor sign-off was run on this database, so sign-off's routing check has not judged these reroutes; the evidence is the checker's, which on run 9c found all five of sign-off's markers once run in a session of its own. The checker counts only markers that name a rerouted net: the other markers in its boxes (194, 66 and 5) are ones that sign-off did not report on run 9c's boxes, and were not read one by one.

Run 9e: final stage and sign-off on run 9d's database
-----------------------------------------------------

The final stage then ran on run 9d's ECO database, with the flow of commit 5cf6ad0, which the ECO and final stages still have at 39f58c7 (``make final -o build/pdaf_wsched/eco.odb NUM_CORES=4``, 22 min, 5.7 GB peak). Its pad fill found every pad of the grid's via stacks already filled::

    pad fill: filled 0 M6 pads of the grid's via stacks

Sign-off's layout and timing checks then ran on the result with an output folder of their own (``signoff run signoff/pdaf_wsched.toml --only routing,antenna,drc,lvs,parasitics,slack,electrical,clocks -j 4 --out build/signoff/eco9d``), beside other work, in 85 min::

    PASS  lvs          7 of 7 items passed, 422 s
    PASS  electrical   13 of 13 items passed, 1300 s
    PASS  parasitics   3 of 3 items passed, 1302 s
    PASS  slack        39 of 39 items passed, 1304 s
    PASS  clocks       16 of 16 items passed, 2415 s
    PASS  routing      6 of 6 items passed, 4364 s
    PASS  drc          3 of 3 items passed, 5116 s
    figures: wire_length_um=9.0159e+05 period_ns=1.176 setup_slack_ns=0.026518 hold_slack_ns=0.003244
    SIGNOFF PARTIAL pdaf_wsched (not signed off): 7 passed; not applicable: antenna; not run: lock, design, ...

Sign-off's routing check found none of the corner spacing markers that it had reported on run 9c, so the reroutes of the stage's rounds hold, and the slacks equal the stage's own report (setup +26.5 ps, hold +3.2 ps). The ECO stage of commit 5cf6ad0 therefore hands on a database that passes sign-off's routing, DRC, LVS, slack, electrical and clock checks. The other checks were not run on it, and its RTL, synthesis and placement are run 9's, not those of a later commit. The DRC deck ran on 111 of the die's 552 windows.

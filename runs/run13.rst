Run 13: port registers with an asynchronous clear, candidate for release 1.1
============================================================================

Run 13 is ``make NUM_CORES=12 grt`` and then ``make NUM_CORES=12 signoff`` in a clean clone of commit 8917d94, the port register change, with the build folder on a scratch disk. Later commits came into the clone before detailed routing. They change checks, views and documents only (the floorplan check, the reset release bench, the grant loop summary, the model writer and comparison, the hand-off SDC), and no input of any stage: the stage input files under ``rtl/``, ``flow/`` and ``constraints/`` are those of 8917d94. The run is a candidate for release 1.1, not the release run. It shared the machine with other work before detailed routing and beside its sign-off, so its times are not those of a run alone.

Synthesis through global routing
--------------------------------

The four handshake port registers map to ``DFFASRHQNx1``, as the reset synchronizers' flops do, so the netlist holds 13 of them. The floorplan check on the placed database passes with the port registers off the chains::

    ok   no flops left off the chains that are no synchronizer or port register
    ok   the four handshake port registers are off the chains
    ok   core chains hold 2360 to 2361 flops

The same check on run 12's placed database fails with ``FAIL 0 handshake port registers found off the chains, expected 4``.

The clock tree stage inserted 2,386 hold buffers and global routing 2,373 more. Synthesis to the end of global routing took 2 h 32 min (synthesis 12.2, floorplan 5.2, global placement 16.5, placement 14.4, clock tree 34.2 and global routing 68.3 min), with other work beside it throughout.

Detailed routing
----------------

The stage filled 132 pads of the grid's via stacks first, and the router ended clean after eight passes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Detailed routing pass
     - Run 12 (markers, wall time)
     - Run 13 (markers, wall time)
   * - 0
     - 40,866, 40.1 min
     - 41,548, 29.7 min
   * - 1
     - 5,476, 46.9 min
     - 5,538, 38.3 min
   * - 2
     - 3,617, 23.1 min
     - 4,020, 25.2 min
   * - 3
     - 66, 12.2 min
     - 126, 14.5 min
   * - 4 and later
     - 6, 6, 0
     - 4, 1, 1, 0
   * - router in all
     - 2 h 6 min, peak 46.3 GB
     - 1 h 49 min, peak 45.4 GB (the stage's process 46.5 GB)
   * - wire, vias
     - 900,900 um, 1,438,731
     - 905,773 um, 1,454,142

Light timing sessions, and for 13 minutes a sign-off bench and mutant run with 3 jobs, ran beside the router. The machine's used memory, sampled every 30 s, peaked at 48.1 GB, and up to 1.9 GB went to swap, so the release rebuild still has no room beside its router (``runs/route_memory.rst``).

ECO and final stages
--------------------

Unlike run 12, the ECO stage had hold to repair at FF. It added six buffers, routed 16 nets again, and found no marker on them::

    before  setup SS     23.9 ps  FF    265.6 ps   hold SS      3.8 ps  FF     -2.3 ps
    eco: clk registers at SS 334.2 to 389.8 ps, mean 366.4 ps, skew 55.7 ps, limit 58.8 ps
    eco: 6 new cells, 0 moved or resized, 12 nets to reroute
    eco: check round 1, 5 boxes over 16 rerouted nets, 115 checker markers, 0 of them on a rerouted net
    eco: 0 router markers and 0 checker markers on rerouted nets left, 5 checker calls
    after   setup SS     23.9 ps  FF    265.6 ps   hold SS     14.7 ps  FF      3.1 ps

The ``clk`` skew at SS, 55.7 ps, is higher than run 12's 48.3 ps and within the project's 58.8 ps.

Sign-off and project checks, as far as they had run at the landing
-------------------------------------------------------------------

``make signoff`` was still running when this record was written, about 25 minutes into its sign-off run, with ``make views`` beside it. These checks had finished::

    PASS  lock, design, size, placement, bench, structure, coverage, crossings, equiv, mutants
    PASS  gatesim      24 of 24 items passed, 880 s
    PASS  lvs          7 of 7 items passed, 927 s
    PASS  grid         7 of 7 items passed, 1165 s
    PASS  macros       7 of 7 items passed, 1234 s

The new port registers therefore pass the crossing, structure, equivalence and gate-level checks. Mutants and coverage are unchanged (29 of 30 and 19 of 20 caught, survivors 17 and 104; 100% of lines and 99.78% of branches). The project checks gave, among others::

    ok   rst_n to ph_ready at SS: 825.6 ps, limit 1000 ps
    ok   rst_n to dsc_ready at SS: 815.6 ps, limit 1000 ps
    ok   rst_n to res_valid at SS: 740.6 ps, limit 1000 ps
    ok   ring_rst_n to ring_out_valid at SS: 821.1 ps, limit 1000 ps
    grant_loop at SS: setup +330.1 ps, hold +35.2 ps, SLVT 40 of 357 cells (11.2%), LVT 33.6%, RVT 55.2%
    grant_loop at FF: setup +716.2 ps, hold +12.7 ps, SLVT 46 of 350 cells (13.1%), LVT 34.3%, RVT 52.6%
    ok   final.odb: 125898 cells, SLVT 20341 (16.2%), LVT 31236 (24.8%), RVT 74321 (59.0%), SLVT limit 32%
    FAIL clk func SS: 22182 tree pins, worst slew 93.3 ps at u_xbar/rd_data[117]$_DFF_P_/CLK, limit 85 ps, 8 over: {clk_leaf_115/Y 90.2} ...
    ok   clk SS: insertion 334.2 / 366.4 / 392.6 ps (min / mean / max) over 18892 flops, skew 58.5 ps, limit 58.8 ps

The reset pins now reach the handshake ports through the port registers' clear arcs, 211 to 353 ps later than through run 12's AND gates, and within the 1.0 ns bound. The clock tree check fails at SS: the leaf buffer ``clk_leaf_115`` drives the crossbar's read data registers with a 90.2 ps edge, and 8 pins of the tree are over the constraints' 85 ps clock slew limit (run 12: 77.6 ps at worst). The skew of 58.5 ps at SS is 0.3 ps inside the project's limit. Both come from the new placement of the tree's leaves, and the next run must repair that leaf before sign-off's figures can be read for a release. The sign-off run's later checks (timing, routing, DRC, power and IR), the views with the new model writer and ``make compare-model`` on this database had not finished, and their results are not part of this record.

After the landing
-----------------

The sign-off run and ``make views`` were stopped at the end of the session that started them (``make: *** Killed`` after 2 h 59 min for ``make signoff``), so neither finished. Before that, four more sign-off checks had passed::

    PASS  electrical   13 of 13 items passed, 1408 s
    PASS  parasitics   3 of 3 items passed, 1418 s
    PASS  slack        42 of 42 items passed, 1426 s
    PASS  corners      11 of 11 items passed, 1427 s

Routing, DRC, power, IR, clocks and the timing constraint checks did not finish, and ``make views`` stopped before it wrote the functional SS model. The project's clock-tree check failed in shift mode at SS on the same leaf (93.3 ps), and passed at TT (worst 65.5 ps, skew 50.2 ps) and FF (67.0 ps, skew 52.1 ps).

Cause of the slow clock leaf
----------------------------

The edge at the loads of every clock tree driver was read at SS three ways, in the project's timing session: on the clock tree database with the platform's wire estimate, on the routed database before the ECO stage with its extraction (``eco_before.spef``), and on the final database with its extraction. Over the 1,393 leaf drivers the routed edge was a median 1.3% slower than the estimate (95th percentile 7.7%). ``clk_leaf_115``, a ``BUFx2_ASAP7_75t_R`` that the tree's balance had sized down to the bottom of its ladder for delay, drives seven registers spread over 24 um:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Database and parasitics
     - Edge at its loads, SS
   * - Clock tree, wire estimate
     - 65.0 ps
   * - Routed, before the ECO stage
     - 88.2 ps
   * - Final, after the ECO stage
     - 93.3 ps

The ECO stage placed a hold buffer across the leaf net's M1 and M2 wiring, so the stage routed that net again (one of its "4 more nets cross the new and moved cells"). The new route added 5.0 ps, and the net went over the 85 ps limit. No other clock driver changed by more than 1.7 ps between the two routed readings.

ECO stage change, tried on run 13's routed database
---------------------------------------------------

The ECO stage now (``flow/eco.tcl``):

- counts a leaf driver whose loads see an edge over the limit less 3 ps as a flaw, and steps it to a faster threshold flavour of the same cell (same pins and outline, so no wire changes);
- keeps the skew balance from slowing such a leaf again;
- steps the driver of any clock net that it has to route again to a faster flavour while the edge at its loads is within 10 ps of the limit, since a new route came back 5.0 ps slower;
- reports the worst edge at each clock's register pins after the repair, on the fresh extraction (``flow/eco_after.tcl``). The project's clock-tree check still judges the final database.

``make -o build/pdaf_wsched/routed.odb NUM_CORES=12 eco`` ran with these scripts on run 13's routed database in its clone::

    eco: clock leaf clk_leaf_115 (BUFx2_ASAP7_75t_R) drives loads at 88.2 ps, limit 85 ps
    eco: clock leaf clk_leaf_115 to BUFx2_ASAP7_75t_L (loads at 88.2 ps)
    eco: clk skew 53.3 ps at SS after 0 leaf flavour swaps
    eco: 4 more nets cross the new and moved cells on M1 or M2, rerouted too
    eco: clock net clk_leaf_115_out is routed again, its loads at 72.8 ps
    eco: 0 router markers and 0 checker markers on rerouted nets left, 5 checker calls
    eco: clk clock pins after, worst edge 81.4 ps at u_xbar/rd_data[56]$_DFF_P_/CLK
    eco: ring_clk clock pins after, worst edge 24.6 ps at u_ring/staging[115]$_SDFFE_PP0P_/CLK
    after   setup SS     23.9 ps  FF    265.6 ps   hold SS     14.7 ps  FF      3.1 ps

The stage took 20 min 36 s at 12 threads with a peak of 13.2 GB. The worst register clock pin after it, 81.4 ps, belongs to ``clk_leaf_112`` (81.4 ps on the final database of run 13 as well), inside the limit. The final stage and the project's clock-tree check were not run on this database, since the release run that followed carries the same scripts through the whole flow.

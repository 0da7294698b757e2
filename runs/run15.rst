Run 15: RTL mends of the ring node and the alignment buffer
===========================================================

Run 15 is ``NUM_CORES=12 scripts/release_run.sh`` from a clean clone of commit 6f697c0 (ring node decisions from one flop each, short reads forwarded, ``STATUS`` bit 2, 19-entry alignment buffer). During the run the clone was moved forward to 8c27f4a, which changes only documents, checks, bench cases and the sign-off configuration, and no stage input. ``signoff run --release`` at 4 jobs, ``make views`` at 3 threads and ``make compare-model`` ran beside the sign-off stage.

Stages (``build/run_record/stages_table.txt``)::

    synthesis                                  0:06:55      6.5      0.0               2.0 GiB yosys.
    scan swap and floorplan                    0:04:02      3.8      0.0               2.0 GiB yosys.
    global placement and scan stitching        0:11:57      7.6      0.0               2.5 GiB openro
    repair and detailed placement              0:10:35      6.0      0.0               2.5 GiB openro
    clock tree                                 0:13:29      9.4      0.0               3.4 GiB openro
    global routing and repair                  0:44:00      5.4      0.0               5.0 GiB openro
    detailed routing                           1:02:47     35.1      0.0              34.4 GiB openro
    ECO on the routed database                 0:14:04     18.7      0.0              11.9 GiB openro
    final report and GDS                       0:08:38      5.7      0.0               5.0 GiB openro
    sign-off and project checks                0:28:07     41.0      0.0              12.0 GiB python
    whole run                                  3:24:34     41.0      0.0

Synthesis gave 131,617 cells (run 14: 124,698) and a starting utilization of 49.72%. Placement ended at -12.6 ps (ideal clocks). The tree balance gave a ``clk`` skew of 34.2 ps at SS over 20,920 registers. Global routing left no overflow, and its repair reached -0.37 ps with no hold violation (2,688 hold buffers). Detailed routing was clean after seven passes (46,737 markers after the first), with 963,340 um of wire and 1,564,259 vias, at a router peak of 35,455.68 MiB. The ECO stage found -21.0 ps at SS before its repair and +5.9 ps after it (hold at FF -1.9 to +6.0 ps), with three clock leaves stepped to faster flavours.

Results
-------

Sign-off: ``SIGNOFF FAIL pdaf_wsched (not signed off): 28 passed; failed: record``. Every other check passed, clocks at TT included. The record check fails because the RTL change moved the figures that ``runs/signoff.csv`` holds from run 11 (synth cells 131,610 against 123,650, cell area 20,067 against 18,513 um2, timed endpoints 88,915 against 80,291, wire 963,346 against 900,900 um). ``signoff run --release`` failed on the same item. Other figures: setup +18.0 ps at SS, hold +6.0 ps at FF, power 64.26 mW, IR 1.55%, DRC 0.

Project checks: FAIL on the clock-tree check alone. ``ring_clk`` reaches two leaf buffers, ``clkbuf_leaf_39_ring_clk_trunk_8_out/A`` and ``clkbuf_leaf_38_ring_clk_trunk_8_out/A``, at 125.3 and 112.1 ps at SS (limit 85 ps). The tree builder's buffer ``clkbuf_2_0__f_ring_clk_trunk_8_out`` (a ``BUFx8`` at x = 374 um) drives them 119 and 61 um to its west. The ECO stage reads only register clock pins, so it passed the net on. ``clk`` passes (worst tree pin 84.8 ps, skew 43.4 ps at SS). Starting utilization stands open at 49.72% (``signoff/pending``). Every other project check passed: reset ports 568.7 to 758.7 ps, grant loop +186.6 ps at SS, SLVT 15.7% of 133,939 cells, scan shift 9 chains. ``make views`` and ``make compare-model`` exited 0 on this database.

Run 15b: the ring clock tree net
--------------------------------

The tree builder's buffer ``clkbuf_2_0__f_ring_clk_trunk_8_out`` drove two leaf buffers that lie far to its west. Each clocks one of the ring domain's reset synchronizers (``u_ring_reset`` and ``u_core_reset_ring``, three flops each), which are placed near their reset pins, away from the rest of the ring logic. The ECO stage stepped only leaf drivers by their register loads, so it never looked at a buffer input. Commits f5f9f30 and 26a950c make the stage walk each clock tree from the port's database net, as the project's clock-tree check does (``flow/clock_tree_walk.tcl``). The inputs of buffers, inverters and clock gates that are within 3 ps of the 85 ps limit are moved behind a ``BUFx12f`` placed half way from the net's driver to their centre. A first try stopped with STA-2204 at the tree builder's dummy load ``clkload0``, whose output is unconnected. The walk now skips such outputs.

Run 15b is ``make NUM_CORES=12 final`` at commit 26a950c in run 15's clone, on run 15's routed database. Only the ECO and final stages ran again (their input hashes changed), taking 15 min 16 s and 8 min 19 s. The ECO stage's report (``eco.txt``)::

    eco: clock ring_clk tree walked over 58 nets
    eco: clock tree net clknet_2_0__leaf_ring_clk_trunk_8_out reaches clkbuf_leaf_39_ring_clk_trunk_8_out/A at 124.9 ps, limit 85 ps
    eco: clock tree net clknet_2_0__leaf_ring_clk_trunk_8_out reaches clkbuf_leaf_38_ring_clk_trunk_8_out/A at 111.8 ps, limit 85 ps
    eco: clock tree net clknet_2_0__leaf_ring_clk_trunk_8_out: 2 slow loads behind a BUFx12f at (329.4, 75.1) um, driver at (374.5, 90.6) um
    eco: 4 new cells, 0 moved or resized, 8 nets to reroute
    eco: 0 router markers and 0 checker markers on rerouted nets left, 3 checker calls
    eco: ring_clk tree cell inputs after, worst edge 75.0 ps at clkbuf_leaf_17_ring_clk_trunk_8_out/A
    after   setup SS      5.9 ps  FF    216.0 ps   hold SS     15.6 ps  FF      6.0 ps

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (project checks and sign-off)
     - Run 15
     - Run 15b
   * - ``ring_clk`` worst tree pin at SS
     - 125.3 ps (``clkbuf_leaf_39``)
     - 75.0 ps (``clkbuf_leaf_17``)
   * - ``clk`` worst tree pin at SS
     - 84.8 ps
     - 84.8 ps (``clk_leaf_1/Y``)
   * - ``clk`` skew over 20,920 flops at SS, TT, FF
     - 43.4 ps at SS
     - 43.4, 31.7, 29.9 ps
   * - ``ring_clk`` skew over 394 flops at SS
     - 50.2 ps
     - 50.3 ps
   * - Sign-off setup at SS, hold at FF
     - +18.0 ps, +6.0 ps
     - +18.0 ps, +6.0 ps
   * - Sign-off register clock pin slew at TT
     - 57.8 ps
     - 57.8 ps
   * - Project checks
     - fail (clock tree)
     - pass, utilization open

Sign-off ran at 8 jobs with ``--record``, beside the project checks. It gave ``SIGNOFF FAIL pdaf_wsched (not signed off): 28 passed; failed: record``, and the record check failed on one item only: ``nothing fails under the pending row pdaf_wsched:record: remove the row``. The same run wrote the figures into ``runs/signoff.csv``, and the row is now removed (commit e91f63c). Its figures: synthesis 131,609 cells, 133,940 placed, cell area 20,067 um2, 963,350 um of wire with 1,564,398 vias, 88,915 timed endpoints, 64.26 mW on the workload at TT, IR drop 1.55%, DRC 0, clock skew 47.9 ps and port skew 15.5 ps. The project checks passed: reset ports 568.7 to 758.7 ps, grant loop +186.6 ps at SS, SLVT 15.7% of 133,940 cells, nine scan chains flushed. Starting utilization, 49.72%, is reported open as listed.

.. image:: img/run15b_final.png
   :width: 100%

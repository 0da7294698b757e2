Run 14: release 1.1
===================

Run 14 is ``NUM_CORES=12 scripts/release_run.sh`` from a clean clone of commit 42abb59, with the build folder linked to an empty scratch folder. The script runs ``make NUM_CORES=12 signoff`` and samples the machine's memory every 15 s. The commit has the handshake port registers of 8917d94, the M1-M2 rail cuts at a 0.54 um pitch (``rail_cuts.rst``) and the ECO stage's clock leaf steps (``run13.rst``). Nothing else ran on the machine from the clone to the start of the sign-off stage. Beside that stage, ``signoff run --release`` at 6 jobs and ``make views`` at 3 threads ran in the same clone, with two timing sessions of 6 minutes at 2 threads and, in its last 15 s, the start of an ECO trial in another clone. The sign-off stage's 52.7 minutes and the whole run's 5 h 25.5 min are therefore upper bounds for a run alone. The stages through the final GDS took 4 h 32.8 min alone.

Stages
------

Wall time and memory of each stage come from ``build/run_record/stages_table.txt``. Memory is the machine's memory in use, the swap in use and the largest single process, each the highest of the stage's samples every 15 s.

From the run's own table (the script of commit 42abb59 labels the columns GB; the figures are GiB)::

    start make NUM_CORES=12 signoff at 42abb5915c4bbf45bc3e0f93812d9b272afbb7fa
    stage                                         wall  used GB  swap GB          largest process
    synthesis                                  0:09:21      2.4      0.0               1.6 GB yosys.
    scan swap and floorplan                    0:04:22      2.0      0.0               1.3 GB openro
    global placement and scan stitching        0:13:02      3.1      0.0               2.4 GB openro
    repair and detailed placement              0:12:13      2.5      0.0               1.9 GB openro
    clock tree                                 0:23:09      3.9      0.0               3.2 GB openro
    global routing and repair                  1:00:22      5.3      0.0               4.6 GB openro
    detailed routing                           2:00:50     33.5      0.0              32.7 GB openro
    ECO on the routed database                 0:17:25     17.9      0.0              11.6 GB openro
    final report and GDS                       0:12:06      5.5      0.0               4.7 GB openro
    sign-off and project checks                0:52:40     45.1      0.1              10.4 GB python
    whole run                                  5:25:30     45.1      0.1
    end with status 2

The router's own report gives a peak of 33,582.54 MiB (32.8 GiB), and the stage's ``Peak memory`` line 34,388,516 KiB (32.8 GiB). Run 13, with the same netlist, placement and tree on the old grid, peaked at 45,363.58 MiB (44.3 GiB) in the router and 46,452,308 KiB for the stage.

Detailed routing
----------------

The router's shape query held 594,499 V1 shapes, against 4,758,566 with the old grid. Its passes gave the same markers as run 13's, pass for pass, and the same result: 905,773 um of wire and 1,454,142 vias, clean after eight passes. Only the memory changed:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pass
     - Markers after (runs 13 and 14)
     - Run 13, wall time and router peak
     - Run 14, wall time and router peak
   * - 0
     - 41,548
     - 29.7 min, 43,252 MiB
     - 31.2 min, 31,304 MiB
   * - 1
     - 5,538
     - 38.3 min, 45,364 MiB
     - 37.7 min, 33,583 MiB
   * - 2
     - 4,020
     - 25.2 min
     - 25.2 min
   * - 3
     - 126
     - 14.5 min
     - 11.3 min
   * - 4 to 7
     - 4, 1, 1, 0
     - 1.0 min
     - 1.0 min

The router took 1 h 46 min 52 s, and the stage, with pin access and the pad fill, 2 h 0 min 15 s (run 12 alone on this machine: 2 h 21 min; run 13, shared: 2 h 0 min 8 s). The peak of 32.8 GiB is 11.5 GiB below run 13's, and 0.8 GiB over the 32 GB aimed at (see Open items).

Synthesis through global routing
--------------------------------

The netlist, the placement, the clock tree and the global routes are those of run 13: the grid change touches only the rail cuts, which no stage before detailed routing reads. The clock tree's balance, the hold buffers of the tree and global routing stages, and the ECO stage's slacks before the repair are the same figures as run 13's. The stages took 122.6 min alone, against 150.8 min for run 13 with other work beside it.

ECO stage
---------

The stage repaired the same hold misses as on run 13 and took the slow leaf to the faster flavour::

    before  setup SS     23.9 ps  FF    265.6 ps   hold SS      3.8 ps  FF     -2.3 ps
    eco: clock leaf clk_leaf_115 (BUFx2_ASAP7_75t_R) drives loads at 88.2 ps, limit 85 ps
    eco: clock leaf clk_leaf_115 to BUFx2_ASAP7_75t_L (loads at 88.2 ps)
    eco: clk skew 53.3 ps at SS after 0 leaf flavour swaps
    eco: 6 new cells, 0 moved or resized, 12 nets to reroute
    eco: 4 more nets cross the new and moved cells on M1 or M2, rerouted too
    eco: clock net clk_leaf_115_out is routed again, its loads at 72.8 ps
    eco: 0 router markers and 0 checker markers on rerouted nets left, 5 checker calls
    eco: clk clock pins after, worst edge 81.4 ps at u_xbar/rd_data[56]$_DFF_P_/CLK
    after   setup SS     23.9 ps  FF    265.6 ps   hold SS     14.7 ps  FF      3.1 ps

Project checks
--------------

Every project check in ``make signoff`` passed. The clock-tree check, which failed on run 13, now passes at every corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock tree, ``clk``
     - SS
     - TT
     - FF
   * - Worst tree pin edge (limit 85 ps)
     - 81.4 ps (run 13: 93.3 ps)
     - 65.5 ps
     - 67.0 ps
   * - Skew over 18,892 flops (limit 58.8 ps)
     - 53.3 ps (run 13: 58.5 ps)
     - 50.2 ps
     - 52.1 ps

Other lines from the checks::

    ok   final.odb: 125898 cells, SLVT 20341 (16.2%), LVT 31237 (24.8%), RVT 74320 (59.0%), SLVT limit 32%
    grant_loop at SS: setup +330.1 ps, hold +35.2 ps, SLVT 40 of 357 cells (11.2%), LVT 33.6%, RVT 55.2%
    grant_loop at FF: setup +716.2 ps, hold +12.7 ps, SLVT 46 of 350 cells (13.1%), LVT 34.3%, RVT 52.6%
    ok   rst_n to ph_ready at SS: 825.6 ps, limit 1000 ps
    ok   rst_n to res_valid at SS: 740.6 ps, limit 1000 ps
    ok   ring_rst_n to ring_out_valid at SS: 821.1 ps, limit 1000 ps
    ok   ring_clk func SS: 591 tree pins, worst slew 81.3 ps at clkbuf_leaf_42_ring_clk_trunk_7_out/A, limit 85 ps
    scan chains: 19266 of 19266 scan flops on chains

Sign-off
--------

The verdict of the sign-off run in ``make signoff``::

    FAIL  clocks       14 of 16 items passed, 2524 s
            fail slew/func/TT: 60.201 ps (at most 60), u_corr[0]/input_data[7]$_DFF_P_/CLK; 2 of 19283 pins over
            fail slew/shift/TT: 60.201 ps (at most 60), u_corr[0]/input_data[7]$_DFF_P_/CLK; 2 of 19283 pins over
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL pdaf_wsched (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them routing, DRC, LVS, grid, IR, power, slack and electrical on the new grid. The main figures against run 12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12 (release 1.0)
     - Run 14
   * - Setup slack, func SS
     - +30.1 ps
     - +23.9 ps
   * - Hold slack, worst (FF)
     - +1.5 ps
     - +7.9 ps
   * - Power on the workload at TT
     - 63.4 mW
     - 63.5 mW
   * - IR drop, VDD and VSS
     - 1.25%, 1.55%
     - 1.25%, 1.55%
   * - Cells after synthesis, in the final database
     - 123,646, 124,693
     - 124,698, 125,898
   * - Wire, vias
     - 900,900 um, 1,438,731
     - 905,750 um, 1,454,240
   * - Register clock pin slew at TT (limit 60 ps)
     - 53.8 ps
     - 60.201 ps

The record check passed, so the figures lie within 2% of ``runs/signoff.csv`` (slacks within 2% of the period), and the file was not recorded again.

Cause of the clock failure
--------------------------

Both pins hang on the gated leaf ``u_corr[0]/u_clock_gate/u_icg_leaf_19`` (``ICGx5_ASAP7_75t_L``, nine registers). In the project's timing session on the final database the leaf's register pins reach 60.2 ps at TT and 80.1 ps at SS. Its routed edge is 27% slower than the clock tree stage's estimate (62.9 ps at SS), the second largest such difference of the 1,393 leaves. The ECO stage held each leaf to 82 ps at SS, inside the constraints' 85 ps, and had no typical corner in its session. Sign-off's 60 ps at TT is the tighter bound for this leaf. Over all register clock pins, the TT edge is 0.63 to 0.89 times the SS edge (median 0.70), so no single SS threshold stands in for it.

The ECO stage now runs ``flow/eco_clock_tt.tcl`` before its repair: a TT session on the stage's own extraction that lists every leaf whose register clock pins see more than 57 ps, which the stage then steps to a faster flavour once.

ECO trial with the typical leaf list
------------------------------------

The changed stage (commits 545b707 and 0bd4b43) ran as ``make -o build/pdaf_wsched/routed.odb NUM_CORES=8 eco`` on a copy of run 14's routed database, in a clone of its own. The first attempt stopped with ``FLW-0968``: the list named the leaf by the timer's name, which the database does not find. With the database's name the stage ran through::

    eco: 2 leaf drivers over 57.0 ps at TT on 19291 register clock pins
    eco: clock leaf u_corr\[0\]/u_clock_gate/u_icg_leaf_19 (ICGx5_ASAP7_75t_L) drives register clock pins at 60.2 ps at TT
    eco: clock leaf clk_leaf_115 (BUFx2_ASAP7_75t_R) drives register clock pins at 58.4 ps at TT
    eco: clock leaf clk_leaf_115 to BUFx2_ASAP7_75t_L (loads at 88.2 ps)
    eco: clock leaf u_corr\[0\]/u_clock_gate/u_icg_leaf_19 to ICGx5_ASAP7_75t_SL (register clock pins at 60.2 ps at TT)
    eco: clk skew 53.3 ps at SS after 0 leaf flavour swaps
    eco: 0 router markers and 0 checker markers on rerouted nets left, 5 checker calls
    after   setup SS     23.9 ps  FF    265.6 ps   hold SS     14.7 ps  FF      3.1 ps

The project's timing session at TT, which read the same 60.201 ps as sign-off at ``u_corr[0]/input_data[7]`` on run 14's final database, then read the stage's database with a fresh extraction. The worst register clock pin is now 56.25 ps (``u_xbar/rd_data[56]``, behind ``clk_leaf_112``), and the pins behind the stepped leaf are at most 56.17 ps. The final stage and sign-off's clocks check were not run on this trial.

Runs
====

One row per run of the flow that decided something. From run 5 on, the slack at global routing is the flow's own metric after its repair (``5_1_grt.json``).  From run 7 on, slack on extracted parasitics is the ECO stage's report (``eco.txt``). Slack figures are at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5% derates and the specification's uncertainty. At placement the clocks are ideal and the parasitics are estimated from placement. Areas are of the standard cells without fill, taps or SRAMs.

The detailed router's memory, which no row of the table covers, is studied in ``route_memory.rst``. The change of the rail cuts that followed it is recorded in ``rail_cuts.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 10 10 10 10 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 1
     - synthesis
     -
     -
     -
     -
     -
     - 197,832
     - ``synthesis_sizing.rst`` (trial without ABC, 8 correlators)
   * - 2
     - detailed placement (failed)
     - -1,441
     - -5,674
     -
     -
     -
     - 123,526
     - ``placement.rst``
   * - 3
     - placement
     - -43.9
     - -6,202
     - -7.4
     -
     -
     - 117,785
     - ``placement.rst``
   * - 4
     - global routing
     - +0.03 (-20.5 after the tree)
     - 0 (-75.7 after the tree)
     - +10 after repair (-30.6 after the tree)
     - 0
     -
     - 145,104 instances (taps, end caps and 16,476 hold buffers included)
     - ``clock_tree.rst``
   * - 5
     - global routing; detailed routing started
     - -0.47 (-46.5 after the tree)
     - -0.47
     - +8.2 (18,847 hold buffers)
     - 0
     -
     - 149,119 instances
     - ``run5.rst``; clock pin slew up to 700 ps
   * - 6
     - global routing (clean checkout), then again with new layer adjustments; detailed routing stuck at 68 markers from pass 7
     - -0.61, then -0.18 (-92.5 after the tree)
     - -1.97, then -0.18
     - +10.0 (5,057 hold buffers), then +9.8 (4,815)
     - 0
     - 68 router markers (66 of 85 at pass 5 rect-only on the trunk)
     - 133,610, then 133,372 instances
     - ``run6.rst``
   * - 7
     - detailed routing (no violation after six passes), ECO stopped in its routing, final database and GDS, whole sign-off run and ``make signoff`` completed (FAIL: 19 checks passed, 8 open)
     - +0.04 at global routing; +7.0 on extracted parasitics
     - 0 at global routing
     - +9.2 at global routing; -8.1 at FF on extracted parasitics (443 endpoints)
     - 0
     - 0 router markers; sign-off DRC markers under 8 rules (patches dropped by the ECO stage)
     - 133,982 instances at global routing
     - ``run7.rst``
   * - 8
     - final database and GDS (reset, grid, scan port, clock and margin fixes), ECO report-only, whole sign-off run and ``make signoff`` completed (FAIL: 21 checks passed; gatesim and IR pass under stale pending rows; DRC, slack, clocks and electrical open)
     - +0.29 after the tree; -12.5 at global routing; +15.5 on extracted parasitics
     - -22.6 at global routing; 0 on extracted parasitics
     - +10.8 at global routing; -0.58 at FF in sign-off (1 endpoint)
     - 0
     - 0 router markers after eight passes; sign-off DRC M6.AUX.3 20
     - 123,654 after synthesis; 136,323 instances at global routing
     - ``run8.rst``
   * - 9
     - clock tree balanced by construction (44.3 ps of skew at SS on estimates), on run 8's placement; global routing (a first attempt with a 20 ps hold margin stopped); detailed routing (no violation after seven passes); incremental ECO (7 buffers, 25 nets rerouted); final database and GDS; whole sign-off run and ``make signoff`` (FAIL: 22 checks passed; routing fails on 3 corner-spacing markers beside the ECO's reroutes; electrical open on 18 scan enable pins; DRC, slack and clocks pass under stale pending rows)
     - -10.4 after the tree (test-enable pins of the gate copies only; worst data path +0.9); +0.3 at global routing; +26.5 on extracted parasitics
     - 0 at global routing; 0 on extracted parasitics
     - +9.3 at global routing (2,389 hold buffers); -4.4 extracted before the ECO, +3.2 after it and in sign-off
     - 0
     - 0 router markers after seven passes; sign-off DRC 0 under the judged rules; routing check Corner_Spacing 3
     - 131,062 instances at global routing; 124,896 cells in the final database
     - ``run9.rst``
   * - 10
     - ring clock trunk; clock tree and global routing on run 9's placement, beside run 9's routing; detailed routing started and stopped in its first pass
     -
     -
     - 2,374 hold buffers at global routing
     - 0
     -
     -
     - ``run9.rst``, section Run 10 begun
   * - 9c
     - ECO stage again on run 9's routed database, with the clock repairs (ring clock buffered at its pin, one leaf flavour swap) and the router's checker in the routing session; final database; whole sign-off run and ``make signoff`` (FAIL: 22 checks passed; routing fails on 5 corner-spacing markers that the checker missed; DRC, slack, clocks and electrical pass under stale pending rows; project checks pass)
     - +26.5 on extracted parasitics
     - 0 on extracted parasitics
     - -4.4 extracted before the ECO, +3.2 after it and in sign-off
     - 0
     - 0 router and 0 checker markers in the ECO stage; sign-off DRC 0 under the judged rules; routing check Corner_Spacing 5
     - 124,905 cells in the final database
     - ``run9.rst``, section Run 9c
   * - 11
     - clean clone through global routing (synthesis and placement equal to run 9's bit for bit), leaf ladders with flavour ends, ring clock trunk; detailed routing clean after six passes; ECO stage with nothing to repair; final; ``make signoff`` (FAIL: 26 checks passed; routing fails on 2 M6 spacing markers at the final stage's pad fill; project checks pass); 5 h 1 min of stages
     - +0.3 at global routing; +30.1 on extracted parasitics and in sign-off
     - 0
     - +15.0 at global routing (2,424 hold buffers); +1.5 extracted and in sign-off
     - 0
     - 0 router markers after six passes; sign-off DRC 0 under the judged rules; routing check Metal_Spacing M6 2
     - 124,693 cells in the final database
     - ``run11.rst``
   * - 12
     - pad fill of the bank grid's via stacks ahead of detailed routing; ``make signoff`` from a clean clone of ce6b6a9, every stage at that commit (stages before detailed routing equal to run 11's); detailed routing clean after six passes; ECO stage with nothing to repair; ``make signoff`` and ``signoff run --release`` both SIGNOFF PASS with 29 checks passed; project checks pass; 6 h 4 min with other work beside it; release 1.0
     - +0.3 at global routing; +30.1 on extracted parasitics and in sign-off
     - 0
     - +15.0 at global routing (2,424 hold buffers); +1.5 extracted and in sign-off
     - 0
     - 0 router markers after six passes; sign-off DRC 0 under the judged rules; routing check 0
     - 124,693 cells in the final database
     - ``run12.rst``
   * - 9e
     - final stage on run 9d's ECO database (the ECO stage's rounds in child sessions); sign-off's routing, DRC, LVS, parasitics, slack, electrical and clock checks all pass
     - +26.5 on extracted parasitics and in sign-off
     - 0
     - +3.2 in sign-off
     - 0
     - sign-off DRC 0 under the judged rules; routing check 0
     -
     - ``run9.rst``, section Run 9e
   * - 13
     - handshake port registers with an asynchronous clear (8917d94); clean clone through global routing; detailed routing clean after eight passes (45.4 GB router peak); ECO stage repairs hold at FF with 6 buffers and 16 rerouted nets; final; ``make signoff`` and the views beside it (see the record for what had finished)
     - +23.9 on extracted parasitics before and after the ECO
     - 0
     - -2.3 at FF before the ECO, +3.1 after it
     - 0
     - 0 router markers after eight passes
     -
     - ``run13.rst``
   * - 14
     - release 1.1: ``scripts/release_run.sh`` (``make NUM_CORES=12 signoff``) from a clean clone of 42abb59, alone through the final GDS; rail cuts every 0.54 um; detailed routing as run 13's, pass for pass, at a 32.8 GiB router peak (run 13: 44.3 GiB); ECO stage steps the slow clock leaf and repairs hold at FF; project checks pass; SIGNOFF FAIL on one item, two register clock pins at 60.201 ps at TT against sign-off's 60 ps; 5 h 25.5 min
     - +23.9 on extracted parasitics before and after the ECO; +23.9 in sign-off
     - 0
     - -2.3 at FF before the ECO, +3.1 after it; +7.9 in sign-off
     - 0
     - 0 router markers after eight passes; sign-off DRC pass; routing check pass
     - 125,898 cells in the final database
     - ``run14.rst``
   * - 15
     - RTL mends (ring node, 19-entry buffer) from a clean clone of 6f697c0; 3 h 24.6 min; sign-off fails only ``record`` (figures of run 11); project clock-tree check fails on two ``ring_clk`` leaf inputs at 125.3 ps
     - +5.9 after the ECO; +18.0 in sign-off
     - 0
     - +6.0 in sign-off
     - 0
     - 0 router markers after seven passes; sign-off DRC pass
     - 133,939 cells in the final database
     - ``run15.rst``
   * - 15b
     - run 15's ECO and final stages again at 26a950c, with the ECO stage's clock tree net buffer; ``ring_clk`` worst tree pin 75.0 ps at SS; project checks pass; sign-off passes every check but ``record``, which failed only on its stale pending row, and wrote ``runs/signoff.csv``
     - +5.9 after the ECO; +18.0 in sign-off
     - 0
     - +6.0 in sign-off
     - 0
     - 0 router markers after the ECO's three checker calls; sign-off DRC pass
     - 133,940 cells in the final database
     - ``run15.rst``
   * - 16
     - release rebuild from a clean clone of c0c7289; 3 h 51.2 min beside other work; ``SIGNOFF PASS``, project checks pass; every figure equal to run 15b's
     - +5.9 after the ECO; +18.0 in sign-off
     - 0
     - +6.0 in sign-off
     - 0
     - 0 router markers after seven passes and the ECO; sign-off DRC pass
     - 133,940 cells in the final database
     - ``run16.rst``

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each row below is a fault that they showed with a concrete case. The plan was then corrected, and the last column names the bench run, unit test or flow run that shows the correction holds. Bench runs are named by their ``+test`` plusarg in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-word alignment buffer deadlocks on a legal descriptor (x0=203, width 64, one pass, sbase=+19 needs words 50 to 58 held for one step). The window never retires, its pins stall the writer and an apply never completes.
     - high
     - Buffer of 14 entries. Every hypothesis must lie in -40..+40, otherwise the descriptor is rejected.
     - Bench run ``edges``. Unit test ``tests/unit/corr`` (shift limits).
   * - R2
     - A step holds up to 6 words, not 3, and about 7 words are in flight. With 8 entries every correlator is throttled and the throughput set takes 1,810 to 2,110 cycles against 1,700.
     - high
     - 14 entries (7 in flight, 6 held, 1 spare). Cell estimate raised.
     - Bench runs ``throughput`` (three sets). Unit test ``tests/unit/corr`` (one word per cycle at pass bases -16 and +8, all alignments).
   * - R3
     - Pinning only at issue lets a height-16 window be evicted under a continuous stream, and a window issued as the writer starts a row in one of its slots reads the new word 0.
     - high
     - Rows are pinned from the cycle the window becomes ready. The writer holds the first beat of a row for one cycle and commits it only to an unpinned slot.
     - Bench run ``stream``. Unit test ``tests/unit/sched``.
   * - R4
     - An apply copied the shadow set while the ring could still write it, and the core-reset reload was an unqualified crossing.
     - high
     - Staging set in the ring domain, frozen from the apply until the acknowledge. A second apply before it is ignored and flagged. The active set resets to constants and the ring side resends the staging set after a core reset.
     - Bench runs ``ring`` and ``resets``. Sign-off check ``crossings``.
   * - R5
     - Ring framing was lost after a ring reset or a truncated packet.
     - high
     - At least one idle cycle between packets, word count restarts on idle, short packets are forwarded but not acted on, input ignored for 3 cycles after the ring reset.
     - Bench run ``ring``. Unit test ``tests/unit/config``.
   * - R6
     - Ready and valid outputs of synchronous-reset flops stay high for a cycle after the reset is asserted, so the source counts a transfer that the block drops.
     - medium
     - Port handshakes are gated by the asynchronously asserted reset of their domain, with a maximum delay of 1.0 ns from each reset pin (see row S5).
     - Bench run ``resets`` (port gating at every edge with a reset pin low).
   * - R7
     - The 5-bit sequence number aliases when a long window is followed by 32 or more short ones.
     - medium
     - ``dsc_ready`` is low while 32 descriptors are outstanding.
     - Bench run ``outstanding``.
   * - R8
     - The plan routed the 512-bit read return on vertical layers. Only M6 runs east-west over an SRAM.
     - medium
     - East-west wiring on M6 over the SRAMs and on M2 and M4 in the logic band, no M6 straps over the SRAM bands.
     - Global route of the run-3 placement: no overflow on any layer, track use at the centre cut M2 62%, M4 31%, M6 7%, and through bank 3 M6 22% (``runs/placement.rst``). Run 4 global routing: no overflow (``runs/clock_tree.rst``).
   * - R9
     - The locked cell limit accepts a netlist three times the planned size.
     - medium
     - No change. The limit is a ceiling against a runaway netlist. The cell count is reported against 50,000 with the chosen correlator count.
     - ``runs/synthesis_sizing.rst``: 123,526 cells at six correlators, with the reason for the count.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A window at the band edge (x0=0, sbase=-8) reads right samples from column -8, which is word 126 of the previous slot, and the direction of the shift was not stated.
     - high
     - The right column is x+s. A descriptor is rejected when any left or right column it needs leaves 0..511. Throughput windows are drawn by the same rule.
     - Bench run ``edges``. Unit test ``tests/unit/sched`` (rejection).
   * - S2
     - After a core reset the staging set could be random, and descriptors accepted before the resent set arrives were filtered with the constants.
     - high
     - The staging set resets to defaults while both resets are asserted. After a core reset ``dsc_ready`` stays low until the resent set is active.
     - Bench run ``resets``. Unit test ``tests/unit/config``.
   * - S3
     - Gains precomputed before an apply keep the old parameters.
     - high
     - Each subject keeps its covariance from before the prediction. An apply recomputes the prediction and gains of all eight subjects before it is acknowledged.
     - Bench run ``filter``. Unit test ``tests/unit/track``.
   * - S4
     - A core reset in mid-row lets an incomplete row become resident.
     - high
     - Complete bits clear on a core reset. A row becomes complete only if its words 0 to 127 were written in sequence since its first word.
     - Unit test ``tests/unit/sched``. Bench run ``resets``.
   * - S5
     - Gating ready and valid by the asynchronously asserted reset breaks neighbours that are still running, because the gate can switch inside their setup window.
     - high
     - The plan stands as written under Resets and modes. Each reset is asserted asynchronously and released on the third edge, and the ports are gated by it. The first fix synchronized the assertion as well, which brought back the case of row R6 by keeping the ports open for three edges after the pin fell. The gate-level simulation of the synthesized netlist then failed every test from random start seed 3 with a result offered during reset (at 1.764 ns) and no descriptor outstanding. The weakness remains when one reset is asserted alone while a neighbour runs. The integrator must treat a reset assertion as the end of the traffic at those ports, with the neighbour reset with the block or idle. A maximum delay of 1.0 ns from each pin to the gated ports limits the exposure.
     - Bench run ``resets``, which checks at every edge with a reset pin low that no transfer completes and every port is closed. Unit tests ``tests/unit/config`` (assertion before the next edge, release on the third).
   * - S6
     - A height-16 window can only become ready in the writer's announce cycle, and the plan did not say whether the pin or the overwrite wins.
     - high
     - A row is announced only after the previous row's complete bit is visible. A window that becomes ready in the announce cycle wins and the writer waits.
     - Bench run ``stream``. Unit test ``tests/unit/sched``.

Hand-off review of release 1.0
------------------------------

These findings came from reading release 1.0's hand-off views against the block and from rebuilding the release on a machine of the same size.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The timing models let an input arrive 24.0 to 40.0 ps later (setup) and change 19.9 to 31.2 ps earlier (hold) than the block allows at SS, and their clock tree path arcs lie 33 to 47 ps below the block's register clock range (run 12). ``write_timing_model`` sets the constraints' derates aside, and the views were written without the clock pin's driving cell.
     - high
     - The model writer keeps the tool's model as a skeleton only and computes every arc from the block's derated timing graph with the mode's constraints in full, with a guard of a quarter of the boundary net delays for the lumped pin load.
     - ``make compare-model``, every port in both modes at SS, TT and FF, failing outside 0 to 25 ps on the safe side or with a tree arc outside the register range. ``make compare-model-fail``.
   * - H2
     - An output's latest change in the model comes 6.9 to 9.8 ps before the block's, and its earliest change 12.8 to 18.3 ps after it at SS, since one Liberty arc carries the latest path for the early analysis as well.
     - high
     - Each mode and corner has an early and a late library, read as the minimum and maximum library.
     - ``make compare-model``, as H1.
   * - H3
     - ``ph_ready``, ``dsc_ready``, ``res_valid`` and ``ring_out_valid`` are their register ANDed with the reset register, so each has two startpoints, and the model's earliest change at them comes 73.4 to 255.6 ps after the block's.
     - high
     - Each of the four ports comes straight from its own register, which the reset register clears asynchronously (commit 8917d94). The four registers stay off the scan chains.
     - Bench run ``resets``, ``scripts/check_reset_x.sh``, ``scripts/check_reset_release.sh``, ``scripts/check_reset_ports.tcl``, the floorplan check's count of the four registers, and ``make compare-model`` on run 14.
   * - H4
     - The views' SDC sources the sign-off tool's script to find the mean clock arrival, which a chip team's tools do not have.
     - medium
     - ``make views`` writes each mode's SDC per corner with the port budgets resolved to numbers on the final database.
     - ``make check-handoff-sdc``: every endpoint's and port's slack in OpenSTA equals the block's own within 0.01 ps (``runs/handoff_sdc.rst``).
   * - H5
     - The detailed router peaks at 46 GB on a 48 GB machine, so a release rebuild can fail for lack of memory and nothing can run beside it.
     - high
     - Each finished worker keeps its checker's copy of the shapes around it until its batch ends, most of them the 4.46 million M1-M2 rail cuts. Allocator settings and thread count do not lower the peak. The grid now joins the rails every 0.54 um (298,496 cuts). On run 14 the router peaked at 32.8 GiB with the same routing result, and sign-off's grid, IR and DRC checks passed on that grid. The peak is still 0.8 GiB over the 32 GB aimed at, so the finding stays open.
     - ``runs/route_memory.rst``, ``runs/rail_cuts.rst`` (partial trial: 22 MB per finished worker instead of 37 MB), ``runs/run14.rst`` (whole run: 32.8 GiB against 44.3 GiB on run 13).
   * - H6
     - The ECO stage of commit 5cf6ad0, which runs its rounds in child sessions, had not handed a database on to the final stage and sign-off.
     - medium
     - None needed.
     - Run 9e in ``runs/run9.rst``: sign-off's routing, DRC, LVS, parasitics, slack, electrical and clock checks pass on the final stage's output from the ECO stage's database.
   * - H7
     - The README told a user to check out tag ``v1.0``, which a clone of the repository does not have.
     - low
     - Releases are named by their commit.
     - README, release sections.
   * - H8
     - The specification asks for the grant loop's SLVT share, which no report quoted.
     - low
     - ``scripts/check_grant_loop.tcl`` prints one summary line per corner with both slacks and the SLVT share, and fails on a cell of no known threshold flavour.
     - ``make checks`` (timing targets).
   * - H9
     - ``scripts/check_reset_release.sh`` reported 35 ring releases in its progress line and 36 in its summary, because the progress line was printed before the last synchronizer released.
     - low
     - The bench counts a reset's releases only once both synchronizers have released, and fails unless every reset pulse gives one release in each domain that it resets.
     - ``make checks``. Seen to fail on an RTL copy whose ring synchronizer also takes ``rst_n``.
   * - H10
     - The README's picture showed the viewer's heat-map and module colours without saying what they meant.
     - low
     - The picture script turns the overlays off, and the caption names the layers and their colours.
     - ``scripts/save_layout_image.tcl``.
   * - H11
     - On run 13 the ECO stage placed a hold buffer across a clock leaf net's M1 and M2 wiring and routed the net again. The new route added 5.0 ps at SS, and the leaf's loads saw 93.3 ps against the 85 ps clock slew limit, so the project's clock-tree check failed.
     - medium
     - The ECO stage steps a clock leaf driver whose loads are within 3 ps of the limit, and the driver of any clock net that it routes again while its loads are within 10 ps of the limit, to a faster threshold flavour, and reports each clock's worst register pin edge after the repair.
     - ``scripts/check_clock_tree.tcl`` in ``make checks``: on run 14 the worst ``clk`` tree pin at SS is 81.4 ps and the skew 53.3 ps (``runs/run14.rst``).
   * - H12
     - On run 14 sign-off's clocks check failed: two register clock pins behind the gated leaf ``u_corr[0]/u_clock_gate/u_icg_leaf_19`` saw 60.201 ps at TT against sign-off's 60 ps, while the ECO stage read only the slow and fast corners and held the leaf to 82 ps at SS (it had 80.1 ps).
     - high
     - ``flow/eco_clock_tt.tcl`` lists, in a TT session on the ECO stage's extraction, the leaves whose register clock pins see more than 57 ps, and the stage steps each to a faster flavour.
     - The ECO trial on run 14's routed database (``runs/run14.rst``). Open until the final stage and sign-off's clocks check have run on a database that the changed stage wrote.

RTL findings after release 1.0
------------------------------

These findings came from reading the RTL of commit 3a8004b against the requirements, the interface and the specification. The buffer change alters the plan, so it is recorded here in the same form as the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The reset registers assert as soon as their pin falls, between ``ring_clk`` edges. The staging set and the apply toggle took the apply decision and the both-resets term straight from them, so a ring reset that fell in the setup window of the deciding edge could load some staging bits and not others, or flip the toggle with part of the set loaded. The core then applies a set that the host never wrote.
     - high
     - The apply decision, the both-resets term and the shadow registers' reset each come from one flop, and the staging set and the toggle follow those flops one edge later. Apply busy includes the registered decision.
     - ``scripts/check_reset_capture.sh`` in ``make checks``, which fails on the ring node of 3a8004b. Unit test ``tests/unit/config`` and bench runs ``ring`` and ``resets`` for the edge rules. Zero-delay simulation cannot show the tear itself, and sign-off's ``crossings`` check does not judge reset-domain crossings.
   * - F2
     - A two-word read packet (header and one data word) left with its data word replaced by the upper half of the register, although a shorter packet must be forwarded unchanged.
     - medium
     - A read replaces its first data word only when ``ring_in_valid`` shows a third word in that cycle and the node is not ignoring input.
     - Unit test ``tests/unit/config`` (two-word reads of ``ID``, ``Q_D`` and ``STATUS``, which fail on 3a8004b). Bench run ``ring``.
   * - F3
     - At pass bases out to -40 and +33 a step holds up to 12 words, and the 14-entry buffer made a correlator wait: 216 words took 451 cycles at base -40 or +33, and four passes from -40 took 1,128 cycles for 768 words.
     - medium
     - Buffer of 19 entries (12 held, 7 in flight).
     - Unit test ``tests/unit/corr`` (one word per cycle at pass bases -16, +8, -40 and +33 and over four passes from -16, -40 and +9, at every alignment; fails at 14 and 18 entries). Bench runs ``throughput``.
   * - F4
     - A STATUS read in the ``ring_clk`` cycle in which a re-send's acknowledge was seen returned neither bit 0 nor bit 2.
     - low
     - Bit 2 reads the valid flag or not busy.
     - Unit test ``tests/unit/config`` (STATUS read back to back after 40 core resets, which returns 000 six times on 3a8004b).

Run 8: reset, grid, scan port, clock and margin fixes, to global routing
=========================================================================

Run 8 takes every fix that run 7's sign-off called for through a new synthesis, floorplan, placement, clock tree and global routing, in a fresh clone whose flow inputs are those of commit 82c43bf. Its synthesis came from the first attempt's clone, whose RTL and configuration are the same, and later commits to the clock and routing scripts redid only the stages that read them. It stops at global routing: detailed routing takes more than three hours on this block and did not fit before this record was written. The database ``build/pdaf_wsched/grt.odb`` is the starting point of the next run.

What changed against run 7, and why
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason from run 7
   * - The reset synchronizers assert at once and release on the third edge (RTL, commit c8e7280).
     - Sign-off's gate-level run of the synthesized netlist failed all 12 tests from random start seed 3. The new synthesized netlist passes all 12 (``signoff run --only gatesim``).
   * - The grid joins the M5 straps over each bank to M8 with four-row stacks, and caps the core's M5-to-M8 stacks at eight rows (``flow/pdn.tcl``, ``flow/pdn_trim.tcl``).
     - IR drop of 10.8% on VDD and 7.9% on VSS at the banks; M6.W.2 and V7.M7.EN.1 markers on the stacks' pads and V7 arrays.
   * - Each scan output has a buffer of its own (``flow/scan_stitch.tcl``).
     - ``scan_out[2]`` met logic with no buffer.
   * - Slew and load repair with 20% and 10% margins (``flow/floorplan.mk``).
     - 89 data pins over 320 ps at SS on extracted parasitics.
   * - After the tree, clock nets whose loads see over 70 ps on the platform's wire estimate get a clone driver for their farther half, and port registers are moved toward the clock's mean arrival (``flow/clock_split.tcl``, ``flow/port_skew.tcl``).
     - Clock slew of 116.3 ps at SS on one leaf-level net; port-register skew of 96.8 ps at SS.
   * - Hold repair after global routing to 15 ps (``flow/route.tcl``).
     - Hold at FF -1.1 ps in sign-off after +10 ps at global routing.
   * - The reset-to-port bound leaves the SDC, and ``scripts/check_reset_ports.tcl`` measures those paths.
     - The paths pass a preset arc, which the timer leaves out, so sign-off's exceptions check found the bound matching no path.

Trials on run 7's placement
---------------------------

The clock steps were first tried on run 7's placement with a tree built by the flow's clock script and judged by ``scripts/check_clock_tree.tcl`` on the platform's wire estimate (trees of the trial harness, without timing repair):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree
     - Tree pins over 85 ps, SS
     - Worst slew, SS
   * - Run 7's flow
     - 112
     - 127.7 ps
   * - Clone placed at the far half's centre
     - 29
     - 175.1 ps (at the clones' inputs)
   * - Clone placed beside its driver
     - 9
     - 112.3 ps (a trunk net)
   * - The same, with lifts that would see over 60 ps taken back
     - 6
     - 112.3 ps

The platform's estimate reads the trunk nets, which run on M4 to M7, far slower than extraction did in run 7, so the trunk pin at the top of each list is no real miss.

On run 7's routed database, the port-register offsets from the mean on M5 wire estimates of its clock-tree database matched those on extracted parasitics with a correlation of 0.988 and a spread of 10.4 ps (306 registers), so the balancing step works on M5 estimates. Its register set first missed the first and last flop of each scan chain, which the scan ports make port registers: run 7's worst register, ``u_corr[1]/window_queue[65]``, is the first flop of chain 2.

Attempts
--------

The first attempt (build folder ``clean8``) ran the flow with the SDC's bound from the reset pins to the gated ports still in it. With ``test_mode`` free in the flow, the bypass path from ``ring_rst_n`` to ``ring_out_valid`` then had to meet 1.0 ns less the port's output budget, and setup repair ended at -1,421.9 ps there after the tree. Its global-route hold repair to 25 ps found 16,315 endpoints under the margin and had inserted 1,601 buffers when its hold WNS reached 10.2 ps, so the margin went down to 15 ps and the attempt was stopped. CI then found the bound matching no path in sign-off's modes, the bound left the SDC, and the flow restarted from the floorplan.

The clock tree stage ran three more times as the balancing step changed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Late port register whose lift would see over 60 ps
     - Result on estimates
   * - Lifted regardless (first attempt)
     - worst 29.6 ps from the mean, but a lifted first scan flop at 115.5 ps of clock slew
   * - Given a buffer of its own from the upper net
     - three registers 56.8 to 62.0 ps from the mean
   * - Given a buffer of its own from the net above that
     - one register 92.7 ps from the mean
   * - Left on its leaf (run 8)
     - worst +58.5 ps at ``u_corr[1]/window_queue[50]``, four more at +50 ps

Results
-------

Synthesis gave 123,654 cells (123,566 in run 7). The starting utilization is 46.94% of the frozen outline (CI's global placement of commit f27a838).

Stage times, from the ORFS logs of the last attempt (8 threads for the clock tree and global routing, 6 before; the machine was shared with run 7's rebuilt final and its sign-off run): floorplan 6 min, global placement 17 min, resizing 8 min, detailed placement 8 min.

.. image:: img/run8_cts.png
   :width: 100%

The picture shows run 8 after the clock tree stage, coloured by unit, with the banks at the north and south edges.

Clock tree stage (``4_1_cts.log``): 61 clock nets split in three rounds, 358 port registers balanced in three rounds (111 lifted, 12 of them taken back, 319 delay buffers), setup repaired from 592 failing endpoints to +0.29 ps, and 3,361 hold buffers for 2,047 endpoints to +10.0 ps. The balancing step's own report, on M5 wire estimates::

    port skew round 1: mean 396.4 ps, worst offset 62.0 ps, 111 lifted, 12 of them taken back, 205 delayed
    port skew round 3: mean 396.8 ps, worst offset 58.5 ps, 0 lifted, 0 of them taken back, 0 delayed
    port skew: +58.5 ps from the mean at u_corr\[1\]/window_queue\[50\]$_DFFE_PP_, clocked by clkbuf_leaf_2_u_corr\[1\]\/gated_clk
    port skew: +50.4 ps from the mean at u_writer/skid_row\[6\]$_DFF_P_, clocked by clkbuf_leaf_32_clk_trunk_registers_2_out

The late registers are those whose lift was taken back. Sign-off allows 58.8 ps, and run 7's estimates and extraction differed by 10.4 ps (one standard deviation), so the worst of them may still miss after routing.

``scripts/check_clock_tree.tcl`` on the clock tree database, on the platform's wire estimate (run 7's clock script on run 7's placement, tree only, on the same estimate: 112 pins over at SS)::

    FAIL clk func SS: 28952 tree pins, worst slew 101.2 ps at clkbuf_leaf_5_clk_trunk_registers_1_out/A, limit 85 ps, 7 over
    FAIL clk SS: insertion 398.4 / 476.1 / 577.6 ps (min / mean / max) over 18892 flops, skew 179.3 ps, limit 58.8 ps
    FAIL ring_clk func SS: 571 tree pins, worst slew 133.5 ps at clkbuf_leaf_38_ring_clk/A, limit 85 ps, 2 over
    FAIL clk func TT: 28952 tree pins, worst slew 98.6 ps at clkbuf_leaf_5_clk_trunk_registers_1_out/A, limit 85 ps, 4 over

Global routing left no overflow, 23.11% of the resources used::

    Total          6823657       1576921           23.11%             0 /  0 /  0

Its repair fixed 25 slew violations with 49 buffers and ended setup at -9.67 ps on 2 endpoints in the track unit's filter multiplier (TNS -11.4 ps). Hold repair to 15 ps found 3,153 endpoints under the margin and inserted 3,419 buffers, ending at +15.0 ps. The stage took 4,537 s at 8 threads (peak 5.0 GB). Its closing metrics on the global routes (``5_1_grt.json``) read setup -12.5 ps (TNS -22.6 ps), hold +10.8 ps, 136,323 instances and 49.2% utilization including the banks.

Setup is 12.5 ps short at global routing, against +0.04 ps in run 7. Run 7 gained 7 ps from global routing to extraction, so the miss may persist after routing; it sits in the filter multiplier, which run 7 met.

Detailed routing, final and sign-off
------------------------------------

Detailed routing of ``grt.odb`` took 3 h 12 min at 12 threads (peak 46.8 GB). The router's markers fell from 41,996 after the first pass to 5,714, 4,223, 119, 16, 1 and 1, and none were left after the eighth pass (916,544 um of wire, no antenna violation). The ECO stage ran report-only (``ECO_REPORT_ONLY=1``) and read, on its own extraction::

    before  setup SS     15.5 ps  FF    252.7 ps   hold SS     30.3 ps  FF     -0.6 ps

Setup gained 28 ps from global routing to extraction, against 7 ps in run 7, so the -12.5 ps in the filter multiplier came from the global-route parasitic estimate and needed no fix. Hold at FF moved from +10.8 ps on global routes to -0.6 ps, a shift of 11.4 ps (18.9 ps in run 7). The final stage took 18 minutes at 8 threads and its report read setup +15.5 ps and hold -1.06 ps at FF on 2 endpoints.

``make NUM_CORES=8 ECO_REPORT_ONLY=1 signoff SIGNOFF_ARGS="-j 10 --record"`` then ran the whole sign-off run (2,858 s)::

    SIGNOFF FAIL pdaf_wsched (not signed off): 21 passed; failed: gatesim, ir; open: drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Run 7
     - Run 8
   * - gatesim
     - synthesized netlist fails every test from random start seed 3
     - passes; fails only because its pending row stood
   * - ir
     - VDD 10.8%, VSS 7.9%
     - passes; fails only because its pending row stood
   * - routing, lvs
     - pass on the rebuilt final only
     - pass
   * - drc
     - M6.W.2 289, V7.M7.EN.1 70 (rebuilt final)
     - M6.AUX.3 20 ('M6 may not bend') at the lower ends of the bank grid's stacks over ``u_bank[4]``
   * - slack
     - hold FF -1.1 ps on 3 endpoints; setup +7.0 ps
     - hold FF -0.58 ps on 1 endpoint (``u_xbar/write_data[56]`` to ``u_bank[2]`` ``wd_in[56]``); setup +15.5 ps
   * - clocks
     - port registers up to 96.8 ps from the mean at SS (20 of 322 over)
     - up to 89.4 ps at SS (3 of 322 over, ``u_writer/skid_row[6]``), and 114 clock pins over 60 ps at TT (123.7 ps at ``u_corr[0]/buffer[400]``)
   * - electrical
     - data-pin slew over 320 ps on 89 pins at SS, unbuffered ``scan_out[2]``
     - 3 pins over at SS (339.8 ps at ``u_corr[0]/pass_sums[129]`` SI)

Sign-off's gate-level simulation ran every bench case on the synthesized and the final netlist, from three random starts and from all ones, and all passed. The throughput cases gave the same figures on both netlists from every start as on RTL: 2,052 cycles for set a, 2,024 for set b and 2,012 for set c. The log of set a on the final netlist from seed 1 ends::

    FIGURE window_cycles 2052
    FIGURE correlators 6
    BENCH PASS

The M6 markers sit where a 4-row M5-to-M6 via of the bank grid, whose M6 pad spans x 255.312 to 255.432 um, meets the M6-to-M7 via above it, whose pad spans 255.345 to 255.399 um, at y 73.136 um. The two pads meet with a jog, which the deck reads as a bent M6 shape. Only 111 of the 552 windows were run, so other banks' stacks may carry the same markers. The grid is a floorplan input, so the fix needs a new run from the floorplan.

The clock failures are those of run 8's patched tree. Run 9 replaces it (``run9.rst``).

.. image:: img/run8_final.png
   :width: 100%

The picture shows run 8's final layout, with the banks at the north and south edges.

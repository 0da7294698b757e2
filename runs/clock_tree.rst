Clock tree and global routing, run 4
====================================

Run 4 took the placed database of run 3 through the clock tree and global routing with ``flow/cts.tcl``, ``flow/post_cts.tcl`` and ``flow/route.tcl``.

Clock tree
----------

The first attempt stopped making progress in the repair after the tree, at -183 ps on the scan enable pins of ring-domain flops::

    1610+ | ... | -183.114 | -18269.2 | -2206786.8 | 19122 | u_ring/staging\[46\]$_SDFFE_PP0P_/SE

``scan_en`` carries an input delay on both clocks, so the flow timed it from ``clk`` into the ``ring_clk`` flops under the 1.0 ns crossing bound, which a fanout tree to 19,000 pins cannot meet. The enable is static in functional mode, where sign-off holds it at 0, so the flow now cuts that cross-clock view when it reads the constraints. The run was stopped and started again from the placed database.

The second attempt built the trunk and the trees below it. The tree builder's skew report at SS::

    Clock clk
     520.48 source latency u_corr[4]/tail[11]$_SDFFE_PP0P_/CLK ^
    -218.53 target latency u_corr[4]/g_entry[11].u_entry_gate/u_icg/CLK ^
     327.95 setup skew

The flops behind a clock gate sit about 300 ps later than the gate's own clock pin and than the flops on the taps, because the tree builder does not balance the trees that it builds below each clock gate against the others. Scan chains stitched by location cross between such branches, so hold repair found 6,022 endpoints in violation (worst -193 ps, most on scan-in pins) and inserted 16,476 hold buffers, 4.9% of the area, to reach +10 ps. After the repair, with placement parasitics and propagated clocks::

    worst slack max -20.53
    tns max -75.69
    worst slack min -30.63
    u_sched/outstanding[4]$_SDFF_PP0_/D  1486.09 1506.61  -20.53 (VIOLATED)
    u_sched/dsc_ready_raw$_SDFF_PP0_/D   1485.21 1502.98  -17.76 (VIOLATED)
    grant_loop: u_corr[1]/req_bank[7]$_SDFFCE_PN0P_/D  273.69 (MET)

The worst paths start at ``res_ready``, which arrives 640 ps into the cycle, and run through the outstanding count. The RTL now registers the result transfer before the count (commit c437fb9), which this run does not yet contain.

Global routing
--------------

Global routing on M2 to M7 left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1159973        501154           43.20%             0 /  0 /  0
    M3             1587525        472871           29.79%             0 /  0 /  0
    M4             1224963        360495           29.43%             0 /  0 /  0
    M5             1231983         64848            5.26%             0 /  0 /  0
    M6              839115        148278           17.67%             0 /  0 /  0
    M7              949308           893            0.09%             0 /  0 /  0
    Total          6992867       1548539           22.14%             0 /  0 /  0

The repair after global routing, with global-route parasitics, found 711 setup and 1,585 hold endpoints and inserted 2,280 more hold buffers. Its report afterwards::

    global route report_tns
    tns max 0.00
    global route report_wns
    wns max 0.00
    worst slack max 0.03

So setup at SS is met at global route by 0.03 ps, with hold repaired to its 10 ps margin. Detailed routing started from this database and had not finished when this record was written.

M6, the only horizontal layer over the SRAMs, is 17.7% used over the whole block. The track count at the column cuts was taken on the run-3 placement (``placement.rst``) and not again on this database.

Next
----

A second tree was built from the same placement with the tree builder's own clustering and no trunk (``-sink_clustering_enable -repair_clock_nets``, the same buffers, the same SRAM clock handling), to compare the spread between gated and free branches. Its skew report gave 275 ps (467 ps at ``u_sched/issue[5]`` against 227 ps at a correlator's clock-gate pin), and hold repair found 6,665 endpoints with a total of -45 ns against -145 ns for the trunk, and inserted 9,649 hold buffers (2.9% of the area) against 16,476. That run was stopped after the tree to leave the cores to the trunk run's detailed routing, so the stock tree was not routed. The trunk was then changed to hang the clock gates directly on the eight taps and the registers one buffer lower, so that the gated trees start ahead of the register trees; a trial of that change on the run-3 placement gave 320 ps of spread before repair, and it has not been routed either. Either way the scan chains should be stitched within each clock gate's branch before crossing to the next, so that scan-in paths do not span branches.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Placement (run 3)
     - After the tree (run 4)
     - Change
   * - Setup WNS at SS
     - -43.9 ps
     - -20.5 ps
     - +23.4 ps
   * - Setup TNS at SS
     - -6,202 ps
     - -75.7 ps
     -
   * - Hold WNS at FF
     - -7.4 ps (ideal clocks)
     - -30.6 ps
     -
   * - Grant loop at SS
     - +318 ps
     - +274 ps
     - -44 ps
   * - Setup WNS at SS after global-route repair
     -
     - +0.03 ps
     -
   * - Hold buffers
     - 0
     - 16,476 after the tree, 18,756 after global routing
     -

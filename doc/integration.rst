Integration notes
=================

``pdaf_wsched`` is delivered as one hard macro for ASAP7, placed once in the camera processor between the image front end and the subject-detection engine. This page gives what you need to place it, connect its supplies and signals, time it at the chip level and test it. Port functions and formats are in the interface page, and the reset and clock behaviour behind them in the specification.

Every figure below names the run that produced it. They come from run 8, whose routed database is the latest one (see the run 8 record), and they will be refreshed from the closing run. Run 8 is not signed off. Sign-off's verdict was FAIL, with DRC, hold at FF, clock and slew items open, and ``signoff/pending`` lists them. Run 9 replaces run 8's clock tree, so every clock figure on this page is run 8's and will change.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/views`` and then reads each one back (``make check-views``). The views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``pdaf_wsched.gds``
     - Layout. The cell ``fakeram_256x64`` is empty, because the kit's SRAM has a LEF and a Liberty view but no layout. Your stream-out must merge the layout of the SRAM that replaces it.
   * - ``pdaf_wsched.lef``
     - Abstract with the outline, signal pins on M4 and M5, supply pins on M8 and M9, and an obstruction over the whole outline on M1 to M7 and on the implant layers.
   * - ``pdaf_wsched_slow.lib``, ``pdaf_wsched_typical.lib``, ``pdaf_wsched_fast.lib``
     - Timing models at the SS (0.63 V, 100 C), TT and FF corners of the kit's libraries, in the functional mode. ``VDD`` and ``VSS`` are pg_pins.
   * - ``pdaf_wsched.v``
     - Final netlist without supplies, fill, decap and tap cells, for timing and simulation.
   * - ``pdaf_wsched_power.v``
     - Final netlist with every cell and its ``VDD`` and ``VSS`` connections, for LVS.
   * - ``pdaf_wsched_slow.spef``, ``pdaf_wsched_typical.spef``, ``pdaf_wsched_fast.spef``
     - Parasitics of the final layout.
   * - ``pdaf_wsched_func.sdc``, ``pdaf_wsched_shift.sdc``
     - The block's constraints, functional and scan shift.

Each timing model is written by ``scripts/write_views.tcl`` in an OpenROAD session with only its own corner loaded, because with several corners loaded the fast model would get the slow corner's clock-to-output delays. It is written from the functional constraints without their ``set_driving_cell`` line, since the tool would otherwise add the clock port's driving cell to every arc.

The platform's extraction rules have one model and no corners. The three SPEF files therefore hold one and the same extraction, written once from the final database and copied for each corner, and the read-back fails if they differ. Only the cells' Liberty changes between corners.

The constraints source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``. Inside the block this makes every port budget count from the mean clock arrival at the registers. With the timing model, which has no registers, the budgets count from the clock pin instead, so the block's SDC gives no meaningful slack on the model. Use your own chip constraints with the model.

The read-back loads the abstract and both netlists into OpenROAD with the kit's LEFs, each timing model with each mode's constraints into OpenSTA, the slow SPEF with the netlist into OpenSTA, and the GDS into KLayout. It fails on a missing or empty view, on a nonzero exit or an error line of any tool, on a constraint that names a port the model lacks, and on SPEF files that differ. It reported on run 8 (``check_views: PASS``)::

    read back: abstract 451.008 x 114.750 um, 277 pins, 13 obstruction shapes
    read back: pdaf_wsched.v, 130158 instances, 128932 nets, 275 ports
    read back: pdaf_wsched_power.v, 321156 instances, 128934 nets, 277 ports
    read back: pdaf_wsched_slow.spef on pdaf_wsched.v, 128941 nets
    read back: build/views/pdaf_wsched.gds, cell pdaf_wsched, 451.008 x 114.750 um from (0.000, 0.000), 250 cells, 45 layers

The views of run 9's final database were built and read back the same way, with ``check_views: PASS`` (see the run 9 record). With the abstract cut to its first 20,000 bytes, the same step stopped on ``[ERROR ODB-0292]`` and ``make check-views`` exited with status 2.

Placement
---------

The macro is a strip four times as long as it is tall. Place it in R0, with its long edges east-west, the image front end to the north and the subject-detection engine to the south. The outline is 451.008 x 114.750 um, fixed at RTL freeze. The block keeps its own cells 1.08 um inside the outline, so the outline can abut its neighbours.

Signal pins are 0.024 um wide, reach 0.24 um into the outline and stand 1.152 um apart. They lie on M5 at the north and south edges and on M4 at the east and west edges. The positions below are the pins' lower coordinates along their edge, read back from run 8's abstract:

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 10 48

   * - Pins
     - Edge
     - Layer
     - Count
     - From, to (um)
   * - ``ph_valid``, ``ph_ready``, ``ph_row``, ``ph_col``, ``ph_data``
     - north
     - M5
     - 85
     - x 177.120 to 273.888, in that order
   * - ``dsc_valid``, ``dsc_ready``, ``dsc_data``
     - south
     - M5
     - 66
     - x 148.320 to 223.200
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2
     - x 225.504 and 227.808
   * - ``res_valid``, ``res_ready``, ``res_data``
     - east
     - M4
     - 66
     - y 8.976 to 83.856
   * - ``ring_out_valid``, ``ring_out_data``
     - east
     - M4
     - 17
     - y 87.312 to 105.744
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - 20
     - y 34.320 to 56.208
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - west
     - M4
     - 19
     - y 59.664 to 80.400

The abstract obstructs M1 to M7 over the whole outline, so no chip wiring can cross the macro below M8, and each pin must be reached from outside its edge on its own layer. Keep the tracks of that layer in front of each pin group free of chip wiring and cells that would block access. The block needs no halo for its own sake. Over the macro, M8 and M9 are free except for the block's supply straps, and the Pad layer above them is free.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its pins are the straps of its own grid, all 1.6 um wide, read back from run 8's abstract:

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Net
     - Layer
     - Straps
     - Position
   * - ``VSS``
     - M9
     - 28
     - North-south, left edges at x = 2.280 + 16.2 k um, from y 1.071 to 113.679
   * - ``VDD``
     - M9
     - 28
     - North-south, left edges at x = 5.480 + 16.2 k um, same extent
   * - ``VSS``
     - M8
     - 7
     - East-west, lower edges at y = 2.280 + 16.2 k um, from x 1.080 to 449.928
   * - ``VDD``
     - M8
     - 7
     - East-west, lower edges at y = 7.680 + 16.2 k um, same extent

Connect every M9 strap of both nets. The block's drop figures take each M9 pin shape as an ideal source along its whole length, so the chip grid should meet the straps along their length, for example with M9 straps of its own on the same 16.2 um pitch over the macro, and not at one end only. The M8 straps connect to M9 inside the block and need no chip connection of their own.

Sign-off's power check ran the bench's workload on run 8's final netlist at TT (26.2 us, ``clk`` at 1.176 ns and ``ring_clk`` at 5 ns) and gave 68.5 mW. Of this, 35.8 mW is in the eight SRAMs, 13.1 mW in the clock tree, 13.2 mW in the registers and 6.5 mW in the logic, and 1.35 mW of the total is leakage. The SRAM figure rests on the kit's abstract model and is an estimate.

The static drop was computed with each SRAM taken at 2 mW, with the supply held ideal at the block's M9 pins. Run 8 gave:

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Net
     - Worst drop
     - Share of 0.7 V
     - Left of the 2% per rail for the chip grid
   * - ``VDD``
     - 8.71 mV
     - 1.24%
     - 0.76% (5.3 mV)
   * - ``VSS``
     - 10.8 mV
     - 1.55%
     - 0.45% (3.2 mV)

Both worst points lie at ``u_bank[0]``. The drop of the chip's own grid up to the M9 pins adds to the block's, so the specification's 2% per rail is shared between the two levels. The last column is what your grid may drop at the block's pins if the 2% holds for the sum.

Clocks
------

``clk`` (1.176 ns, 850 MHz) enters at the south edge and ``ring_clk`` (5 ns, 200 MHz) at the west edge. They are asynchronous to each other. The block contains every synchronizer between them, and its constraints bound each crossing to 1.0 ns. The timing models have no arc between the two clocks, so you can declare them asynchronous in the chip constraints.

Each model carries the block's insertion delay as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and its setup, hold and clock-to-output arcs include it. Time the macro with propagated clocks. With an ideal clock OpenSTA takes the macro's registers as clocked at the edge itself and moves every arc of the model back by the insertion delay.

To balance your tree against the macro, use the clock arrival inside the block. These are run 8's figures, all from its final database with extracted parasitics, and run 9's tree will change them:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure (ps)
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
   * - Earliest register, model's ``min_clock_tree_path``
     - 288.6
     - 220.2
     - 181.8
     - 254.9
     - 199.7
     - 169.0
   * - Latest register, model's ``max_clock_tree_path``
     - 481.7
     - 372.0
     - 311.0
     - 287.7
     - 225.0
     - 190.1
   * - Mean over the registers, sign-off
     - 373.9
     - 282.6
     - 231.5
     - 315.2
     - 236.9
     - 194.3

The model's figures come from one OpenROAD session per corner. The mean is sign-off's reference for the port budgets, and sign-off found the port registers of ``clk`` up to 89.4 ps from it at SS (3 of 322 over its 58.8 ps limit). ``make compare-model`` also reports the late and early arrival at the port registers alone, at each corner. On run 8 it did not run to the end, because the machine's memory was taken by another run's detailed routing, so that figure is still open.

Run 9 replaced the clock tree. Its views have not been written yet, but its final database gives these arrivals, from the project's clock check (the midpoint of early and late arrival with the constraints' derates, over the 18,892 core registers and the 391 ring registers) and from sign-off's mean:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure (ps), run 9
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
   * - Earliest register
     - 327.3
     - 246.5
     - 200.7
     - 329.6
     - 248.0
     - 202.7
   * - Latest register
     - 388.9
     - 297.8
     - 247.8
     - 353.8
     - 269.1
     - 222.3
   * - Mean over the registers, sign-off
     - 336.5
     - 254.1
     - 207.6
     - 316.8
     - 238.9
     - 195.9

The two measures differ, so for ``ring_clk`` sign-off's mean lies below the check's earliest register. Balance your tree against sign-off's mean, which the port budgets use. On run 9 sign-off found every port register of ``clk`` within 20.6 ps of the mean at SS, 16.3 ps at TT and 13.8 ps at FF. Run 10 adds a trunk to ``ring_clk``, which moves its arrivals about 70 ps later.

Port timing
-----------

The block's constraints give each interface a budget that counts from the mean clock arrival at the block's registers, so the block's insertion delay is already inside the budget. Every input is driven by ``BUFx2_ASAP7_75t_R`` in the constraints, and every output loaded with 5 fF (``res_valid`` and ``res_data`` with 10 fF). The models were written without the driving cell and take the load from your netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Budget
     - Meaning
   * - ``ph_*``, ``dsc_*``
     - 470 ps
     - Input delay from the source's clock edge, and output delay to the sink's. The sources abut the block.
   * - ``res_*``
     - 640 ps
     - Output delay of ``res_valid`` and ``res_data``, and input delay of ``res_ready``.
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns on ``ring_clk``
     - Configuration ring.
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 300 ps in functional mode, 3.0 ns in shift
     - Scan ports.

The result port crosses the die to the lens-control processor, so it has the larger budget. The block delivers ``res_valid`` and ``res_data`` within 536 ps (the 1,176 ps period less the 640 ps budget) of the mean clock arrival at its registers, less the 35 ps of setup uncertainty. Your wiring and repeaters to the lens-control processor then have 640 ps, less the capture register's setup time and any lead of the block's mean clock arrival over that register's clock. ``res_ready`` on the way back has the same 640 ps.

The timing model at SS was compared with the block's own timing of the same port paths by ``scripts/compare_timing_model.sh`` (``make compare-model``). The block was timed on run 8's final database with the extracted SPEF, the model in OpenSTA, both with the same constraints and propagated clocks. To take the block's reference at the mean register arrival out of the comparison, every figure is a time from the clock edge at the clock pin: for an input the latest arrival that meets setup and the earliest that meets hold, for an output its latest and earliest change. A positive difference means the model allows a later input or gives a later output than the block.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 14 14 12

   * - Ports
     - Check
     - Block, func
     - Model, func
     - Block, shift
     - Model, shift
     - Model less block, func / shift
   * - ``ph_*`` inputs
     - setup
     - 1,109.2
     - 1,144.9
     - 9,933.2
     - 9,968.9
     - +35.7 / +35.7
   * -
     - hold
     - 273.7
     - 246.1
     - 273.7
     - 246.1
     - -27.6 / -27.6
   * - ``dsc_*`` inputs
     - setup
     - 977.0
     - 1,020.7
     - 9,801.0
     - 9,844.7
     - +43.7 / +43.7
   * -
     - hold
     - 269.7
     - 246.3
     - 269.7
     - 246.3
     - -23.4 / -23.4
   * - ``res_ready``
     - setup
     - 1,142.0
     - 1,172.8
     - 9,966.0
     - 9,996.8
     - +30.8 / +30.8
   * -
     - hold
     - 275.5
     - 248.7
     - 275.5
     - 248.7
     - -26.8 / -26.8
   * - ``ring_in_*``
     - setup
     - 4,881.9
     - 4,914.5
     - 9,881.9
     - 9,914.5
     - +32.6 / +32.6
   * -
     - hold
     - 148.5
     - 124.5
     - 148.5
     - 124.5
     - -24.0 / -24.0
   * - ``scan_in[0]`` to ``[7]``
     - setup
     - 1,201.4
     - 1,236.8
     - none
     - 10,060.8
     - +35.4 / -
   * -
     - hold
     - 298.3
     - 272.8
     - none
     - 272.8
     - -25.5 / -
   * - ``scan_in[8]``
     - setup
     - missing
     - 5,023.1
     - 9,994.9
     - 10,023.1
     - - / +28.2
   * -
     - hold
     - missing
     - 108.6
     - 131.4
     - 108.6
     - - / -22.8
   * - ``ph_ready``
     - latest
     - missing
     - 692.3
     - 584.7
     - 692.3
     - - / +107.6
   * -
     - earliest
     - missing
     - 620.9
     - 500.8
     - 620.9
     - - / +120.1
   * - ``dsc_ready``
     - latest
     - 701.7
     - 694.7
     - 701.7
     - 694.7
     - -7.0 / -7.0
   * -
     - earliest
     - 591.5
     - 624.7
     - 595.4
     - 624.7
     - +33.2 / +29.3
   * - ``res_valid``, ``res_data``
     - latest
     - 706.6
     - 699.1
     - 571.4
     - 699.1
     - -7.5 / +127.7
   * -
     - earliest
     - 433.1
     - 450.5
     - 433.1
     - 450.5
     - +17.4 / +17.4
   * - ``ring_out_*``
     - latest
     - 619.3
     - 611.3
     - 508.9
     - 611.3
     - -8.0 / +102.4
   * -
     - earliest
     - 405.8
     - 414.7
     - 405.8
     - 414.7
     - +8.9 / +8.9
   * - ``scan_out[0]`` to ``[7]``
     - latest
     - 827.1
     - 820.0
     - 696.6
     - 820.0
     - -7.1 / +123.4
   * -
     - earliest
     - 485.9
     - 501.2
     - 485.9
     - 501.2
     - +15.3 / +15.3
   * - ``scan_out[8]``
     - latest
     - 834.9
     - 829.4
     - 834.9
     - 829.4
     - -5.5 / -5.5
   * -
     - earliest
     - 727.6
     - 741.5
     - 727.6
     - 741.5
     - +13.9 / +13.9

All figures are in ps at SS on run 8. The four block figures marked missing were lost with the log of the functional run. They will come with the closing run, together with the TT and FF rows that ``make compare-model`` also gives.

In the functional mode the model is optimistic throughout. It lets inputs arrive 31 to 44 ps later and change 23 to 28 ps earlier than the block allows, and its outputs change up to 8 ps earlier at the latest and 9 to 33 ps later at the earliest. ``write_timing_model`` sets the constraints' derates aside while it writes the model, so the model's setup and hold arcs carry none of the block's 5% on-chip variation, and 5% of the insertion delay and data paths involved is about the size of these differences. Leave 45 ps of margin on the input budgets and 35 ps of hold margin on the outputs at the chip level, or time the block flat from its netlist and SPEF where the margin is thin.

The model is written in the functional mode. In scan shift the block's latest changes at ``ph_ready``, the result port, ``ring_out_*`` and the core scan outputs come 102 to 128 ps earlier than the model gives, and its earliest change at ``ph_ready`` 120 ps earlier. At 100 MHz the setup side has microseconds to spare, but the hold side is 120 ps optimistic at ``ph_ready``. Time the shift mode from the netlist and SPEF, or leave that margin on the hold of the receivers.

Resets
------

Each reset pin is asserted asynchronously and released synchronously, on the third rising edge of each domain's clock after the pin rises. Hold each reset for at least 80 ns (16 ``ring_clk`` cycles, 68 ``clk`` cycles) with both clocks running, and keep the pins free of glitches.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - In the block
     - At the ports
   * - ``rst_n``
     - Clears the band slot table, the queue, the correlators, the reorder buffer and the subject states, returns the active parameter set to its reset constants and discards every accepted descriptor. The ring side sees the core reset through its own synchronizer.
     - ``ph_ready``, ``dsc_ready`` and ``res_valid`` fall as soon as the pin falls. After release, ``dsc_ready`` stays low until the ring side has sent its staging set again and it is active, so ``ring_clk`` must run.
   * - ``ring_rst_n``
     - Returns the ring node and the shadow registers to their defaults and clears the sticky status bit. The staging set, the apply handshake and the whole core are left alone.
     - ``ring_out_valid`` falls as soon as the pin falls. The node ignores ``ring_in_valid`` for three ``ring_clk`` cycles after release, so the first word taken is the one sampled on the seventh ``ring_clk`` edge after the pin rises.

When both resets are held together in the ring domain at one ``ring_clk`` edge, the staging set also returns to its defaults. The delay from each pin to the ports that it closes was measured on run 8's final database at SS by ``scripts/check_reset_ports.tcl``: 438.8 to 448.3 ps from ``rst_n`` and 510.2 ps from ``ring_rst_n``, within the 1.0 ns that the specification allows.

These ports fall without regard to the neighbour's clock, so a neighbour that keeps running can sample them inside its setup window. Treat a reset of the block as the end of traffic on its ports. Reset the neighbour at the same time, or make sure that it is idle.

Test
----

Scan shift holds ``test_mode`` and ``scan_en`` at 1 and both resets released, and runs both clocks at 100 MHz. ``test_mode`` forces the clock gates open and bypasses the reset synchronizers. In the functional mode both pins are 0, and the timing models, written in that mode, have no arcs on them, so time them as static pins.

Run 8's final netlist has nine chains, which hold all 19,270 scan flops:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0
     - ``clk``
     - 2,360
     - Not inverted
   * - 1 to 7
     - ``clk``
     - 2,361
     - Inverted
   * - 8
     - ``ring_clk``
     - 383
     - Inverted

The scan flops have an inverting output, so a chain inverts the shifted data when it holds an odd number of them. A full load of the longest chain takes 2,361 shifts, 23.6 us at 100 MHz. The project's scan shift simulation flushed every chain of run 8's final netlist without an error. The reset synchronizers and the first stage of every synchronizer are not on any chain.

In shift, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so it leaves the gated registers, the first flops of chains 0 to 7 among them, untimed in that mode. Sign-off times them. The comparison above shows those paths as ``none`` in the shift rows.

Integration notes
=================

``pdaf_wsched`` is delivered as one hard macro for ASAP7, placed once in the camera processor between the image front end and the subject-detection engine. This page gives what you need to place it, connect its supplies and signals, time it at the chip level and test it. Port functions and formats are in the interface page, and the reset and clock behaviour behind them in the specification.

Every figure below names the run that produced it. Most come from run 8 (see the run 8 record). Run 9 replaced run 8's clock tree, and the clock arrivals of its final database and the comparison of its timing models with the block are given as run 9's. All of them will be refreshed from the closing run. Run 8 is not signed off. Sign-off's verdict was FAIL, with DRC, hold at FF, clock and slew items open, and ``signoff/pending`` lists them.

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

The model's figures come from one OpenROAD session per corner. The mean is sign-off's reference for the port budgets, and sign-off found the port registers of ``clk`` up to 89.4 ps from it at SS (3 of 322 over its 58.8 ps limit).

Run 9 replaced the clock tree. Its final database gives these arrivals, from the project's clock check (the midpoint of early and late arrival with the constraints' derates, over the 18,892 core registers and the 391 ring registers) and from sign-off's mean:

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

``make compare-model`` also measures the clock arrival at the port registers alone, that is the registers that an input port reaches and those that drive an output port (322 on ``clk`` and 36 on ``ring_clk``). Its figures are late and early arrivals with the constraints' 5% derates and with the driving cell at the clock pin, so they are a third measure beside the two above. Run 9 gave:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port registers (ps), run 9
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
   * - Late arrival, earliest register
     - 341.0
     - 255.9
     - 207.9
     - 331.0
     - 249.4
     - 204.4
   * - Late arrival, mean
     - 362.3
     - 272.3
     - 221.4
     - 343.4
     - 259.6
     - 213.4
   * - Late arrival, latest register
     - 383.7
     - 288.3
     - 233.9
     - 353.2
     - 268.5
     - 221.6
   * - Early arrival, earliest register
     - 290.8
     - 219.7
     - 179.6
     - 290.8
     - 219.8
     - 180.3
   * - Early arrival, mean
     - 309.3
     - 233.8
     - 191.2
     - 301.8
     - 228.6
     - 188.1
   * - Early arrival, latest register
     - 329.6
     - 248.7
     - 202.4
     - 311.0
     - 237.0
     - 195.9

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

Timing model against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-model`` times each port path twice, once in the block on its final database with the extracted SPEF and once through the timing model in OpenSTA, both with the same constraints and propagated clocks. On run 9 it ran to its end for the functional mode at SS, TT and FF and for scan shift at SS. To take the block's reference at the mean register arrival out of the comparison, every figure is a time from the clock edge at the clock pin: for an input the latest arrival that meets setup and the earliest that meets hold, for an output its latest and earliest change. Each row gives the worst port of its group. A positive difference means that the model allows a later input or gives a later output than the block. All figures are in ps and come from run 9, first at SS in both modes:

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
     - 1,212.5
     - 1,240.6
     - 10,036.5
     - 10,064.6
     - +28.1 / +28.1
   * -
     - hold
     - 263.4
     - 236.7
     - 263.4
     - 236.7
     - -26.7 / -26.7
   * - ``dsc_*`` inputs
     - setup
     - 923.7
     - 963.5
     - 9,747.7
     - 9,787.5
     - +39.8 / +39.8
   * -
     - hold
     - 270.7
     - 244.9
     - 270.7
     - 244.9
     - -25.8 / -25.8
   * - ``res_ready``
     - setup
     - 1,179.3
     - 1,207.8
     - 10,003.3
     - 10,031.8
     - +28.5 / +28.5
   * -
     - hold
     - 251.2
     - 225.7
     - 251.2
     - 225.7
     - -25.5 / -25.5
   * - ``ring_in_*``
     - setup
     - 4,890.3
     - 4,924.3
     - 9,890.3
     - 9,924.3
     - +34.0 / +34.0
   * -
     - hold
     - 184.6
     - 159.8
     - 184.6
     - 159.8
     - -24.8 / -24.8
   * - ``scan_in[0]`` to ``[7]``
     - setup
     - 1,260.1
     - 1,286.2
     - none
     - 10,110.2
     - +26.1 / -
   * -
     - hold
     - 267.2
     - 246.5
     - none
     - 246.5
     - -20.7 / -
   * - ``scan_in[8]``
     - setup
     - 5,026.0
     - 5,053.8
     - 10,026.0
     - 10,053.8
     - +27.8 / +27.8
   * -
     - hold
     - 163.2
     - 139.6
     - 163.2
     - 139.6
     - -23.6 / -23.6
   * - ``ph_ready``
     - latest
     - 791.6
     - 784.6
     - 531.9
     - 784.6
     - -7.0 / +252.7
   * -
     - earliest
     - 454.0
     - 698.4
     - 454.0
     - 698.4
     - +244.4 / +244.4
   * - ``dsc_ready``
     - latest
     - 786.6
     - 779.6
     - 632.0
     - 779.6
     - -7.0 / +147.6
   * -
     - earliest
     - 530.7
     - 685.6
     - 530.7
     - 685.6
     - +154.9 / +154.9
   * - ``res_valid``, ``res_data``
     - latest
     - 790.0
     - 782.5
     - 568.7
     - 782.5
     - -7.5 / +213.8
   * -
     - earliest
     - 423.7
     - 441.3
     - 423.7
     - 441.3
     - +17.6 / +17.6
   * - ``ring_out_*``
     - latest
     - 645.7
     - 636.7
     - 504.2
     - 636.7
     - -9.0 / +132.5
   * -
     - earliest
     - 405.8
     - 413.9
     - 405.8
     - 413.9
     - +8.1 / +8.1
   * - ``scan_out[0]`` to ``[7]``
     - latest
     - 823.6
     - 816.5
     - 638.4
     - 816.5
     - -7.1 / +178.1
   * -
     - earliest
     - 490.6
     - 509.3
     - 490.6
     - 509.3
     - +18.7 / +18.7
   * - ``scan_out[8]``
     - latest
     - 856.5
     - 850.2
     - 856.5
     - 850.2
     - -6.3 / -6.3
   * -
     - earliest
     - 748.9
     - 762.5
     - 748.9
     - 762.5
     - +13.6 / +13.6

The functional mode at TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 22 10 11 11 11 11 11 11

   * - Ports
     - Check
     - Block, TT
     - Model, TT
     - Model less block, TT
     - Block, FF
     - Model, FF
     - Model less block, FF
   * - ``ph_*`` inputs
     - setup
     - 1,209.8
     - 1,230.5
     - +20.7
     - 1,204.5
     - 1,220.5
     - +16.0
   * -
     - hold
     - 213.3
     - 194.4
     - -18.9
     - 185.8
     - 171.6
     - -14.2
   * - ``dsc_*`` inputs
     - setup
     - 1,011.0
     - 1,039.5
     - +28.5
     - 1,051.4
     - 1,074.2
     - +22.8
   * -
     - hold
     - 217.3
     - 198.8
     - -18.5
     - 185.1
     - 171.0
     - -14.1
   * - ``res_ready``
     - setup
     - 1,180.6
     - 1,201.7
     - +21.1
     - 1,178.3
     - 1,195.3
     - +17.0
   * -
     - hold
     - 201.2
     - 183.1
     - -18.1
     - 172.2
     - 158.4
     - -13.8
   * - ``ring_in_*``
     - setup
     - 4,921.0
     - 4,947.7
     - +26.7
     - 4,929.2
     - 4,951.3
     - +22.1
   * -
     - hold
     - 141.0
     - 124.9
     - -16.1
     - 120.9
     - 108.5
     - -12.4
   * - ``scan_in[0]`` to ``[7]``
     - setup
     - 1,236.4
     - 1,255.0
     - +18.6
     - 1,218.1
     - 1,232.5
     - +14.4
   * -
     - hold
     - 208.8
     - 193.7
     - -15.1
     - 179.6
     - 166.8
     - -12.8
   * - ``scan_in[8]``
     - setup
     - 5,014.8
     - 5,037.4
     - +22.6
     - 5,007.2
     - 5,026.3
     - +19.1
   * -
     - hold
     - 128.0
     - 111.9
     - -16.1
     - 108.5
     - 95.7
     - -12.8
   * - ``ph_ready``
     - latest
     - 571.1
     - 566.8
     - -4.3
     - 444.9
     - 442.2
     - -2.7
   * -
     - earliest
     - 336.4
     - 507.7
     - +171.3
     - 269.5
     - 397.6
     - +128.1
   * - ``dsc_ready``
     - latest
     - 565.0
     - 560.7
     - -4.3
     - 438.9
     - 436.1
     - -2.8
   * -
     - earliest
     - 394.5
     - 497.0
     - +102.5
     - 314.0
     - 387.6
     - +73.6
   * - ``res_valid``, ``res_data``
     - latest
     - 568.5
     - 563.6
     - -4.9
     - 442.0
     - 438.7
     - -3.3
   * -
     - earliest
     - 312.8
     - 324.9
     - +12.1
     - 250.0
     - 258.3
     - +8.3
   * - ``ring_out_*``
     - latest
     - 475.4
     - 470.8
     - -4.6
     - 381.5
     - 378.3
     - -3.2
   * -
     - earliest
     - 302.0
     - 310.3
     - +8.3
     - 242.9
     - 250.5
     - +7.6
   * - ``scan_out[0]`` to ``[7]``
     - latest
     - 602.6
     - 598.1
     - -4.5
     - 475.7
     - 472.8
     - -2.9
   * -
     - earliest
     - 359.9
     - 372.4
     - +12.5
     - 285.1
     - 294.1
     - +9.0
   * - ``scan_out[8]``
     - latest
     - 624.9
     - 623.4
     - -1.5
     - 494.1
     - 494.4
     - +0.3
   * -
     - earliest
     - 544.4
     - 556.0
     - +11.6
     - 429.7
     - 439.4
     - +9.7

At the inputs the model is optimistic at every corner. At SS it lets inputs arrive 26.1 to 39.8 ps later and change 20.7 to 26.7 ps earlier than the block allows, at TT 18.6 to 28.5 ps later and 15.1 to 18.9 ps earlier, and at FF 14.4 to 22.8 ps later and 12.4 to 14.2 ps earlier. ``write_timing_model`` sets the constraints' derates aside while it writes the model, so its setup and hold arcs carry none of the block's 5% on-chip variation, and 5% of the insertion delay and data paths involved is about the size of these differences.

At the outputs the model's latest change comes 6.3 to 9.0 ps before the block's at SS per group, up to 4.9 ps before at TT and within 3.3 ps at FF. The model is written without the driving cell, that is with an edge of no slew at ``clk``. In the block the constraints' ``BUFx2_ASAP7_75t_R`` gives the pin a 23 ps edge at SS, which slows the first trunk buffer (``clk_trunk_root`` takes 22.5 ps instead of 15.8 ps on the late path to ``ph_ready``). The model's chip session adds the driving cell's own delay at the macro's clock pin, but not this.

``write_timing_model`` gives each clocked output a single arc per edge, taken from the latest arrival over all of the output's startpoints. The chip timer uses that arc for the early check as well and derates it by 0.95. At 89 of the 93 outputs the earliest and the latest change come from the same register, and there the model's earliest change is 7.5 to 22.3 ps later than the block's at SS, port by port, and 7.6 to 12.5 ps later per group at TT and FF.

Four outputs have two startpoints: ``ph_ready``, ``dsc_ready`` and ``res_valid`` are each their own register ANDed with the inverted core reset (``ph_ready = ph_ready_raw & ~rst``), and ``ring_out_valid`` likewise with the ring reset. Their earliest change comes from their own register, but their latest comes from the reset register of the synchronizer, whose output is buffered out to every gated port. These are run 9's two paths to ``ph_ready`` at SS in the functional mode, from the block:

.. code-block:: text

    Startpoint: u_writer/ph_ready_raw$_SDFF_PP0_       Path Type: min
    Fanout    Cap   Slew  Delay   Time   Description
                    34.2    0.9  319.2 ^ u_writer/ph_ready_raw$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.3   30.1   61.2  380.4 v u_writer/ph_ready_raw$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    0.9   11.9   18.0  423.9 ^ _11_/Y (AND2x2_ASAP7_75t_SL)
                    35.2    0.4  454.0 ^ ph_ready (out)

    Startpoint: u_core_reset/rst_register$_DFF_PN1_    Path Type: max
    Fanout    Cap   Slew  Delay   Time   Description
                    51.6    3.7  359.8 ^ u_core_reset/rst_register$_DFF_PN1_/CLK (DFFASRHQNx1_ASAP7_75t_L)
         1    0.6   25.6   70.1  429.9 v u_core_reset/rst_register$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_L)
        10   21.5  137.4   82.7  567.2 ^ rebuffer16761/Y (BUFx2_ASAP7_75t_L)
         3   20.6   99.9   62.2  631.3 v _09_/Y (INVx3_ASAP7_75t_L)
         1   20.7   74.1   61.1  700.3 v place12810/Y (BUFx3_ASAP7_75t_L)
         1    1.1   15.8   35.4  756.7 v _11_/Y (AND2x2_ASAP7_75t_SL)
                    27.7    0.5  791.6 v ph_ready (out)

The model's ``ph_ready`` arc is the second path. At the port's load it gives 726.4 ps rising and 738.6 ps falling, and the block, timed as the model is written (without derates and without the clock pin's driving cell), reaches ``ph_ready`` through the reset register at 726.2 and 738.4 ps. The earliest arrival through ``ph_ready_raw``, 465.1 ps on the same terms, is in no arc. The model's earliest change of 698.4 ps is the rising arc derated by 0.95, plus 8.2 ps for the driving cell at its clock pin. A model written again from run 9's database in the same way has the same ``ph_ready`` and ``dsc_ready`` arcs, so the view is what the tool writes from these constraints. The difference comes from the startpoint that the arc was built from, not from the derates, the case analysis or the missing driving cell. The block's figures are the right ones. At SS in the functional mode, port by port:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 12 15 15 16

   * - Port
     - Earliest, block
     - Earliest, model
     - Model less block
     - Latest, block, own register
     - Latest, block, reset register
     - Latest, model
   * - ``ph_ready``
     - 454.0
     - 698.4
     - +244.4
     - 531.9
     - 791.6
     - 784.6
   * - ``dsc_ready``
     - 530.7
     - 685.6
     - +154.9
     - 624.1
     - 786.6
     - 779.6
   * - ``res_valid``
     - 482.3
     - 693.7
     - +211.4
     - 562.4
     - 790.0
     - 782.5
   * - ``ring_out_valid`` (on ``ring_clk``)
     - 437.2
     - 570.8
     - +133.6
     - 498.5
     - 645.7
     - 636.7

``res_valid`` and ``ring_out_valid`` do not show in the group rows above, because ``res_data[29]`` and ``ring_out_data[11]`` change earlier still. At TT and FF the same two startpoints set the earliest and latest change of all four ports, and the earliest changes are:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 12 12 12

   * - Port
     - Block, TT
     - Model, TT
     - Model less block, TT
     - Block, FF
     - Model, FF
     - Model less block, FF
   * - ``ph_ready``
     - 336.4
     - 507.7
     - +171.3
     - 269.5
     - 397.6
     - +128.1
   * - ``dsc_ready``
     - 394.5
     - 497.0
     - +102.5
     - 314.0
     - 387.6
     - +73.6
   * - ``res_valid``
     - 353.9
     - 502.5
     - +148.6
     - 280.9
     - 391.8
     - +110.9
   * - ``ring_out_valid``
     - 324.7
     - 423.7
     - +99.0
     - 261.3
     - 338.0
     - +76.7

On run 8 the latest change at ``dsc_ready`` was 701.7 ps in both modes. Scan shift holds the reset at 0 by case analysis, so that path must have come from ``dsc_ready_raw`` itself, the arc followed the same register as the earliest change, and the difference at the earliest change was 33.2 ps. On run 9 the reset register's path reaches ``dsc_ready`` at 786.6 ps, after ``dsc_ready_raw``'s 624.1 ps, and the arc follows the reset path. Run 9's reset net passes ``rebuffer16761``, a ``BUFx2`` with ten loads and a 137 ps edge, and its late path takes 431.8 ps from the reset register's clock pin to ``ph_ready``.

The reset register's path cannot change these ports at a clock edge. Each gated register is cleared synchronously by the same reset, so at the edge that releases the reset it still holds 0, and the reset's assertion reaches the port through the register's asynchronous set, which the timer does not time. In traffic the latest change is the own register's (531.9 ps at ``ph_ready`` at SS), so the model's latest figure at these four ports is 138.2 to 252.7 ps pessimistic, which is on the safe side for setup.

The model has no arc for the early paths of these four ports. Time the hold of their receivers from the block's earliest figures above, or flat from the netlist and SPEF. Elsewhere, leave 45 ps of margin on the input budgets and 35 ps of hold margin on the outputs at the chip level, or time the block flat where the margin is thin. These margins cover run 9's largest differences outside the four ports, 39.8 ps at an input and 22.3 ps at an output, both at SS.

The model is written in the functional mode. In scan shift the block's input checks and earliest changes differ from the model by the same amounts as in the functional mode, so the hold side at ``ph_ready`` is 244.4 ps optimistic there too. Shift leaves ``scan_in[0]`` to ``[7]`` untimed in the block (see Test). The block's latest changes come 132.5 to 252.7 ps before the model's at ``ph_ready``, ``dsc_ready``, the result port, ``ring_out_*`` and the core scan outputs. At the four gated ports the model's arc is the reset path, which shift holds at 0. At the core scan outputs the latest change moves from ``scan_out[5]`` in the functional mode to ``scan_out[6]`` in shift, and the shift paths were not read. At 100 MHz the setup side has microseconds to spare. Time the shift mode from the netlist and SPEF, or leave the functional mode's hold margins on the receivers.

Some of this was not checked. The paths were read at SS only, and at TT and FF only the startpoints and arrivals of the four gated ports were listed. That the reset register's path never changes a port at a clock edge was read from the RTL, and ``scripts/check_reset_release.sh`` (in ``make checks``) simulates it: under random traffic through 48 resets of both domains it found no change at any of the 30 core and 35 ring release edges (seed 1), and it fails on RTL copies whose reset sets or keeps a gated register. It is not proven formally. Run 8's paths were not read, only its table. A false path from the reset registers to the four ports, set in the session that writes the model, was tried on run 9c's final database at SS and left the model's ``ph_ready``, ``dsc_ready`` and ``res_valid`` arcs exactly as before (716.4 ps rising at ``ph_ready`` at the smallest load), so ``write_timing_model`` does not follow it and the views are written without it. No model that carries the early paths has been written. The shift mode was compared at SS only, against the functional model.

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

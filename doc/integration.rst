Integration notes
=================

``pdaf_wsched`` is delivered as one hard macro for ASAP7, placed once in the camera processor between the image front end and the subject-detection engine. This page gives what you need to place it, connect its supplies and signals, time it at the chip level and test it. Port functions and formats are in the interface page, and the reset and clock behaviour behind them in the specification.

Every figure below names the run that produced it. Most come from run 12, the closing run of release 1.0, which is ``make NUM_CORES=12 signoff`` from a clean clone of commit ce6b6a9, with ``make views`` and ``make compare-model`` run on its final database beside the sign-off. Where run 12 gives no figure, the figure of run 8 or run 9 stays with its run's name, and the text says that it was not refreshed. Run 12 is signed off. Sign-off's verdict was ``SIGNOFF PASS pdaf_wsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and the project's own checks passed.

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

The read-back loads the abstract and both netlists into OpenROAD with the kit's LEFs, each timing model with each mode's constraints into OpenSTA, the slow SPEF with the netlist into OpenSTA, and the GDS into KLayout. It fails on a missing or empty view, on a nonzero exit or an error line of any tool, on a constraint that names a port the model lacks, and on SPEF files that differ. On run 12, ``make NUM_CORES=3 views`` built the views in 13 min 36 s and the read-back reported ``check_views: PASS``::

    read back: abstract 451.008 x 114.750 um, 277 pins, 13 obstruction shapes
    read back: pdaf_wsched.v, 124701 instances, 125352 nets, 275 ports
    read back: pdaf_wsched_power.v, 317035 instances, 125354 nets, 277 ports
    read back: pdaf_wsched_slow.spef on pdaf_wsched.v, 125361 nets
    read back: build/views/pdaf_wsched.gds, cell pdaf_wsched, 451.008 x 114.750 um from (0.000, 0.000), 246 cells, 45 layers
    read back: empty cells fakeram_256x64

The read-back was also shown to fail on a damaged view. With run 9's abstract cut to its first 20,000 bytes, the same step stopped on ``[ERROR ODB-0292]`` and ``make check-views`` exited with status 2. That test was not repeated on run 12.

Placement
---------

The macro is a strip four times as long as it is tall. Place it in R0, with its long edges east-west, the image front end to the north and the subject-detection engine to the south. The outline is 451.008 x 114.750 um, fixed at RTL freeze. The block keeps its own cells 1.08 um inside the outline, so the outline can abut its neighbours.

Signal pins are 0.024 um wide, reach 0.24 um into the outline and stand 1.152 um apart (run 8's abstract). They lie on M5 at the north and south edges and on M4 at the east and west edges. The positions below are the pins' lower coordinates along their edge, read back from run 12's abstract, and they are the same as run 8's:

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

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its pins are the straps of its own grid, all 1.6 um wide. The counts, layers and positions below were read back from run 12's abstract, and the extents along the straps from run 8's, which were not read again:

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

Sign-off's power check ran the bench's workload on run 12's final netlist at TT (26.2 us, ``clk`` at 1.176 ns and ``ring_clk`` at 5 ns) and gave 63.4 mW. Of this, 35.8 mW is in the eight SRAMs, 8.0 mW in the clock tree, 13.4 mW in the registers and 6.3 mW in the logic, and 1.34 mW of the total is leakage. The SRAM figure rests on the kit's abstract model and is an estimate.

The static drop was computed with each SRAM taken at 2 mW, with the supply held ideal at the block's M9 pins. Run 12 gave:

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Net
     - Worst drop
     - Share of 0.7 V
     - Left of the 2% per rail for the chip grid
   * - ``VDD``
     - 8.72 mV
     - 1.25%
     - 0.75% (5.3 mV)
   * - ``VSS``
     - 10.8 mV
     - 1.55%
     - 0.45% (3.2 mV)

Both worst points lie at ``u_bank[0]``. The drop of the chip's own grid up to the M9 pins adds to the block's, so the specification's 2% per rail is shared between the two levels. The last column is what your grid may drop at the block's pins if the 2% holds for the sum.

Clocks
------

``clk`` (1.176 ns, 850 MHz) enters at the south edge and ``ring_clk`` (5 ns, 200 MHz) at the west edge. They are asynchronous to each other. The block contains every synchronizer between them, and its constraints bound each crossing to 1.0 ns. The timing models have no arc between the two clocks, so you can declare them asynchronous in the chip constraints.

Each model carries the block's insertion delay as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and its setup, hold and clock-to-output arcs include it. Time the macro with propagated clocks. With an ideal clock OpenSTA takes the macro's registers as clocked at the edge itself and moves every arc of the model back by the insertion delay.

To balance your tree against the macro, use the clock arrival inside the block. These are run 12's figures, all from its final database with extracted parasitics. The first two rows are the insertion delays that run 12's timing models carry for a rising edge at the clock pin. The next three come from the project's clock check, which takes the midpoint of early and late arrival with the constraints' derates over the 18,892 core registers and the 391 ring registers. The last is sign-off's mean, which is the reference for the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure (ps), run 12
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
   * - Model's ``min_clock_tree_path``
     - 293.1
     - 221.2
     - 180.6
     - 362.6
     - 278.8
     - 230.9
   * - Model's ``max_clock_tree_path``
     - 350.5
     - 269.8
     - 227.7
     - 397.0
     - 306.9
     - 255.7
   * - Earliest register, clock check
     - 335.5
     - 251.1
     - 203.1
     - 409.2
     - 312.1
     - 256.6
   * - Mean over the registers, clock check
     - 363.9
     - 273.5
     - 222.4
     - 416.0
     - 317.6
     - 261.6
   * - Latest register, clock check
     - 383.8
     - 293.8
     - 246.3
     - 432.9
     - 332.8
     - 275.9
   * - Mean over the registers, sign-off
     - 337.3
     - 254.1
     - 207.2
     - 389.0
     - 297.5
     - 245.4

The model's figures come from one OpenROAD session per corner, without derates and without the driving cell at the clock pin. They lie 33.3 to 46.6 ps below the check's earliest and latest registers at SS, and the cause of this difference was not examined. The check gives a ``clk`` skew of 48.3, 42.7 and 43.2 ps at SS, TT and FF against its 58.8 ps limit, and a ``ring_clk`` skew of 23.7, 20.8 and 19.3 ps. The two measures differ, so for ``ring_clk`` sign-off's mean lies below the check's earliest register. Balance your tree against sign-off's mean, which the port budgets use. On run 12 sign-off found every port register of ``clk`` within 16.0 ps of the mean at SS, 15.8 ps at TT and 16.5 ps at FF, against its 58.8 ps limit, and every port register of ``ring_clk`` within 15.7 ps.

``make compare-model`` also measures the clock arrival at the port registers alone, that is the registers that an input port reaches and those that drive an output port (322 on ``clk`` and 36 on ``ring_clk``). Its figures are late and early arrivals with the constraints' 5% derates and with the driving cell at the clock pin, so they are a third measure beside the two above. Run 12 gave:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port registers (ps), run 12
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
   * - Late arrival, earliest register
     - 345.5
     - 260.1
     - 211.6
     - 410.5
     - 313.5
     - 258.1
   * - Late arrival, mean
     - 362.9
     - 272.0
     - 220.5
     - 421.9
     - 322.9
     - 266.5
   * - Late arrival, latest register
     - 380.4
     - 291.5
     - 241.3
     - 432.3
     - 332.2
     - 275.2
   * - Early arrival, earliest register
     - 297.1
     - 224.7
     - 183.6
     - 357.3
     - 274.0
     - 226.4
   * - Early arrival, mean
     - 310.0
     - 233.7
     - 190.7
     - 367.3
     - 282.1
     - 233.6
   * - Early arrival, latest register
     - 323.2
     - 248.2
     - 206.1
     - 377.0
     - 290.9
     - 241.8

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

``make compare-model`` times each port path twice, once in the block on its final database with the extracted SPEF and once through the timing model in OpenSTA, both with the same constraints and propagated clocks. On run 12 it ran to its end for the functional mode at SS, TT and FF and for scan shift at SS, and exited with status 0. To take the block's reference at the mean register arrival out of the comparison, every figure is a time from the clock edge at the clock pin: for an input the latest arrival that meets setup and the earliest that meets hold, for an output its latest and earliest change. Each row gives the worst port of its group. A positive difference means that the model allows a later input or gives a later output than the block. All figures are in ps and come from run 12, first at SS in both modes:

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
     - 1,209.4
     - 1,236.5
     - 10,033.4
     - 10,060.5
     - +27.1 / +27.1
   * -
     - hold
     - 265.2
     - 238.5
     - 265.2
     - 238.5
     - -26.7 / -26.7
   * - ``dsc_*`` inputs
     - setup
     - 936.0
     - 975.8
     - 9,760.0
     - 9,799.8
     - +39.8 / +39.8
   * -
     - hold
     - 268.0
     - 248.1
     - 268.0
     - 248.1
     - -19.9 / -19.9
   * - ``res_ready``
     - setup
     - 1,141.7
     - 1,171.6
     - 9,965.7
     - 9,995.6
     - +29.9 / +29.9
   * -
     - hold
     - 252.2
     - 226.9
     - 252.2
     - 226.9
     - -25.3 / -25.3
   * - ``ring_in_*``
     - setup
     - 4,964.6
     - 5,004.6
     - 9,964.6
     - 10,004.6
     - +40.0 / +40.0
   * -
     - hold
     - 263.1
     - 231.9
     - 263.1
     - 231.9
     - -31.2 / -31.2
   * - ``scan_in[0]`` to ``[7]``
     - setup
     - 1,264.4
     - 1,288.4
     - none
     - 10,112.4
     - +24.0 / -
   * -
     - hold
     - 268.8
     - 247.8
     - none
     - 247.8
     - -21.0 / -
   * - ``scan_in[8]``
     - setup
     - 5,079.1
     - 5,113.4
     - 10,079.1
     - 10,113.4
     - +34.3 / +34.3
   * -
     - hold
     - 234.8
     - 204.7
     - 234.8
     - 204.7
     - -30.1 / -30.1
   * - ``ph_ready``
     - latest
     - 798.6
     - 791.7
     - 528.1
     - 791.7
     - -6.9 / +263.6
   * -
     - earliest
     - 448.1
     - 703.7
     - 448.1
     - 703.7
     - +255.6 / +255.6
   * - ``dsc_ready``
     - latest
     - 795.9
     - 788.9
     - 647.5
     - 788.9
     - -7.0 / +141.4
   * -
     - earliest
     - 548.8
     - 694.7
     - 548.8
     - 694.7
     - +145.9 / +145.9
   * - ``res_valid``, ``res_data``
     - latest
     - 789.6
     - 782.1
     - 567.0
     - 782.1
     - -7.5 / +215.1
   * -
     - earliest
     - 422.7
     - 439.6
     - 422.7
     - 439.6
     - +16.9 / +16.9
   * - ``ring_out_*``
     - latest
     - 695.6
     - 685.8
     - 582.5
     - 685.8
     - -9.8 / +103.3
   * -
     - earliest
     - 470.6
     - 483.4
     - 470.6
     - 483.4
     - +12.8 / +12.8
   * - ``scan_out[0]`` to ``[7]``
     - latest
     - 824.5
     - 817.3
     - 649.7
     - 817.3
     - -7.2 / +167.6
   * -
     - earliest
     - 495.3
     - 512.6
     - 495.3
     - 512.6
     - +17.3 / +17.3
   * - ``scan_out[8]``
     - latest
     - 932.4
     - 925.2
     - 932.4
     - 925.2
     - -7.2 / -7.2
   * -
     - earliest
     - 811.7
     - 830.0
     - 811.7
     - 830.0
     - +18.3 / +18.3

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
     - 1,207.0
     - 1,226.4
     - +19.4
     - 1,201.4
     - 1,218.2
     - +16.8
   * -
     - hold
     - 213.1
     - 194.0
     - -19.1
     - 183.7
     - 169.4
     - -14.3
   * - ``dsc_*`` inputs
     - setup
     - 1,016.4
     - 1,044.8
     - +28.4
     - 1,053.8
     - 1,076.5
     - +22.7
   * -
     - hold
     - 213.6
     - 196.8
     - -16.8
     - 181.9
     - 168.6
     - -13.3
   * - ``res_ready``
     - setup
     - 1,153.6
     - 1,175.6
     - +22.0
     - 1,156.7
     - 1,174.5
     - +17.8
   * -
     - hold
     - 200.8
     - 182.9
     - -17.9
     - 171.5
     - 157.8
     - -13.7
   * - ``ring_in_*``
     - setup
     - 4,979.6
     - 5,008.4
     - +28.8
     - 4,978.5
     - 5,001.5
     - +23.0
   * -
     - hold
     - 203.0
     - 179.9
     - -23.1
     - 172.5
     - 153.8
     - -18.7
   * - ``scan_in[0]`` to ``[7]``
     - setup
     - 1,244.2
     - 1,261.8
     - +17.6
     - 1,223.8
     - 1,237.6
     - +13.8
   * -
     - hold
     - 211.5
     - 195.3
     - -16.2
     - 179.9
     - 167.4
     - -12.5
   * - ``scan_in[8]``
     - setup
     - 5,059.0
     - 5,084.1
     - +25.1
     - 5,044.6
     - 5,064.8
     - +20.2
   * -
     - hold
     - 182.4
     - 159.2
     - -23.2
     - 154.5
     - 135.1
     - -19.4
   * - ``ph_ready``
     - latest
     - 578.6
     - 574.3
     - -4.3
     - 453.4
     - 450.7
     - -2.7
   * -
     - earliest
     - 330.2
     - 512.3
     - +182.1
     - 263.4
     - 403.2
     - +139.8
   * - ``dsc_ready``
     - latest
     - 576.1
     - 571.7
     - -4.4
     - 450.9
     - 448.1
     - -2.8
   * -
     - earliest
     - 406.1
     - 505.2
     - +99.1
     - 323.4
     - 396.8
     - +73.4
   * - ``res_valid``, ``res_data``
     - latest
     - 568.7
     - 563.9
     - -4.8
     - 443.0
     - 439.7
     - -3.3
   * -
     - earliest
     - 311.2
     - 322.8
     - +11.6
     - 247.9
     - 256.0
     - +8.1
   * - ``ring_out_*``
     - latest
     - 519.7
     - 512.2
     - -7.5
     - 419.6
     - 413.4
     - -6.2
   * -
     - earliest
     - 354.8
     - 364.3
     - +9.5
     - 288.0
     - 295.2
     - +7.2
   * - ``scan_out[0]`` to ``[7]``
     - latest
     - 603.8
     - 599.4
     - -4.4
     - 477.6
     - 474.7
     - -2.9
   * -
     - earliest
     - 365.2
     - 377.2
     - +12.0
     - 290.3
     - 299.1
     - +8.8
   * - ``scan_out[8]``
     - latest
     - 687.4
     - 682.9
     - -4.5
     - 547.0
     - 544.1
     - -2.9
   * -
     - earliest
     - 596.9
     - 609.5
     - +12.6
     - 475.0
     - 484.4
     - +9.4

At the inputs the model is optimistic at every corner. On run 12 it lets inputs arrive 24.0 to 40.0 ps later and change 19.9 to 31.2 ps earlier than the block allows at SS, 17.6 to 28.8 ps later and 16.2 to 23.2 ps earlier at TT, and 13.8 to 23.0 ps later and 12.5 to 19.4 ps earlier at FF. ``write_timing_model`` sets the constraints' derates aside while it writes the model, so its setup and hold arcs carry none of the block's 5% on-chip variation, and 5% of the insertion delay and data paths involved is about the size of these differences.

At the outputs the model's latest change comes before the block's, per group by 6.9 to 9.8 ps at SS, 4.3 to 7.5 ps at TT and 2.7 to 6.2 ps at FF on run 12. The ``ring_out_*`` group shows the largest difference at every corner, and its paths were not read. The model is written without the driving cell, that is with an edge of no slew at ``clk``. In the block the constraints' ``BUFx2_ASAP7_75t_R`` gives the pin a 23 ps edge at SS, which slows the first trunk buffer (on run 9, ``clk_trunk_root`` took 22.5 ps instead of 15.8 ps on the late path to ``ph_ready``). The model's chip session adds the driving cell's own delay at the macro's clock pin, but not this.

``write_timing_model`` gives each clocked output a single arc per edge, taken from the latest arrival over all of the output's startpoints. The chip timer uses that arc for the early check as well and derates it by 0.95. At 89 of the 93 outputs the earliest and the latest change come from the same register (read on run 9). There the model's earliest change is later than the block's, per group by 12.8 to 18.3 ps at SS and by 7.2 to 12.6 ps at TT and FF on run 12. Run 12 was not compared port by port, and run 9's port-by-port range at SS, 7.5 to 22.3 ps, was not refreshed.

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

The model's ``ph_ready`` arc is the second path. On run 9, at the port's load it gave 726.4 ps rising and 738.6 ps falling, and the block, timed as the model is written (without derates and without the clock pin's driving cell), reached ``ph_ready`` through the reset register at 726.2 and 738.4 ps. The earliest arrival through ``ph_ready_raw``, 465.1 ps on the same terms, is in no arc. The model's earliest change of 698.4 ps was the rising arc derated by 0.95, plus 8.2 ps for the driving cell at its clock pin. A model written again from run 9's database in the same way had the same ``ph_ready`` and ``dsc_ready`` arcs, so the view is what the tool writes from these constraints. The difference comes from the startpoint that the arc was built from, not from the derates, the case analysis or the missing driving cell. The block's figures are the right ones. These paths and arcs were not read again on run 12.

Run 12 shows the same pattern. At all four ports the model's latest change in the functional mode lies 6.9 to 9.8 ps before the block's, as at the other outputs. In scan shift, which holds the reset at 0, the block's latest change falls by 113.1 to 270.5 ps and the model's stays where it was. The model's earliest change at ``ph_ready`` and ``dsc_ready`` is 73.4 to 255.6 ps later than the block's at the three corners. At SS, port by port, run 12 gave:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 12 15 15 16

   * - Port
     - Earliest, block
     - Earliest, model
     - Model less block
     - Latest, block, func
     - Latest, block, shift
     - Latest, model
   * - ``ph_ready``
     - 448.1
     - 703.7
     - +255.6
     - 798.6
     - 528.1
     - 791.7
   * - ``dsc_ready``
     - 548.8
     - 694.7
     - +145.9
     - 795.9
     - 647.5
     - 788.9
   * - ``res_valid``
     - not measured
     - not measured
     -
     - 789.6
     - 567.0
     - 782.1
   * - ``ring_out_valid`` (on ``ring_clk``)
     - not measured
     - not measured
     -
     - 695.6
     - 582.5
     - 685.8

``make compare-model`` reports the worst port of each group, and ``res_data[21]`` and ``ring_out_data[11]`` change earlier than ``res_valid`` and ``ring_out_valid``, so run 12 gives no earliest change at those two ports. The figures of run 9 stand for them and were not refreshed. At SS, ``res_valid`` changed at 482.3 ps in the block and 693.7 ps in the model (+211.4 ps), and ``ring_out_valid`` at 437.2 and 570.8 ps (+133.6 ps). On run 9 the own register's latest change at SS was 531.9, 624.1, 562.4 and 498.5 ps at ``ph_ready``, ``dsc_ready``, ``res_valid`` and ``ring_out_valid``, and the same two startpoints set the earliest and latest change of all four ports at TT and FF. The earliest changes at TT and FF are:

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
   * - ``ph_ready``, run 12
     - 330.2
     - 512.3
     - +182.1
     - 263.4
     - 403.2
     - +139.8
   * - ``dsc_ready``, run 12
     - 406.1
     - 505.2
     - +99.1
     - 323.4
     - 396.8
     - +73.4
   * - ``res_valid``, run 9
     - 353.9
     - 502.5
     - +148.6
     - 280.9
     - 391.8
     - +110.9
   * - ``ring_out_valid``, run 9
     - 324.7
     - 423.7
     - +99.0
     - 261.3
     - 338.0
     - +76.7

On run 8 the latest change at ``dsc_ready`` was 701.7 ps in both modes. Scan shift holds the reset at 0 by case analysis, so that path must have come from ``dsc_ready_raw`` itself, the arc followed the same register as the earliest change, and the difference at the earliest change was 33.2 ps. On run 9 the reset register's path reaches ``dsc_ready`` at 786.6 ps, after ``dsc_ready_raw``'s 624.1 ps, and the arc follows the reset path. Run 9's reset net passes ``rebuffer16761``, a ``BUFx2`` with ten loads and a 137 ps edge, and its late path takes 431.8 ps from the reset register's clock pin to ``ph_ready``.

The reset register's path cannot change these ports at a clock edge. Each gated register is cleared synchronously by the same reset, so at the edge that releases the reset it still holds 0, and the reset's assertion reaches the port through the register's asynchronous set, which the timer does not time. In traffic the latest change is the own register's, so the model's latest figure at these four ports is pessimistic, which is on the safe side for setup. On run 9 it was 138.2 to 252.7 ps pessimistic against the own register's path at SS. Run 12 did not time that path in the functional mode. In scan shift the model's latest change at these ports is 103.3 to 263.6 ps later than the block's.

The model has no arc for the early paths of these four ports. Time the hold of their receivers from the block's earliest figures above, or flat from the netlist and SPEF. Elsewhere, leave 45 ps of margin on the input budgets and 35 ps of hold margin on the outputs at the chip level, or time the block flat where the margin is thin. These margins cover the largest differences outside the four ports, all at SS. On run 12 they are 40.0 ps at an input (``ring_in_*`` setup) and 18.3 ps at an output per group. Run 9's largest at an output port by port was 22.3 ps, and run 12 was not compared port by port.

The model is written in the functional mode. In scan shift the block's input checks and earliest changes differ from the model by the same amounts as in the functional mode, so the hold side at ``ph_ready`` is 255.6 ps optimistic there too on run 12. Shift leaves ``scan_in[0]`` to ``[7]`` untimed in the block (see Test). On run 12 the block's latest changes come 103.3 to 263.6 ps before the model's at ``ph_ready``, ``dsc_ready``, the result port, ``ring_out_*`` and the core scan outputs. At the four gated ports the model's arc is the reset path, which shift holds at 0. At the core scan outputs the latest change moves from ``scan_out[5]`` in the functional mode to ``scan_out[6]`` in shift on runs 9 and 12, and the shift paths were not read. At 100 MHz the setup side has microseconds to spare. Time the shift mode from the netlist and SPEF, or leave the functional mode's hold margins on the receivers.

Some of this was not checked. The paths were read on run 9 only, at SS, and at TT and FF only the startpoints and arrivals of the four gated ports were listed. On run 12 only the group figures of ``make compare-model`` and its clock arrivals were read. That the reset register's path never changes a port at a clock edge was read from the RTL, and ``scripts/check_reset_release.sh`` (in ``make checks``) simulates it: under random traffic through 48 resets of both domains it found no change at any of the 30 core and 36 ring release edges (seed 1, in run 12's checks). These counts include the power-up release of each domain, and the check fails unless each reset pulse gives exactly one release in every domain that it resets. It fails on RTL copies whose reset sets or keeps a gated register, and on one whose ring synchronizer also takes ``rst_n``. It is not proven formally. Run 8's paths were not read, only its table. A false path from the reset registers to the four ports, set in the session that writes the model, was tried on run 9c's final database at SS and left the model's ``ph_ready``, ``dsc_ready`` and ``res_valid`` arcs exactly as before (716.4 ps rising at ``ph_ready`` at the smallest load), so ``write_timing_model`` does not follow it and the views are written without it. No model that carries the early paths has been written. The shift mode was compared at SS only, against the functional model.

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

When both resets are held together in the ring domain at one ``ring_clk`` edge, the staging set also returns to its defaults. The delay from each pin to the ports that it closes was measured on run 12's final database at SS by ``scripts/check_reset_ports.tcl``. It is 520.3 to 529.3 ps from ``rst_n`` and 468.5 ps from ``ring_rst_n``, within the 1.0 ns that the specification allows.

These ports fall without regard to the neighbour's clock, so a neighbour that keeps running can sample them inside its setup window. Treat a reset of the block as the end of traffic on its ports. Reset the neighbour at the same time, or make sure that it is idle.

Test
----

Scan shift holds ``test_mode`` and ``scan_en`` at 1 and both resets released, and runs both clocks at 100 MHz. ``test_mode`` forces the clock gates open and bypasses the reset synchronizers. In the functional mode both pins are 0, and the timing models, written in that mode, have no arcs on them, so time them as static pins.

Run 12 has nine chains, which hold all 19,270 scan flops. The project's floorplan check counted them on run 12's placed database:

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

The scan flops have an inverting output, so a chain inverts the shifted data when it holds an odd number of them. A full load of the longest chain takes 2,361 shifts, 23.6 us at 100 MHz. The project's scan shift simulation flushed all nine chains of run 12's final netlist without an error, in 358 s. The reset synchronizers and the first stage of every synchronizer are not on any chain.

In shift, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so it leaves the gated registers, the first flops of chains 0 to 7 among them, untimed in that mode. Sign-off times them. The comparison above shows those paths as ``none`` in the shift rows.

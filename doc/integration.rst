Integration notes
=================

``pdaf_wsched`` is delivered as one hard macro for ASAP7, placed once in the camera processor between the image front end and the subject-detection engine. This page gives what you need to place it, connect its supplies and signals, time it at the chip level and test it. Port functions and formats are in the interface page, and the reset and clock behaviour behind them in the specification.

Every figure below names the run that produced it. All figures of the design come from run 15b, and the few tests that show a check of the views failing, which were made on run 12's views, say so where they appear. Run 15 is ``make NUM_CORES=12 signoff``, started through ``scripts/release_run.sh``, from a clean clone of commit 6f697c0. Its RTL has the ring node and alignment buffer mends of commits f5404f5 and 6f697c0. Run 15b is the ECO stage and the final stage of run 15 done again at commit 26a950c, on run 15's routed database, with the ECO stage that buffers a slow net of the clock tree (commits f5f9f30 and 26a950c). Run 16, the whole rebuild of release 1.1 from a clean clone of commit c0c7289, repeated run 15b's layout, and every sign-off and project check figure came out the same. Run 15b is signed off. ``signoff run --release`` at commit e91f63c, with the figures that the run before it recorded into ``runs/signoff.csv`` and with the record's pending row removed, gave ``SIGNOFF PASS pdaf_wsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The clock slew at TT passed at 57.8 ps against sign-off's 60 ps limit, and the project's own checks passed, with the starting utilization (49.72% against 47%) listed as open.

Release 1.0 shipped one timing model per corner and the block's constraints. ``make views`` now writes an early and a late timing model and a hand-off SDC file for each mode and corner. In run 15's clone it wrote them from run 15b's final database, and the timing figures below come from these views.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/views`` and then reads each one back. The views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``pdaf_wsched.gds``
     - Layout. The cell ``fakeram_256x64`` is empty, because the kit's SRAM has a LEF and a Liberty view but no layout. Your stream-out must merge the layout of the SRAM that replaces it.
   * - ``pdaf_wsched.lef``
     - Abstract with the outline, signal pins on M4 and M5, supply pins on M8 and M9, and an obstruction over the whole outline on M1 to M7 and on the implant layers.
   * - ``pdaf_wsched.v``
     - Final netlist without supplies, fill, decap and tap cells, for timing and simulation.
   * - ``pdaf_wsched_power.v``
     - Final netlist with every cell and its ``VDD`` and ``VSS`` connections, for LVS.
   * - ``pdaf_wsched_<mode>_<corner>_early.lib``, ``pdaf_wsched_<mode>_<corner>_late.lib``
     - Timing models, twelve files. Each mode (``func``, ``shift``) and corner (``slow``, ``typical``, ``fast``) has an early and a late library. ``VDD`` and ``VSS`` are pg_pins.
   * - ``pdaf_wsched_<corner>.spef``
     - Parasitics of the final layout, one file per corner.
   * - ``pdaf_wsched_<mode>_<corner>.sdc``
     - Hand-off constraints, six files, with the port delays given as numbers (see Port timing).

The corners are those of the kit's libraries: ``slow`` is SS (0.63 V, 100 C), ``typical`` is TT (0.70 V) and ``fast`` is FF (0.77 V). The platform's extraction rules have one model and no corners. The three SPEF files therefore hold one and the same extraction, and only the cells' Liberty changes between corners.

To time the macro in your chip, read the kit's Liberty files of the corner and then the model pair of the mode and corner. Read the late library as the corner's maximum library and the early one as its minimum library (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``). Two libraries are needed because a Liberty arc holds one value, which a timer uses for its early and its late analysis alike. Use the functional pair in the functional mode and the shift pair in scan shift.

To time the block itself, for example against your budgets, read the corner's Liberty files and ``pdaf_wsched.v``, then the hand-off SDC file of the mode and corner, and then the corner's SPEF. The SPEF must come after the constraints, because OpenSTA keeps the reduced nets that it made before a ``set_load``.

The read-back (``make check-views``) loads the abstract and both netlists into OpenROAD with the kit's LEFs, each model pair with its corner's hand-off file of the same mode into OpenSTA, the slow SPEF with the netlist into OpenSTA, and the GDS into KLayout. It fails on a missing or empty view, on a nonzero exit or an error line of any tool, on a constraint that names a port that the model lacks, and on SPEF files that differ. On run 15b's views, ``make views`` ran it at three threads, and it reported ``check_views: PASS`` about 1 min after it started (judged by the times of its log files). The GDS read back as 451.008 x 114.750 um with 248 cells on 45 layers, with ``fakeram_256x64`` as its only empty cell, and the other views as follows::

    read back: abstract 451.008 x 114.750 um, 277 pins, 13 obstruction shapes
    read back: pdaf_wsched.v, 133948 instances, 134599 nets, 275 ports
    read back: pdaf_wsched_power.v, 328636 instances, 134601 nets, 277 ports
    model: func SS, 275 ports, 284 pins in each of its two libraries
    model: shift SS, 275 ports, 284 pins in each of its two libraries
    read back: pdaf_wsched_slow.spef on pdaf_wsched.v, 134608 nets

The read-back was shown to fail on a damaged view with run 12's views, and the test was not repeated on run 15b's. With the abstract cut to its first 20,000 bytes, OpenROAD stopped on ``[ERROR ODB-0292]`` and the read-back ended with ``check_views: FAIL`` and exit status 1.

Placement
---------

The macro is a strip four times as long as it is tall. Place it in R0, with its long edges east-west, the image front end to the north and the subject-detection engine to the south. The outline is 451.008 x 114.750 um, fixed at RTL freeze. The block keeps its own cells 1.08 um inside the outline, so the outline can abut its neighbours.

Signal pins are 0.024 um wide, reach 0.24 um into the outline and stand 1.152 um apart. They lie on M5 at the north and south edges and on M4 at the east and west edges. The positions below are the pins' lower coordinates along their edge. All of these figures were read from run 15b's abstract:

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

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its pins are the straps of its own grid, all 1.6 um wide. The counts, layers, positions and extents below were read from run 15b's abstract:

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

Sign-off's power check ran the bench's workload on run 15b's final netlist at TT (26.1 us, ``clk`` at 1.176 ns and ``ring_clk`` at 5 ns) and gave 64.3 mW. Of this, 35.7 mW is in the eight SRAMs, 8.5 mW in the clock tree, 13.6 mW in the registers and 6.4 mW in the logic, and 1.36 mW of the total is leakage. The SRAM figure rests on the kit's abstract model and is an estimate.

Sign-off's ``ir`` check computed the static drop with each SRAM taken at 2 mW and the supply held ideal at the block's 28 M9 pins of each net. Run 14 was the first run whose grid joins the M1 and M2 rails of a row by single cuts every 0.54 um (see Floorplan and clocking, Power grid). Run 15b gave:

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Net
     - Worst drop
     - Share of 0.7 V
     - Left of the 2% per rail for the chip grid
   * - ``VDD``
     - 8.75 mV
     - 1.25%
     - 0.75% (5.2 mV)
   * - ``VSS``
     - 10.9 mV
     - 1.55%
     - 0.45% (3.1 mV)

Both worst points lie at ``u_bank[0]``. The drop of the chip's own grid up to the M9 pins adds to the block's, so the specification's 2% per rail is shared between the two levels. The last column is what your grid may drop at the block's pins if the 2% holds for the sum.

Clocks
------

``clk`` (1.176 ns, 850 MHz) enters at the south edge and ``ring_clk`` (5 ns, 200 MHz) at the west edge. They are asynchronous to each other. The block contains every synchronizer between them, and its constraints bound each crossing to 1.0 ns. The timing models have no arc between the two clocks, so you can declare them asynchronous in the chip constraints.

Each model carries the block's clock tree as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and its setup, hold and clock-to-output arcs include the insertion delay. Time the macro with propagated clocks. With an ideal clock OpenSTA takes the macro's registers as clocked at the edge itself and moves the model's arcs back by the insertion delay.

To balance your tree against the macro, use the clock arrival inside the block. The table gives run 15b's figures for a rising edge, all from its final database with extracted parasitics. The first two rows are the block's register range as ``make compare-model`` measures it, that is the earliest early and the latest late arrival over the register clock pins, with the constraints' 5% derates and the driving cell at the clock pin. The next two are the same range through the model in OpenSTA, the clock pin's arrival plus the model's arcs. The next three come from the project's clock check, which takes the late arrival alone over the 20,920 core registers and the 394 ring registers. The last is sign-off's mean, which is the reference for the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Clock arrival (ps), run 15b
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
   * - Earliest register, block
     - 296.0
     - 224.1
     - 183.5
     - 384.5
     - 299.2
     - 249.5
   * - Latest register, block
     - 389.2
     - 292.3
     - 241.9
     - 492.6
     - 384.2
     - 321.3
   * - Earliest register, model
     - 298.1
     - 225.6
     - 184.5
     - 386.6
     - 300.6
     - 250.5
   * - Latest register, model
     - 386.8
     - 290.5
     - 240.6
     - 490.2
     - 382.5
     - 319.9
   * - Earliest register, clock check
     - 345.8
     - 260.6
     - 212.0
     - 442.4
     - 343.2
     - 285.1
   * - Mean over the registers, clock check
     - 369.5
     - 277.8
     - 225.9
     - 454.4
     - 353.5
     - 295.8
   * - Latest register, clock check
     - 389.2
     - 292.3
     - 241.9
     - 492.6
     - 384.2
     - 321.3
   * - Mean over the registers, sign-off
     - 342.2
     - 257.9
     - 210.3
     - 424.5
     - 330.6
     - 277.0

The model's range lies inside the block's for both clocks at all three corners, and in the shift mode as well. On run 15b the check gives a ``clk`` skew of 43.4, 31.7 and 29.9 ps at SS, TT and FF against its 58.8 ps limit, and a ``ring_clk`` skew of 50.3, 41.1 and 36.1 ps. Because the check counts late arrivals only, sign-off's mean for either clock lies below the check's earliest register. Balance your tree against sign-off's mean, which the port budgets use. On run 15b sign-off found each of the 321 port registers of ``clk`` within 15.5 ps of the mean at SS, 12.3 ps at TT and 10.8 ps at FF, against its 58.8 ps limit, and each of the 50 port registers of ``ring_clk`` within 9.9 ps at every corner.

Port timing
-----------

The block's constraints give each interface a budget that counts from the clock arrival at one register near the mean arrival of its clock. The block's insertion delay is therefore already inside the budget. Every input is driven by ``BUFx2_ASAP7_75t_R`` in the constraints, and every output is loaded with 5 fF (``res_valid`` and ``res_data`` with 10 fF).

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

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The views hold one SDC file for each mode and corner, named like the timing models (for example ``pdaf_wsched_func_slow.sdc``). Each is written by ``scripts/write_handoff_sdc.tcl`` from the mode's constraints and the final database, as its first lines say. It holds the constraints that sign-off applies in that mode: the clocks, uncertainty, clock slew limit, derates, case analysis, driving cells, loads, exceptions and the ``grant_loop`` path group. It ends by propagating the clocks and selecting on-chip variation. You need neither the sign-off tool's ``sdc.tcl`` nor a mode variable to read it.

Inside the block, each port budget counts from the clock arrival at one register near the mean arrival of its clock. In the hand-off files each port delay is instead a plain number from the clock edge at the port. An input delay is the budget plus the late clock arrival at that register for ``-max`` and the early one for ``-min``, and an output delay is the budget minus it. The ``-min`` budgets are 0, which makes the ``-min`` output delays negative. A comment above the port delays names the register and gives both arrivals. On run 15b, at SS in the functional mode, the register is ``u_corr[2]/stage3_partial[6]$_DFF_P_`` (369.8 ps late, 314.6 ps early), and the phase stream's 470 ps budget becomes ``set_input_delay -clock clk -max 839.8027``. The arrivals change by corner. Use the file of the corner that you time, and note that the numbers hold only for this layout's clock tree.

``make views`` compares every file with the block's own constraints (``make check-handoff-sdc``). For each mode and corner it times ``pdaf_wsched.v`` with the hand-off file in OpenSTA, and the final database with the block's constraints as sign-off reads them, both with the views' SPEF and with recovery, removal and gated clock checks turned on as in sign-off. It compares the setup and hold slack of every endpoint and every port and the worst slack of every path group. It fails on a difference over 0.01 ps, on a slack that only one side has, and on a session that stops or reports an error. On run 15b it passed in both modes at SS, TT and FF, with the two sides within 0.0010 ps of each other, and it took about 27 min with one thread for each of its two timing sessions. The check was shown to fail with run 12's views, and the test was not repeated on run 15b's. With the phase stream's ``-max`` input delay raised by 1 ps in a copy of the SS functional file, it failed on 199 slacks.

When you read a hand-off file with the timing models instead of the netlist, the SRAM derates, the reset bound and the ``grant_loop`` group name objects inside the block that the models lack. OpenSTA warns on the first two and stops the read at the empty ``group_path``, before the lines that propagate the clocks and select on-chip variation. Leave that group out when you read a file with the models, as the read-back of the views does.

Timing model against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/write_views.tcl`` writes each model pair from the final database and its extracted SPEF, with the mode's constraints in full, driving cells and derates included. ``scripts/timing_model.tcl`` keeps the pins, buses, load axes and output slews of the model that ``write_timing_model`` writes, and computes all values again from the block's timing graph:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Arc
     - Value
   * - Setup and hold
     - The block's latest arrival at the input that meets setup and its earliest arrival that meets hold, for a rising and a falling input. Both are taken at the loads of the port net and counted from the clock edge at the loads of the clock port's net.
   * - Clock to output
     - The block's latest change (late library) and earliest change (early library) at the constraints' load, divided by the constraints' cell derates of 1.05 and 0.95. Over the load the table keeps the slope of the arc that the tool wrote, which is set by the output's driver.
   * - Clock tree path
     - The earliest early and the latest late clock arrival over the register clock pins of each clock.
   * - Input capacitance
     - The port net's early and late load, as ``rise_capacitance_range`` and ``fall_capacitance_range``.

Your timer drives each model pin as a lumped capacitance, while the block drives the extracted port net, whose resistance delays its far end. Each arc is therefore moved to the safe side by a quarter of the delays of the boundary nets that it depends on, that is the clock port's net and, for an input, its port net. On run 15b at SS this guard is 2.3 ps at both clock pins (net delays of 9.2 ps at ``clk`` and 9.3 ps at ``ring_clk``) and reaches 15.0 ps at ``dsc_data[1]``, whose port net takes 50.8 ps. These delays were measured in OpenSTA on run 15b's views, with the netlist, the slow SPEF and the functional SS hand-off file, in the way that the model writer measures them.

The models hold under these conditions:

* Your timer applies cell derates of 0.95 (early) and 1.05 (late) to the macro's delay arcs, as the block's constraints do, and no ``cell_check`` derate to its setup and hold arcs.
* Each input sees an edge like that of the constraints' ``BUFx2_ASAP7_75t_R``, which gives ``clk`` a 23.2 ps rising edge at SS on run 15b. The arcs are scalars. A slower edge at ``clk`` therefore delays the block's first trunk buffer without changing the model.
* At the constraints' loads (10 fF at ``res_valid`` and ``res_data``, 5 fF elsewhere) each clock-to-output arc gives the block's figure. At other loads it follows the driver's slope.

These ports carry no arcs:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Ports
     - Modes
     - Reason
   * - ``rst_n``, ``ring_rst_n``
     - functional
     - No clocked input delay. The constraints bound each reset from the pin to its synchronizers inside the block, which meets the bound by itself. In shift both are held at 1.
   * - ``scan_en``, ``test_mode``
     - both
     - Held constant.
   * - ``dsc_data[45]`` to ``[63]``
     - both
     - Unconnected.
   * - ``scan_in[1]`` to ``[7]``, ``scan_out[7]``
     - shift
     - Not timed by the block in shift with the kit's Liberty files (see Test). Sign-off times these paths.

``make compare-model`` times every port twice in both modes at SS, TT and FF, once in the block on its final database with the extracted SPEF and once through the mode's model pair, both with the mode's constraints and propagated clocks. Each figure is a time from the clock edge at the clock source, for a rising and a falling edge at the port. For an input it is the latest arrival that meets setup and the earliest that meets hold, and for an output the latest and the earliest change. The margin is the distance by which the model lies on the safe side, that is an earlier latest input, a later earliest input, a later latest output or an earlier earliest output. The comparison fails on a negative margin, on a margin over 25 ps, on a port that only one side times, and on a clock tree path arc that, added to the model's clock pin arrival, leaves the block's register range (see Clocks). On run 15b's views it passed with 6,552 rows, in 15 min 26 s at three threads, after the read-back and the hand-off check. Margins in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Check, run 15b
     - SS
     - TT
     - FF
     - SS, shift
     - TT, shift
     - FF, shift
   * - Setup
     - 3.0 to 12.2
     - 2.1 to 7.3
     - 1.2 to 4.6
     - 3.0 to 12.2
     - 2.1 to 7.3
     - 1.2 to 4.6
   * - Hold
     - 2.8 to 17.9
     - 1.9 to 12.5
     - 1.4 to 9.6
     - 2.8 to 17.9
     - 1.9 to 12.5
     - 1.4 to 9.6
   * - Latest change
     - 2.2
     - 1.5
     - 1.1
     - 2.2
     - 1.5
     - 1.1
   * - Earliest change
     - 2.5
     - 1.8
     - 1.4
     - 2.5
     - 1.8
     - 1.4

The largest margins belong to ``dsc_data[1]``, whose long port net gives it the largest guard. Each of ``ph_ready``, ``dsc_ready``, ``res_valid`` and ``ring_out_valid`` has a single startpoint, its own port register. At these four ports the model's earliest change is 2.5 ps and its latest change 2.2 ps on the safe side at SS (1.8 and 1.5 ps at TT, 1.4 and 1.1 ps at FF), as at the other outputs.

``make compare-model-fail`` shows that the comparison fails. On a copy of the functional SS pair it moves the rise setup arc of ``ph_valid`` 10 ps down and the rise ``max_clock_tree_path`` arc of ``clk`` 50 ps up, and passes only if the comparison fails at exactly these two arcs. On run 15b's views the comparison failed at exactly these two arcs (the setup arc 6.9 ps on the unsafe side, and the tree arc 436.8 ps against the block's latest register at 389.2 ps), so the target passed.

Some of this was not checked. Only OpenSTA has read the models, and no other timer has been tried with the pair of libraries. The comparison uses the constraints' driving cells and loads only. The quarter of the boundary net delay was chosen on run 12, where the difference between the distributed and the lumped net reached a tenth of that delay (at ``scan_in[0]``), and that difference was not measured again on run 15b. The writer and the block side of the comparison take their figures from the same timer. The comparison therefore shows how a timer reads the model, not whether the block's timing is right, which sign-off checks. The slacks of the models read with the hand-off files were not compared with the block's. On run 15b, ``make views`` wrote every view from the final database, read them back and checked the hand-off files against the block, and it ended with exit status 0 after 54 min at three threads, beside the sign-off runs. ``make compare-model`` and ``make compare-model-fail`` then ran on the same views. The tests that show the read-back and the hand-off check failing were not repeated on run 15b's views.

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

When both resets are held together in the ring domain at one ``ring_clk`` edge, the staging set also returns to its defaults.

Each of the four handshake ports comes straight from its own port register, which the reset register of its domain clears asynchronously. Because the pin sets the reset register at once, the port falls without waiting for a clock edge, and in traffic the port changes only from its own register. The project's reset check (``scripts/check_reset_ports.tcl``) measured the delay from each pin through its reset register and the port register's clear to the port on run 15b's final database at SS:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Pin
     - Port
     - Delay at SS, run 15b
   * - ``rst_n``
     - ``ph_ready``
     - 758.7 ps
   * - ``rst_n``
     - ``dsc_ready``
     - 619.7 ps
   * - ``rst_n``
     - ``res_valid``
     - 568.7 ps
   * - ``ring_rst_n``
     - ``ring_out_valid``
     - 720.9 ps

All four are within the 1.0 ns that the specification allows, the slowest (``ph_ready``) by 241.3 ps.

These ports fall without regard to the neighbour's clock, so a neighbour that keeps running can sample them inside its setup window. Treat a reset of the block as the end of traffic on its ports. Reset the neighbour at the same time, or make sure that it is idle.

Test
----

Scan shift holds ``test_mode`` and ``scan_en`` at 1 and both resets released, and runs both clocks at 100 MHz. ``test_mode`` forces the clock gates open and bypasses the reset synchronizers. In the functional mode both pins are 0. The timing models have no arcs on them in either mode, so time them as static pins.

Run 15b has nine chains, which hold all 21,297 scan flops. The project's floorplan check counted them on run 15's placed database, which run 15b shares, and the scan chain trace of the shift simulation found the same lengths on run 15b's final database:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0 to 7
     - ``clk``
     - 2,614
     - Not inverted
   * - 8
     - ``ring_clk``
     - 385
     - Inverted

The scan flops have an inverting output, so a chain inverts the shifted data when it holds an odd number of them. A full load of the longest chain takes 2,614 shifts, 26.1 us at 100 MHz. The project's scan shift simulation flushed all nine chains of run 15b's final netlist without an error, in 213 s. The reset synchronizers, the first stage of every synchronizer and the four handshake port registers are not on any chain. The port registers have an asynchronous clear, and the library has no scan flop with one. Three of them are on ``clk`` and one on ``ring_clk``.

In shift, OpenSTA with the kit's Liberty files passes no clock edge through a clock gate whose test enable is held at 1, so it leaves the registers behind them untimed in that mode. On run 15b, read in OpenSTA with the netlist, the slow SPEF and the shift SS hand-off file, 11,820 of the 21,322 register and SRAM clock pins get no clock arrival, all of them in the correlators behind clock gates. The first flops of chains 1 to 7 and the last flop of chain 7 are among them. The shift models have no arcs at the ports whose paths start or end only at such registers, and if you time the shift mode with the hand-off files and the kit's Liberty files, you will not see these registers either. Sign-off times them.

Floorplan and clocking
======================

The macro is a strip four times as long as it is tall, between the image front end to the north and the subject-detection engine to the south. The data flow sets the arrangement: phase beats enter at the north edge and are written into the banks, descriptors enter at the south edge, every correlator reads every bank through the arbiters, and results leave at the east end towards the lens-control processor.

Outline
-------

The outline is computed from the synthesized netlist by ``flow/outline.tcl``, with each flip-flop counted at the size of its scan twin:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value (run 3, six correlators)
   * - Standard cells
     - 18,132 um2 (19,349 flops at scan size)
   * - SRAMs
     - 8 x 702.2 = 5,618 um2
   * - Core at 47% utilization
     - 50,536 um2
   * - Core, 4:1 on the row and site grid
     - 448.848 x 112.590 um (417 rows of 0.270 um)
   * - Die, with a 1.08 um margin
     - 451.008 x 114.750 um

The core height of 112.6 um holds one SRAM (42 um tall) at each long edge with a band of 28 um between them, but two SRAMs cannot share a column without closing that band. The banks therefore alternate north and south.

SRAM columns
------------

``flow/macros.tcl`` finds the eight ``u_bank`` macros by name and places them west to east in eight columns, even banks at the north edge and odd banks at the south edge, each flush with its core edge. The free width is split into twelve equal channels: one beside each bank, and two at each end of the strip for the track unit and the ring node in the east and the writer's and scheduler's overflow in the west. Each bank turns its pin edge (all 138 signal pins on one 42 um side, on M4) towards the centre of the strip, so the four western banks face east and the four eastern banks face west. The orientations used are R0, MX, MY and R180, which keep M4 leaving every pin in its preferred direction. South banks are mirrored about the strip's centre line, so the same pin of neighbouring banks lies at the same distance from the middle.

A placement blockage covers each bank and the row cut around it (2.16 um in x, 1.08 um in y), which keeps the end caps at the cut rows outside it. The 2.16 um beside the pin edge leaves room for pin access and for hold buffers on the bank inputs.

Pins
----

``flow/pins.tcl`` places every pin by interface, one track pitch apart, on M5 at the north and south edges and on M4 at the east and west edges:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - Phase stream (``ph_*``), centred over the writer.
   * - South
     - Descriptors (``dsc_*``), ``clk`` and ``rst_n`` near the centre.
   * - East
     - Results (``res_*``) and the ring output (``ring_out_*``).
   * - West
     - Ring input (``ring_clk``, ``ring_rst_n``, ``ring_in_*``) and test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``).

Signal routing uses M2 to M7. East-west wiring crosses the SRAMs only on M6, which is the one horizontal layer above their M4 obstruction.

Power grid
----------

``flow/pdn.tcl`` builds one grid for ``VDD`` and ``VSS``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1, M2
     - Rails and follow pins on every row.
   * - M5
     - Straps of 0.12 um at a 5.4 um pitch over the whole core. They also cross each SRAM and connect to its M4 supply pins.
   * - M6
     - Straps of 0.288 um at a 5.4 um pitch, cut back to the logic band by ``flow/pdn_trim.tcl`` so that the east-west signal tracks over the SRAMs stay free. Over the SRAMs, M6 holds only the 0.29 um pads of the via stacks from M5 to M8.
   * - M7
     - Pads of the via stacks only.
   * - M8, M9
     - Straps of 1.6 um at a 16.2 um pitch. These are the block's supply pins.

The via arrays between M5 and M8 and between M8 and M9 use cut pitches of 0.078 and 0.114 um, because the default arrays break the via spacing rules on those layers. Over the logic, a stack from M5 to M8 has at most 8 rows of cuts on every level. More rows make M6 pads wider than the deck allows, and a V7 array with more rows than the V6 array below it leaves its end cuts without their enclosure by M7.

The M1 and M2 rails of a row are joined by single cuts 0.54 um apart, 298,496 cuts in all. By default pdngen fills the whole overlap at the 36 nm cut pitch, which gave 4.46 million V1 cuts, and the detailed router keeps a copy of the cuts near each worker it has finished until the batch ends.

With sparse cuts, the current that a stack brings down to M2 reaches the M1 rail through a few cuts instead of many, and between two cuts the M1 rail carries the current of its cells alone. The platform's extraction values give 70.4 ohm/um for the 18 nm M1 rail, 46.2 ohm/um for M2 and 17.2 ohm for a V1 cut. A rail between two stacks 5.4 um apart, with its cells drawing an even load between them, then drops 19.6 mV for every mA of that load at the 36 nm pitch. A pitch of 0.54 um adds 4.4 mV per mA and 1.08 um would add 14 mV per mA, in both cases with the cuts in their worst place against the stacks. Run 12 drew 90.6 mA (63.4 mW at 0.7 V) over 160,196 um of rows, so the load between two stacks is about 6 uA on average, and the largest current through one stack in run 12's sign-off analysis was 34 uA. At 0.54 um the added drop is therefore under 0.2 mV. The analyzer finds more at rail ends beside the SRAMs, where one stack feeds the rail from one side only (see the run record on rail cuts), so sign-off's IR check must be read again after this change.

The pitch is 15 M1 tracks and a tenth of the strap pitch. pdngen centres each array on its rail and cannot align the cuts with the M2 to M5 stacks, but every stack is within 0.27 um of a cut. Signal V1 cuts sit on M2 tracks at least 45 nm from a rail centre, so they clear every rail cut by at least 27 nm across the rail, wherever the cut falls along it.

The static drop is checked by sign-off with 2 mW taken for each SRAM. A SRAM draws its current through the M5 straps that cross its M4 rails, and a 0.12 um strap 42 um long has about 160 ohms, so these straps must also reach M8 over the SRAM itself. The bank grid joins them to M8 at every crossing by stacks of four rows of cuts. Each stack leaves a pad on M6 that takes about six of its tracks, which costs about 35 of the 656 east-west tracks over each SRAM. pdngen leaves the M6 pad of these stacks as two overlapping rectangles, the 46 x 288 nm top of the M5 to M6 array and the 54 x 266 nm bottom of the M6 to M7 array, which the deck rejects as a bend (M6.AUX.3). Over the logic pdngen adds a fill shape itself. For the 132 stacks over the SRAMs the project adds it (``flow/pad_fill.tcl``), as the bounding box of both pads, ahead of detailed routing, so that the router keeps its wires clear of the fill's corners. On run 11 the fill went in only at the final stage, after routing, and sign-off found two M6 spacing markers between a signal wire and the corners of two fill boxes. The final stage runs the fill again and stops if it finds any pad still open.

Clock tree
----------

The core clock reaches 20,920 registers and the eight SRAM clock pins, and 11,820 of the registers sit behind the 120 clock gates of the correlators (one for each unit and one for each of its 19 alignment-buffer entries). A gate's registers are spread over up to 220 um of the strip, and an entry's 64 registers over about 115 um. If a gate stays where it is and drives a subtree of its own, its registers sit a whole subtree deeper than the free ones, and no later step can balance the two by construction. The tree is therefore built so that every register sees the same cells on its way from the pin, and the clock gates are copied down to the last level.

``flow/cts.tcl`` builds it in four levels, all of them placed at computed points:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Cells
     - Placement
   * - Trunk
     - ``BUFx12f``: a root at the pin, a buffer at the centre of the core, then six levels of two-way branching
     - An H-tree over a grid of 16 by 4 regions of 28.1 x 28.1 um. Branches run 112, 56, 28 and 14 um along the strip and 28 and 14 um across it, with a repeater at the midpoint of the two 112 um branches
   * - Region
     - One buffer for each region that holds registers
     - At the centre of the region, moved just clear of a bank where the centre falls on one
   * - Branch
     - One buffer for every ten leaf drivers of a region at most, within 24 um of half perimeter
     - At the centre of its leaf drivers
   * - Leaf
     - A buffer for free registers, or a copy of the clock gate for gated ones, with the gate's enable and test enable
     - At the centre of at most 28 registers of one gate, or of the free registers, within 24 um of half perimeter, or beside a bank clock pin

Register density differs about tenfold along the strip, from under 10 leaf drivers in the regions at the east end to over 100 in the regions of the correlators' alignment buffers. The branch level keeps the load of every region and branch buffer within the same range. The leaf groups are made by cutting each gate's registers, and the free ones, across the longer side of their box, in proportion to the number of groups on each side, so one gate's groups come out even. A cut for span alone leaves at least six registers in a group, because a driver of one or two registers is faster than any cell can be made to match. The original clock gates are removed once every register has a copy above it. Sign-off's equivalence check proves clock gates as enables, and it passed on run 9's clock-tree database with the copies in place, as did its structure check.

An ICG and a buffer of the same drive have nearly the same delay, which makes a gated and a free leaf interchangeable. From the Liberty tables with a 40 ps input edge:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cell, load
     - SS
     - TT
     - FF
   * - ``ICGx3`` / ``BUFx3``, 20 fF
     - 57.7 / 58.4 ps
     - 40.1 / 40.9 ps
     - 29.7 / 30.2 ps
   * - ``ICGx5`` / ``BUFx5``, 30 fF
     - 60.5 / 61.8 ps
     - 43.1 / 44.6 ps
     - 32.5 / 33.8 ps
   * - ``ICGx8DC`` / ``BUFx12f``, 40 fF
     - 45.9 / 41.4 ps
     - 31.9 / 30.3 ps
     - 23.6 / 23.3 ps

``flow/clock_balance.tcl`` then sizes the tree on the propagated clock at the slow corner, with the platform's clock wire estimate, which came within 3% of run 7's extracted clock slew. Each leaf driver is first sized so that its latest register sees it 50 ps after its input. A leaf of few registers can be faster than the smallest cell allows, and a crowded one slower than the largest, so each leaf ladder ends in the slower flavour (RVT) of its smallest cell and the faster one (SLVT) of its largest. The flavours of a cell share its pins and outline. The region buffers, the branch buffers and the leaf drivers are then sized, from the top down and twice over, toward the median arrival at the inputs that they drive. A cell whose error changes sign goes back to the better of its last two sizes and stays there. Any driver whose loads see more than 75 ps is then sized up, which leaves room below the SDC's 85 ps once the nets are routed. The step reports the insertion delay and the skew over all registers at both corners. After routing, the ECO stage measures the skew again on extracted parasitics and steps the flavour of the earliest or latest leaf driver until it is 3 ps inside the limit, which changes no wire.

Each bank clock pin gets a leaf buffer of its own, because it loads its net with 25 fF, as much as about 40 registers. ``flow/post_cts.tcl`` then reads the constraints again, so that port budgets follow the built tree, and repairs setup and hold. The trunk nets are routed with double spacing. The ring node sits in the east channel, and ``ring_clk`` enters on the west edge, so its 394 sinks are about 445 um from the pin. ``flow/cts.tcl`` first takes out the wire buffers that placement's repair left on that net, because the first of them stood 74 um from the pin and the port's driver saw the whole wire. It then runs a trunk of ``BUFx12f`` cells from a buffer at the pin to the centre of the sinks, with at most 60 um between cells, and the tree builder makes the ring clock's own small tree below the last one.

Sign-off holds the registers on port paths within 5% of the period (58.8 ps) of the mean arrival, and the project holds the skew over all core registers to the same figure. The first and last register of each scan chain count as port registers.

Scan
----

After synthesis, ``flow/scan_swap.tcl`` swaps every flip-flop for its SDFH scan twin, except the reset synchronizers and the first stage of each synchronizer. After global placement ``flow/scan_stitch.tcl`` orders the flops of each clock domain by location and cuts them into eight balanced chains on ``clk`` (2,360 or 2,361 flops each in run 3) and one of 383 flops on ``ring_clk``. No chain ends on a synchronizer's first stage.

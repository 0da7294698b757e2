PDAF window scheduler specification
===================================

``pdaf_wsched`` measures defocus for the phase-detect autofocus of a mirrorless camera processor. The image front end streams binned phase rows into a rolling band of 16 rows held in eight SRAM banks. The subject-detection engine sends detector boxes (descriptors), and the block correlates the left and right samples of each box over a range of shifts, finds the shift of best match to a fraction of a column, and filters it per subject. Filtered defocus and velocity go to the lens-control processor. A configuration ring on its own clock sets the filter parameters.

The block is one flat hard macro on ASAP7 with a core clock ``clk`` of 1.176 ns (850 MHz at SS, 0.63 V, 100 C) and a ring clock ``ring_clk`` of 5.0 ns. The ports, formats, registers and the outcome of every conflict are in the interface page. This page describes the function behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Unit
     - Module
     - Instance
     - Function
   * - Band writer
     - ``pdaf_band_writer``
     - ``u_writer``
     - Phase stream in, row slots and bank mapping, residency.
   * - Window scheduler
     - ``pdaf_scheduler``
     - ``u_sched``
     - Descriptor checks, 16-entry queue, row pins, eviction, issue to correlators, sequence numbers.
   * - Bank crossbar
     - ``pdaf_crossbar``, ``pdaf_bank_arbiter``
     - ``u_xbar``
     - One arbiter per bank, write path, read return.
   * - SRAM banks
     - ``pdaf_bank_ram``
     - ``u_bank[0..7]``
     - One 256x64 SRAM each.
   * - Correlators
     - ``pdaf_correlator``
     - ``u_corr[0..NUM_CORR-1]``
     - Read requests, 19-word alignment buffer, sums of absolute differences.
   * - Track unit
     - ``pdaf_track``
     - ``u_track``
     - Curve minimum, line fit, reorder buffer, two-state filter for 8 subjects, result port.
   * - Configuration
     - ``pdaf_ring_node``, ``pdaf_config_sync``
     - ``u_ring``, ``u_cfgsync``
     - Ring node, shadow and staging registers, apply handshake, status snapshot.
   * - Wrappers
     - ``pdaf_clock_gate``, ``pdaf_sync``, ``pdaf_reset_sync``
     -
     - Clock gate cell, two-flop synchronizer, reset synchronizer.

``NUM_CORR`` in ``pdaf_pkg`` sets the number of correlators. The accepted range is 6 to 10 and the block is built with 6.

Band
----

A beat carries four columns, each with an 8-bit left and an 8-bit right sample, so a row of 512 columns is 128 words. Row tag ``ph_row`` selects slot ``ph_row mod 16`` and ``ph_col`` is the word index. Word ``w`` of slot ``s`` is held in bank ``w mod 8`` at address ``16*s + w/8``. Consecutive words of a row therefore fall in consecutive banks, which lets eight correlators read one row segment in parallel.

For each slot the writer keeps a valid bit, the row tag and a complete bit. A row is resident when its slot is valid, holds its tag and is complete. The writer accepts words of a row only in order:

* A beat with ``ph_col = 0`` starts a row. It is held at the head of the writer for one cycle in which the slot is announced. Then, once the slot is not pinned, it is committed: the slot takes the new tag, its complete bit clears and word 0 is written.
* A beat with the next expected word index and the current row tag is written. Word 127 sets the complete bit.
* Any other beat is accepted and dropped, and the current row stays incomplete until a new word 0 starts it again.

The writer takes a beat every cycle, except for one cycle at each word 0 and while that word 0 waits for a pin.

After a core reset no slot is valid, so beats before the first word 0 are dropped. A row is complete only if all its 128 words were written in sequence since its word 0.

The hold cycle serves the scheduler. The previous row's complete bit is visible in it, so a window that needs that row and the row about to be overwritten becomes ready in the hold cycle and pins the slot. The writer then waits until the window's last read is granted. While ``ph_ready`` is low the front end waits, and it resumes as soon as the pin is released.

Window scheduling
-----------------

A descriptor names a window of ``W`` columns from ``x0`` and ``H`` rows from row tag ``y0``, a first shift ``sbase`` and ``P`` passes of 8 hypotheses. Hypothesis ``k`` has shift ``s = sbase + k`` and compares left column ``x`` with right column ``x + s``. A positive shift therefore means that the right image is displaced towards higher columns. The checks in the interface page reject any window that would read a column outside 0..511 or a shift outside -40..+40. A rejected descriptor takes a sequence number and gives a result with the rejected flag, in order.

Accepted windows wait in a queue of 16 entries. An entry tracks which of its rows are resident from the writer's slot table and its row events. It becomes ready in the first cycle in which all its rows are resident and no slot of it is being committed, and from the end of that cycle its rows are pinned. A window whose rows are resident becomes ready and pins them even while a row start waits for one of its slots, so the writer waits as long as such windows arrive. Each cycle the oldest ready window is issued to the lowest-numbered free correlator. The pins are released in the cycle in which the correlator's last read is granted, because every later write to that bank enters the bank pipeline behind the read.

An entry whose row has been replaced by a newer row is evicted. A row tag is newer than another when their difference modulo 4,096 lies in 1..2,047. This holds whether the newer row arrives while the window waits or was already in the slot when the descriptor was accepted. An evicted window gives a result with the evicted flag, in order. Rows that have not arrived yet are waited for.

Every accepted descriptor takes the next 5-bit sequence number. The scheduler counts descriptors accepted and not yet retired, and ``dsc_ready`` is low while that count is 32 or the queue holds 16 windows, so a sequence number is never reused while its window is in flight. ``dsc_ready`` is also low while an apply is pending and after a core reset until the parameter set has been loaded.

Bank crossbar and grant loop
----------------------------

Each correlator holds one read request in a register: a valid bit, a one-hot bank select and the 8-bit address, decoded a cycle ahead. Each bank has an arbiter. A write from the band writer wins its bank outright. Otherwise the arbiter grants one requesting correlator by round robin, with the pointer moving past the winner. The grant returns to the correlator in the same cycle, and the request register loads either the next request or, after a loss, the same one again, so a losing correlator retries in the next cycle.

This loop runs from every correlator's request register through bank decode, nine-way arbitration and the grant return to the next-address select. It is the block's critical loop and is reported as its own path group ``grant_loop``.

A read takes a fixed 5 cycles from its grant to the correlator's input register:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Bank address register (address, write enable, write data, requester tag).
   * - 2
     - SRAM read.
   * - 3
     - Bank output register.
   * - 4
     - Return select by requester tag and transport register.
   * - 5
     - Correlator input register.

The read data therefore reaches its correlator 5 cycles after the request is granted, and an uncontended request is granted in the cycle it is made. The limit is 6 cycles. An assertion in the correlator checks it in every bench run.

Correlator
----------

For each pass ``p`` (base shift ``b = sbase + 8p``) and each row of the window, the correlator reads in ascending order every word from the lowest to the highest one that holds a left sample ``x0 .. x0+W-1`` or a right sample ``x0+b .. x0+W-1+b+7``. Words of a row at address ``16*slot + w/8`` in bank ``w mod 8`` follow each other through the banks, so an uncontended correlator reads one word per cycle.

Words enter an alignment buffer of 19 entries. An entry is reserved when the request register loads, one cycle before the grant, and freed when the compute side has passed the word. A request is loaded only while an entry is free. A compute step takes four left columns ``x .. x+3`` and the eleven right columns ``x+b .. x+b+10`` at any column alignment and adds, for each of the 8 hypotheses ``k``:

``sum[k] += |L[x] - R[x+b+k]| + |L[x+1] - R[x+1+b+k]| + |L[x+2] - R[x+2+b+k]| + |L[x+3] - R[x+3+b+k]|``

The accumulators are 20 bits wide, which holds the largest sum, 256 columns x 16 rows x 255 = 1,044,480. After the last row of a pass the 8 sums go to the track unit.

A correlator accepts the next window once its request side has issued the last read of the current one, while its compute side finishes. It is clock-gated while idle.

Track unit
----------

Curve minimum and line fit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The passes of a window arrive in order from one correlator and form a curve ``C[0 .. 8P-1]``. The unit finds the lowest index ``m`` of the minimum and its neighbours ``a = C[m-1]``, ``b = C[m]`` and ``c = C[m+1]``. The fraction is

``d = (a - c) / (2 (max(a, c) - b))``

with ``d = 0`` and the edge flag when ``m`` is 0 or ``8P-1``. Because the lowest index wins a tie, ``a`` is always larger than ``b``. When ``c = b`` at an interior minimum the curve is flat there, and ``d = 0`` with the flat flag. The measured shift ``sbase + m + d`` is a signed 16-bit value with 8 fraction bits, and ``d`` is rounded half to even at the eighth fraction bit. Note that ``|d|`` is at most 0.5.

Reorder and retirement
~~~~~~~~~~~~~~~~~~~~~~

A reorder buffer of 32 entries, indexed by sequence number, collects the finished curves and the rejected and evicted windows. Windows retire strictly in sequence order, at a rate of at least one every 16 cycles, also when one subject has several windows in a row.

Two-state filter
~~~~~~~~~~~~~~~~

Each of the 8 subjects has a filter state of defocus ``d`` and velocity ``v`` (per update) and a covariance ``P00``, ``P01``, ``P11``. All values are signed 24-bit numbers with 14 fraction bits. The measurement is ``z``, the measured shift with 6 zero bits appended. The arithmetic follows these rules:

* A sum or difference is computed exactly and then saturated to 24 bits.
* A product ``x*y`` is ``x*y / 2^14`` rounded half to even, then saturated.
* A quotient ``x/y`` is ``x * 2^14 / y`` rounded half to even, then saturated.
* When ``S`` is zero or negative, both gains are 0.
* Any saturation, or a non-positive ``S``, in the steps that a measurement uses, the gains computed ahead of it included, sets the saturated flag on that measurement's result.

For each measurement:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Computation
   * - Predict
     - ``d' = d + v``, ``P00' = P00 + 2 P01 + P11 + q_d``, ``P01' = P01 + P11``, ``P11' = P11 + q_v``
   * - Gains
     - ``S = P00' + r``, ``K0 = P00'/S``, ``K1 = P01'/S``
   * - Update
     - ``y = z - d'``, ``d = d' + K0 y``, ``v = v + K1 y``
   * - Covariance
     - ``P00 = P00' - K0 P00'``, ``P01 = P01' - K0 P01'``, ``P11 = P11' - K1 P01'``

``P00'`` is evaluated as one exact sum of its four terms before it is saturated. The gains and the next covariance do not depend on the measurement, so the unit computes them for each subject ahead of its next measurement, and a measurement then costs the prediction of ``d``, the difference ``y`` and two products. An init descriptor sets ``d = z``, ``v = 0``, ``P00 = p0_d``, ``P01 = 0`` and ``P11 = p0_v`` and applies no update.

Rejected and evicted windows leave their subject's state as it is. The precomputed gains are recomputed for all eight subjects after a core reset and after every apply, from each subject's covariance before the prediction, so every measurement after an apply uses only the new parameters.

Configuration
-------------

The ring node sits in the ``ring_clk`` domain. It forwards every word, answers reads in place and writes the shadow registers. An apply command copies the shadow registers into a staging set and toggles a request to the core. The node decides on an apply at the ``ring_clk`` edge after the one that samples its second data word, and loads the staging set and flips the toggle one edge later from a register that holds the decision. Nothing writes the staging set until the core's acknowledge has returned, so the core can copy it without a qualifying signal of its own. An apply that arrives while one is pending is ignored and sets ``STATUS`` bit 1.

In the core, the synchronized request makes the scheduler stop accepting descriptors. When no descriptor is outstanding the core copies the staging set into its active set, the track unit recomputes the gains of all subjects, and the core toggles the acknowledge. The status counters cross the other way by the same kind of toggle handshake, as a snapshot that the core renews each time the previous one has been acknowledged.

Every crossing is either a two-flop synchronizer on a toggle or a reset, or data held stable by such a handshake (the staging set and the counter snapshot).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns
     - Everything but the ring node and the ring side of the handshakes.
   * - ``ring_clk``
     - 5.0 ns
     - Ring node, shadow and staging registers, ring side of the handshakes. Asynchronous to ``clk``.

Each reset pin is asserted asynchronously and released synchronously in every domain that must see it. The pin clears both stages of its reset synchronizer and sets the synchronizer's output register at once, and the register is released on the third rising edge of the domain's clock after the pin rises. The logic behind it uses a synchronous reset from that register and is reset on the first clock edge after the pin falls. The port handshakes (``ph_ready``, ``dsc_ready``, ``res_valid`` and ``ring_out_valid``) each come straight from a port register that this register clears asynchronously, so they drop as soon as the pin falls, without waiting for a clock edge, and each port has one timing startpoint. In the RTL no transfer completes at a clock edge at which the pin is low. In the layout the fall reaches the ports within 1.0 ns, the same bound that the constraints set from each pin to the synchronizer flops.

The clear acts without regard to the clock of the neighbour at the port. When one reset is asserted alone while that neighbour is running, the neighbour can sample ``ph_ready``, ``dsc_ready``, ``res_valid`` or ``ring_out_valid`` inside its setup window. The 1.0 ns bound limits the delay from the pin to the port, but it does not remove this case. You must therefore treat a reset assertion as the end of the traffic on the affected interfaces, with the neighbour reset at the same time or idle.

A core reset alone clears the band slot table, the queue, the correlators, the reorder buffer and the subject states, returns the active parameter set to its reset constants and discards every accepted descriptor. The ring side sees the core reset through its own synchronizer. When the core reset ends, the ring side sends its staging set again by the apply handshake, and ``dsc_ready`` stays low until that set is active. ``ring_clk`` must therefore run for the core to accept descriptors after a reset. From the first ``ring_clk`` edge after ``rst_n`` falls until the re-sent set is acknowledged, ``STATUS`` bit 0 reads 1 and bit 2 reads 0, and an apply is ignored and sets bit 1. An apply that this first edge acts on is staged, and its set is the one re-sent.

A ring reset alone returns the node and the shadow registers to their defaults and clears the sticky status bit. It leaves the staging set, the apply handshake and the whole core alone. The node ignores ``ring_in_valid`` for three ``ring_clk`` cycles after the ring reset is released. When both resets are asserted together, the staging set returns to its defaults as well, at the next edge. The two count as together when both are held in the ring domain at one ``ring_clk`` edge. The core reset is held there until the third ``ring_clk`` edge after ``rst_n`` rises, and a ring reset that begins within that time also counts.

A reset must be held for at least 16 ``ring_clk`` cycles (80 ns, 68 ``clk`` cycles). The synchronizers are cleared at once, and the logic and the handshake toggles, which are reset synchronously, return to their reset state within 6 cycles of their clock. A low pulse on a pin sets the reset of its domains at once, even when it is shorter than the minimum. Because that happens between clock edges, a register that keeps its value through the reset, or that copies one that is being reset, takes the reset only through a flop of its own, so that every bit of it acts on the same decision. The reset pins must be free of glitches.

In the functional mode ``func``, ``test_mode`` and ``scan_en`` are 0. In the scan shift mode ``shift`` both are 1: the clock gates are forced open, the reset synchronizers are bypassed, and both clocks run at 100 MHz. Nine scan chains are inserted after placement, eight on ``clk`` and one on ``ring_clk``, stitched by location. No chain ends on the first stage of a synchronizer. The reset synchronizers and the four handshake port registers are left off the chains, since the port registers have an asynchronous clear and the library has no scan flop with one.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Derivation
   * - Alignment buffer, 19 words
     - A step holds every word from the lowest to the highest that it reads, and at pass bases -40 and +33 its left and right words lie up to 11 words apart (-40 with ``x0`` mod 4 = 1, +33 with 3), so a step holds up to 12 words. With an entry reserved one cycle before the grant, 5 cycles of latency and one cycle into the buffer, 7 words are in flight at one word per cycle. 12 + 7 gives 19. With 18 entries a window at those bases takes 239 cycles for 216 words. Beyond -40..+40 a step would need more than 12 words, so such descriptors are rejected.
   * - Throughput
     - A 64x8 window at 16 hypotheses reads 2 passes x 8 rows x 19 words = 304 words. 32 such windows read about 9,700 words, at least 1,216 cycles on eight banks. The windows have ``x0`` random and ``sbase`` random in -16..0, so every pass base lies in -16..+8. The bound is 1,700 cycles from the first descriptor to the 32nd result with 8 correlators. It scales inversely with the correlator count from 6 to 8. More correlators share the eight banks and do not shorten it (1,612 to 1,647 cycles on the three throughput cases with ``NUM_CORR`` at 10).
   * - Read latency
     - 5 cycles from grant to correlator input register, against a limit of 6.
   * - Outstanding windows
     - 32, the range of the 5-bit sequence number and the size of the reorder buffer.
   * - Accumulator width
     - 20 bits for 256 x 16 x 255 = 1,044,480.
   * - Minimum reset
     - 80 ns, against at most 6 cycles of either clock (30 ns) for the logic and the handshakes to reach their reset state.

Interface
=========

This page gives what you see at the ports and registers of ``pdaf_wsched``, enough to verify the block from outside. The function behind it is in the specification. All stream ports use valid/ready handshakes: a transfer happens on a rising edge of the port's clock where both valid and ready are high. A source must hold valid and its data steady until the transfer. The block never withdraws ``res_valid`` and never changes ``res_data`` while ``res_valid`` is high and ``res_ready`` is low.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.176 ns (850 MHz).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted at once and released on the third edge of each clock (see reset timing below).
   * - ``ph_valid``, ``ph_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Phase stream handshake.
   * - ``ph_data``
     - in
     - 64
     - ``clk``
     - Four columns. Column ``4*ph_col+c`` has its left sample in bits ``16c+7:16c`` and its right sample in bits ``16c+15:16c+8``.
   * - ``ph_row``
     - in
     - 12
     - ``clk``
     - Row tag of the beat. It wraps at 4,096.
   * - ``ph_col``
     - in
     - 7
     - ``clk``
     - Word index within the row (0 to 127).
   * - ``dsc_valid``, ``dsc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Descriptor handshake.
   * - ``dsc_data``
     - in
     - 64
     - ``clk``
     - Detector-box descriptor (format below).
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Result handshake.
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result (format below).
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 5.0 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low. Asserted at once and released on the third ``ring_clk`` edge.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - Ring words from the previous node. No backpressure.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - Ring words to the next node.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode. 1 in scan shift: clock gates open, reset synchronizers bypassed.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable. 0 in functional mode, 1 in scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``clk``, ``ring_clk``
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - subject
     - Subject index, 0 to 7. Selects the filter state.
   * - 3
     - init
     - Start the subject's filter at this measurement.
   * - 12:4
     - x0
     - First column of the window, 0 to 511.
   * - 24:13
     - y0
     - Row tag of the first row.
   * - 30:25
     - wq
     - Width in words minus one. The width is ``W = 4*(wq+1)`` columns (4 to 256).
   * - 34:31
     - hm
     - Height minus one. The height is ``H = hm+1`` rows (1 to 16).
   * - 42:35
     - sbase
     - First shift, signed.
   * - 44:43
     - pm
     - Passes minus one. ``P = pm+1`` passes of 8 hypotheses each.
   * - 63:45
     - reserved
     - Ignored.

Hypothesis ``k`` (0 to ``8P-1``) compares left column ``x`` with right column ``x+s``, where ``s = sbase+k``. A descriptor is rejected, and reads nothing, when any of these holds:

* ``x0 + W - 1 > 511``
* ``x0 + sbase < 0``
* ``x0 + W - 1 + sbase + 8P - 1 > 511``
* ``sbase < -40`` or ``sbase + 8P - 1 > 40``

Result
------

Every accepted descriptor gives exactly one result, and results leave in the order in which their descriptors were accepted.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - defocus
     - Filtered defocus of the subject, signed, 14 fraction bits. 0 when rejected or evicted.
   * - 47:24
     - velocity
     - Filtered defocus change per update, signed, 14 fraction bits. 0 when rejected or evicted.
   * - 50:48
     - subject
     - The descriptor's subject.
   * - 55:51
     - sequence
     - Acceptance count modulo 32 since the last core reset (the first descriptor gets 0).
   * - 56
     - edge
     - The curve minimum lies at its first or last hypothesis. The fraction is 0.
   * - 57
     - flat
     - An interior minimum equals its right neighbour. The fraction is 0.
   * - 58
     - rejected
     - The descriptor failed a check. Nothing was read and the filter was not updated.
   * - 59
     - evicted
     - A row of the window was overwritten before the window became ready. The filter was not updated.
   * - 60
     - saturated
     - A step that this measurement used saturated or gave a non-positive ``S`` (see the specification, Two-state filter). Clear on init, rejected and evicted results.
   * - 61
     - init
     - The filter was started from this measurement.
   * - 63:62
     - zero
     -

Configuration ring
------------------

Words are 16 bits with a valid bit, one per ``ring_clk`` cycle. A packet is a header word followed by two data words in consecutive cycles, and packets are separated by at least one idle cycle. The node forwards every word it receives. A word sampled at a ``ring_clk`` edge is driven on ``ring_out`` from the next edge. It counts the words of a packet from the last idle cycle, and it acts on a packet only when it has all three words. A shorter packet is forwarded unchanged.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Header bits
     - Field
     - Meaning
   * - 15:12
     - node
     - Node address. This block answers to node 5.
   * - 11
     - write
     - 1 for a write, 0 for a read.
   * - 10:8
     - zero
     -
   * - 7:0
     - register
     - Register address.

The first data word carries register bits 31:16 and the second bits 15:0. A write to this node takes effect after the second data word. For a read to this node the two data words are replaced by the register's value as they are forwarded. Packets for other nodes pass unchanged. For three ``ring_clk`` cycles after the ring reset has passed its synchronizer the node ignores ``ring_in_valid``, so the first word that it takes is the one sampled on the seventh rising edge of ``ring_clk`` after ``ring_rst_n`` rises. A packet of more than three words is acted on for its first three.

Registers
---------

Filter parameters are signed 24-bit values with 14 fraction bits. Bits 31:24 of a parameter read as zero and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 20 45

   * - Address
     - Name
     - Access
     - Reset value
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x5044_4146
     - Block identifier.
   * - 0x01
     - ``CONTROL``
     - WO
     -
     - Writing 1 to bit 0 applies the shadow parameters (below). Reads 0.
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0: apply busy. Bit 1: apply ignored (sticky, cleared by writing 1). Bit 2: the core holds a valid parameter set. After a re-send, bit 2 is set in the cycle in which bit 0 clears.
   * - 0x04
     - ``Q_D``
     - RW
     - 0x000400 (1/16)
     - Process noise of defocus.
   * - 0x05
     - ``Q_V``
     - RW
     - 0x000100 (1/64)
     - Process noise of velocity.
   * - 0x06
     - ``R``
     - RW
     - 0x004000 (1.0)
     - Measurement noise.
   * - 0x07
     - ``P0_D``
     - RW
     - 0x010000 (4.0)
     - Starting defocus variance.
   * - 0x08
     - ``P0_V``
     - RW
     - 0x004000 (1.0)
     - Starting velocity variance.
   * - 0x10
     - ``ACCEPTED``
     - RO
     - 0
     - Descriptors accepted, 16 bits, wrapping.
   * - 0x11
     - ``RESULTS``
     - RO
     - 0
     - Results, rejected and evicted ones included, 16 bits, wrapping.
   * - 0x12
     - ``REJECTED``
     - RO
     - 0
     - Descriptors rejected, 16 bits, wrapping.
   * - 0x13
     - ``EVICTED``
     - RO
     - 0
     - Windows evicted, 16 bits, wrapping.

Registers 0x04 to 0x08 are shadow registers in the ring domain. They reach the filter only through an apply. The counters are snapshots taken in the core and copied to the ring domain by a handshake, so they lag the core by at most 8 ``ring_clk`` cycles plus 8 ``clk`` cycles. A core reset clears them, and a ring reset alone leaves them. A read in the first packet after a ring reset can still return the counts from the start of that reset. Reads of unlisted addresses return 0.

Reset timing at the ports
-------------------------

Each reset pin clears its reset synchronizers and sets their output registers as soon as it falls. The release passes two synchronizer flops and the register, so it takes effect on the third rising edge of the domain's clock after the pin rises. The logic is reset synchronously from the register.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Pin change
     - At the ports
     - In the logic
   * - ``rst_n`` falls
     - ``ph_ready``, ``dsc_ready`` and ``res_valid`` fall at once, within 1.0 ns of the pin.
     - Core reset from the next ``clk`` edge. The ring side sees the core reset at once.
   * - ``rst_n`` rises
     - ``dsc_ready`` stays low until the ring side has sent its staging set again and it has been applied.
     - Released on the third ``clk`` edge, and on the third ``ring_clk`` edge for the ring side.
   * - ``ring_rst_n`` falls
     - ``ring_out_valid`` falls at once, within 1.0 ns of the pin.
     - Ring reset from the next ``ring_clk`` edge.
   * - ``ring_rst_n`` rises
     - The first word taken is the one sampled on the seventh ``ring_clk`` edge after the pin rises.
     - Released on the third ``ring_clk`` edge.

Apart from the first 1.0 ns after the fall, no transfer completes at an edge at which the pin of its domain is low. The ports close without regard to the clock of the neighbour, so a neighbour that keeps running through a reset of this block alone can sample them inside its setup window. The specification and the integration notes give the rule for this case.

A descriptor counts as outstanding from its transfer until the cycle after its result transfers. ``dsc_ready`` is low while 32 are outstanding, so at most 32 descriptors are ever accepted without their results having left the port.

Conflicts and their outcomes
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Band writer and a correlator on one bank in one cycle
     - The writer wins. The correlator keeps its request and retries in the next cycle.
   * - Several correlators on one bank in one cycle
     - One wins by round robin. The pointer moves past the winner, so every requester is served within eight of its retries. The others retry in the next cycle.
   * - A window becomes ready in the cycle in which the writer announces a new row in one of its slots
     - The window wins. Its rows are pinned and the writer waits until the window's last read is granted.
   * - The writer starts a row in a slot that a queued, not yet ready window needs
     - The window is retired with the evicted flag, in order.
   * - A descriptor and a phase beat that transfer within 4 ``clk`` cycles of each other
     - The block takes them in either order. A word 0 counts from its commit, so a descriptor accepted while that word 0 waits for a pin sees the old row.
   * - A descriptor arrives while 16 windows are queued or 32 are outstanding
     - ``dsc_ready`` stays low until an entry frees.
   * - An apply during traffic
     - The block stops accepting descriptors, lets every accepted window finish with the old set, copies the set, recomputes the gains of all subjects and then accepts again. Every descriptor is processed with exactly one set.
   * - A descriptor around an apply
     - The block stops accepting within 4 ``clk`` cycles of the ``ring_clk`` edge that loads the staging set, which is the second edge after the one sampling the apply's second data word. A descriptor accepted before then uses the old set.
   * - A second apply before the first is acknowledged
     - It is ignored and ``STATUS`` bit 1 is set.
   * - A ring write to a shadow register during a drain
     - It changes the shadow register only. The set being applied is the staging copy taken at the apply.
   * - ``rst_n`` asserted during a transfer on any ``clk`` port
     - The transfer completes only at an edge at which ``rst_n`` is still high. ``ph_ready``, ``dsc_ready`` and ``res_valid`` fall as soon as ``rst_n`` falls, the core is reset at the next ``clk`` edge, and every accepted descriptor without a result is discarded.
   * - ``ring_rst_n`` asserted during a packet
     - ``ring_out_valid`` falls as soon as ``ring_rst_n`` falls, and a packet can leave truncated. The next node does not act on it. An apply in the packet is taken only if the pin falls after the ``ring_clk`` edge that follows the one sampling its second data word. Otherwise it is dropped whole. The core is not disturbed.
   * - Core reset during an apply
     - The core restarts with its reset constants and accepts no descriptor until the ring side has sent the staging set again and it has been applied.

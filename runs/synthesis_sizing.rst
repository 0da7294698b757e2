First synthesis and the correlator count
========================================

The first full-size synthesis runs set ``NUM_CORR``. Each was made with the flow's synthesis step (Yosys with ``read_slang`` and ABC, hierarchical, slow corner, LVT first, scan twins counted at their own size) on the RTL of the commit named in the row.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Run
     - Correlators
     - Cells
     - Flops
     - Area (um2, SRAMs included)
     - Correlator cells each
   * - Trial, ABC left out (``-noabc``)
     - 8
     - 197,832
     - 23,870
     - 29,864
     - 15,650 to 16,140
   * - With ABC
     - 8
     - 146,118
     - 23,017
     - 25,525
     - 9,829 to 9,943
   * - With ABC, commit 96dfb8f
     - 6
     - 123,526
     - 19,349
     - 22,340
     - 9,829 to 9,943

Mapping without ABC left every gate of the correlator's alignment muxes and adder trees as Yosys's own cells, so the trial counted 16,000 cells a correlator. With ABC the correlator is about 9,900 cells, of which 1,632 are flops (896 in the 14-entry alignment buffer). The plan's estimate of 4,000 left out the buffer's read muxes. The track unit came to 41,762 cells against 7,000 planned, because it keeps eight subjects' state, precomputed gains and next covariance (1,920 flops), two pipelined 24 by 24 multipliers and two gain dividers, and a reorder buffer of 32 entries.

Per unit at six correlators (cells): track unit 41,762, scheduler 10,875, correlators 6 x 9,829 to 9,943, crossbar 6,120, ring node 2,224, band writer 2,013, configuration crossing 1,382.

Throughput runs at each count (``FIGURE window_cycles``, bench on RTL, three random sets):

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 15 15 20

   * - Correlators
     - Bound (1,700 x 8 / N)
     - Set a
     - Set b
     - Set c
     - Met
   * - 6
     - 2,266
     - 2,052
     - 2,024
     - 2,012
     - yes
   * - 7
     - 1,942
     - 1,845
     - 1,757
     - 1,789
     - yes
   * - 8
     - 1,700
     - 1,560
     - 1,533
     - 1,583
     - yes
   * - 9
     - 1,511
     - 1,625
     - 1,574
     - 1,577
     - no
   * - 10
     - 1,360
     - 1,610
     - 1,642
     - 1,599
     - no

Above eight the banks, which deliver at most eight words a cycle, limit the rate, so 9 and 10 miss their scaled bound. Among 6, 7 and 8, six correlators come nearest the planned 50,000 cells, so ``NUM_CORR`` is 6. The design is not cut further: the planned size is corrected to about 124,000 cells at six correlators. That is over the 100,000 cells that the limits give as a ceiling, though within the 1.5 times that figure which the sign-off size check accepts for a synthesized netlist, and 2.5 times the estimate, and the outline grows with it (core 448.8 x 112.6 um at 47% instead of about 328 x 82 um).

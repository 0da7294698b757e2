Placement runs
==============

Runs 2 and 3 took the full design with six correlators (123,526 cells after synthesis, 19,336 scan flops) through the designed floorplan to placement: core 448.848 x 112.590 um at 46.9% starting utilization, eight SRAMs alternating north and south, nine scan chains stitched by location after global placement.

Run 2
-----

Detailed placement stopped with::

    [WARNING DPL-0004] Placed in rows check failed (2560).
    [ERROR DPL-0033] detailed placement checks failed.

The 2,560 cells were end caps. The tap cell step cuts the rows around each SRAM by the row halo, but the placement blockage over each SRAM was wider than that cut, so the end caps at the cut rows lay inside the blockage. The blockage now matches the row cut (2.16 by 1.08 um beyond the SRAM). The same run placed the north SRAMs 0.036 um past the core's north edge, because ``place_macro`` moves a macro up until its pins sit on an M4 track. The banks are now asked for one M4 pitch lower.

Its resizer report also showed the worst setup slack at -1,441 ps, on a path from ``ring_rst_n`` through the reset synchronizer's test bypass to ``ring_out_valid``::

    ring_rst_n (in) ... u_ring_reset/_7_/Y (OA21x2) ... ring_out_valid (out)
    -1000.0   data required time
    -1441.1   slack (VIOLATED)

The flow leaves ``test_mode`` free, so the bypass is live there, and the reset bound of 1.0 ns applied to every path from the pin. The bound now ends at the first stage of each reset synchronizer, which is where the asynchronous input is caught. The bypass is timed in scan shift by the shift constraints.

Run 3
-----

Placement completed. From ``scripts/report_placement_timing.tcl`` on the placed database::

    slow  setup WNS    -43.9 ps  TNS    -6202.1 ps
    fast  setup WNS    240.9 ps  TNS        0.0 ps
    fast  hold  WNS     -7.4 ps (ideal clocks, before hold repair)
    grant_loop slow  setup slack    318.4 ps
    grant_loop fast  setup slack    708.0 ps
    grant_loop fast  hold  slack     15.4 ps
    grant_loop cells on 200 worst paths: 338, SLVT 40 (11.8%)
    all cells: 117785, SLVT 20128 (17.1%)

The worst setup slack at SS is -43.9 ps, within 5% of the period (-59 ps), so no RTL change was made for it. The failing paths are in the track unit's filter, ending at the next covariance registers (``u_track/u_filter/next11``, ``next00``) and at the reorder buffer's head shift, about 1.15 ns of logic through a subject select and a wide add. The grant loop, which the plan expected to set the frequency, has 318 ps to spare at SS: the arbiters rank requests from a registered round-robin pointer and the correlator forms its next request before the grant arrives, so the loop is about 14 gates. SLVT is 17.1% of all cells, under the 32% limit.

.. image:: img/placement_run3.png
   :width: 100%

A global route of the run-3 placement with ``scripts/report_congestion.tcl`` (M2 to M7, the platform's layer adjustment) left no overflow on any layer. Its track use at two column cuts, counted from the route guides against the tracks left after the SRAMs' M1 to M4 obstruction, with the power straps not subtracted::

    cut     layer     wires   tracks     use
    centre  M2         1949     3127   62.3%
    centre  M4          728     2345   31.0%
    centre  M6          122     1759    6.9%
    bank    M2         1241     1960   63.3%
    bank    M4          621     1470   42.2%
    bank    M6          395     1759   22.5%

The centre cut runs through the logic band between two bank columns, and the bank cut through the middle of bank 3, where only M6 of the horizontal layers is open above the SRAM. The read return therefore crosses the centre mostly on M2 and M4, and M6 over a bank is a fifth used. The M6 straps, which cover about 14% of M6 over the logic band and none over the SRAMs, are not subtracted in the centre figures.

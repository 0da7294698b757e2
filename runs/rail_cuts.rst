Rail cuts and the router's memory
=================================

The detailed router kept about 37 MB for each worker that it had finished in a batch, and most of it was its checker's copy of the V1 cuts between the M1 and M2 rails (see the record Detailed routing memory). pdngen had filled the whole overlap of the two rails at the 36 nm cut pitch, 4.46 million cuts. The grid now joins the rails every 0.54 um (``-cut_pitch 0.54`` on the M1 to M2 connection in ``flow/pdn.tcl``). The floorplan document derives the pitch.

Grid
----

The power grid step was run alone on run 12's floorplan database (``2_3_floorplan_tapcell.odb``), once with the old script and once for each pitch below. Each run took about 35 s and 0.95 GB. The 1,698 rail arrays keep their places, and the other 134,840 supply shapes and pdngen's messages are the same as before.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - M1 to M2 cut pitch
     - V1 cuts in the rail arrays
     - Share of before
   * - 0.036 um (before)
     - 4,462,184
     - 100%
   * - 0.216 um
     - 744,124
     - 16.7%
   * - 0.36 um
     - 447,326
     - 10.0%
   * - 0.54 um (chosen)
     - 298,496
     - 6.7%
   * - 1.08 um
     - 149,888
     - 3.4%

pdngen centres each array on its rail, so the cuts do not line up with the M2 to M5 stacks. Every one of the 30,072 stacks is within 0.27 um of a cut.

Router
------

For the router, the rail arrays of run 12's globally routed database were replaced by those that the new script builds, and the replaced arrays were compared with the grid step's one by one. Pin access was run again on that copy and saved. The router then ran as in the memory study, with pad fill first, 8 threads, the access points read from the saved database and its resident memory sampled every 15 s against finished workers. The router's shape query shows the cuts that were removed::

    [INFO DRT-0033] V1 shape region query size = 4758566.    (before)
    [INFO DRT-0033] V1 shape region query size = 594878.     (0.54 um)

Memory against finished workers in pass 0, at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Trial
     - Before routing
     - 150 workers
     - 300
     - 450
     - 600
     - 855 (end of the first batch)
   * - Rail cuts at 36 nm (before)
     - 3.3 GB
     - 7.4 GB
     - 12.8 GB
     - 19.1 GB
     - 24.0 GB
     -
   * - No rail cuts (scratch copy)
     - 3.2 GB
     - 5.3 GB
     - 8.5 GB
     - 12.1 GB
     - 14.9 GB
     - 17.9 GB
   * - Rail cuts at 0.54 um
     - 3.3 GB
     - 5.4 GB
     - 8.9 GB
     - 12.7 GB
     - 15.5 GB
     - 18.7 GB

From 300 to 600 workers each finished worker added 22 MB, against 37 MB before and 21 MB with no rail cuts at all. The highest resident memory of the trial was 19.8 GB, between 815 and 853 workers. Run 12 peaked at 46.3 GB at 12 threads. Scaled by the growth above the memory held before routing (12.2 GB at 600 workers, against 20.7 GB before), a whole run at 12 threads should peak near 29 GB. This is an estimate, because no run at 12 threads or past the first batch was made.

Pin access took 1 h 34 min of CPU time, against 2 h 10 min before (21.0 min at 5 threads, against 18.4 min at 8). The router reached 600 workers of pass 0 about 6 min after it started routing in both trials.

Static drop
-----------

OpenROAD's analyzer was run on copies of run 12's final database before and after the rail arrays were replaced, with the same instance power in both, once with report_power's default activity at the slow corner and once with 2 mW for each SRAM and the rest of run 12's 63.4 mW spread over the logic cells by area, at 0.7 V. Worst drop:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power
     - Before
     - 0.54 um
     - 1.08 um
   * - Default activity, 328 mW, VDD
     - 81.2 mV
     - 102.8 mV
     - 106.0 mV
   * - Default activity, 328 mW, VSS
     - 94.8 mV
     - 97.7 mV
     - 101.2 mV
   * - By area, 63.4 mW, VDD
     - 66.3 mV
     - 83.3 mV
     - 85.8 mV
   * - By area, 63.4 mW, VSS
     - 79.9 mV
     - 82.4 mV
     - 85.4 mV

These figures are for comparison only. Sign-off found 8.7 mV on VDD for the same 63.4 mW on run 12, and the cause of the difference was not found. At 0.54 um the median cell saw 0.12 mV more drop on either net and the cell at the 99th percentile 3.0 mV more on VDD and 3.4 mV more on VSS (by area). The largest increases are on the rails that end beside SRAM 4 (x 245 to 249.6 um, y 92.6 um). The last stack there is 5 um from the end of the rail, and the analyzer sends 0.58 mA through that one stack, about 17 times the largest stack current in run 12's sign-off analysis. The pitches of 0.36 and 0.216 um gave almost the same worst drops as 0.54 um, so a finer pitch would buy little.

Design rules
------------

The rail cuts lie inside the rails as before, only farther apart. Every signal V1 sits on an M2 track at least 45 nm from a rail centre. On run 12's routed layout all 419,340 signal V1 cuts are at least 27 nm across the rail from the rail cuts, so a rail cut clears the deck's V1 spacings (18 nm between aligned cuts, 27 nm otherwise) wherever it falls along the rail. The same measurement fails on a layout with one V1 moved to 18 nm from a rail.

Not run
-------

* The deck was not run on a layout with the new grid, and no routed layout with it exists.
* The router did not finish pass 0, so the count of markers and the time of the whole stage were not compared. Memory past 909 workers was not measured, and the run was stopped when the machine's other work took its used memory past 44 GB.
* Sign-off's own IR check was not run on the new grid, and the analyzer's absolute figures above do not match it.

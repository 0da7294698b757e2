Run 16: release rebuild from a clean clone
==========================================

Run 16 is ``NUM_CORES=12 scripts/release_run.sh`` from a clean clone of commit c0c7289, which has the RTL mends of the ring node and the alignment buffer and the ECO stage's clock tree net buffer. During the run the clone was moved forward to e91f63c, which changes only ``runs/signoff.csv`` (run 15b's recorded figures) and ``signoff/pending``, and no stage input. For its first three hours the machine also ran run 15b's sign-off, ``signoff run --release``, ``make views`` and ``make compare-model``, and a ``make ci`` at three threads, so the clock tree and global routing stages took about twice as long as in run 15. ``signoff run --release`` at 4 jobs, ``make views`` at 3 threads and ``make compare-model`` ran beside its sign-off stage.

Stages (``build/run_record/stages_table.txt``)::

    synthesis                                  0:06:00     28.3      0.0              11.1 GiB python
    scan swap and floorplan                    0:03:19     23.8      0.0               8.7 GiB python
    global placement and scan stitching        0:09:58     30.4      0.0              10.7 GiB openro
    repair and detailed placement              0:08:55     22.8      0.0               9.8 GiB python
    clock tree                                 0:26:03     27.6      0.0              12.4 GiB python
    global routing and repair                  0:59:04     28.8      0.0              10.7 GiB openro
    detailed routing                           1:01:31     35.6      0.0              34.8 GiB openro
    ECO on the routed database                 0:15:56     19.5      0.0              13.1 GiB openro
    final report and GDS                       0:09:53      5.9      0.0               5.0 GiB openro
    sign-off and project checks                0:30:30     41.3      0.1              12.8 GiB python
    whole run                                  3:51:09     41.3      0.1

The memory column counts the whole machine, the other work included. The detailed router reported a peak of 35,621.63 MiB (34.8 GiB), over the 32 GB aimed at.

Run 16 reproduces run 15 and run 15b. The synthesized netlist is the same file, the placement, tree and detailed routing logs give the same figures, and the ECO stage's report differs only in its elapsed times. The ECO stage again put ``clkbuf_leaf_38`` and ``clkbuf_leaf_39`` behind a ``BUFx12f`` and ended at +5.9 ps at SS and +6.0 ps hold at FF.

Results
-------

Sign-off: ``SIGNOFF PASS pdaf_wsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` held to run 15b's figures. Every sign-off figure equals run 15b's: 131,609 cells after synthesis, 133,940 placed, 963,350 um of wire and 1,564,398 vias, setup +18.0 ps at SS, hold +6.0 ps at FF, 64.26 mW, IR drop 1.55%, register clock pin slew 57.8 ps at TT.

Project checks: ``checks: PASS``, every line the same as run 15b's. ``ring_clk``'s worst tree pin is 75.0 ps and ``clk``'s 84.8 ps at SS, and starting utilization stands open at 49.72% as listed in ``signoff/pending``.

Beside the sign-off stage, ``signoff run --release`` gave the same ``SIGNOFF PASS``, ``make views`` ended with ``check_views: PASS`` and ``check_handoff_sdc: PASS`` after 51 minutes, and ``make compare-model`` passed with 6,552 rows, a table equal to run 15b's.

.. image:: img/run16_final.png
   :width: 100%

Run 12: the pad fill ahead of detailed routing, and release 1.0
===============================================================

Run 12 is ``make NUM_CORES=12 signoff`` from a clean clone of commit ce6b6a9, the commit of release 1.0, with the clone's build folder on a scratch disk. Every stage ran at that one commit. Against run 11 it changes one step: the M6 pad fill of the bank grid's via stacks (``flow/pad_fill.tcl``) now goes in ahead of detailed routing, as the detailed routing stage's first step, so that the router keeps its wires clear of the fill. On run 11 the final stage had added it after routing, and sign-off's ``routing`` check failed on two M6 spacing markers at the corners of two fill boxes. The router's own checker (``drt::check_drc``), run on run 11's final database over a box around the two markers, reported exactly those two, so the router sees these shapes. The final stage now runs the fill again and stops (FLW-0964) if any pad is still open. On run 11's ECO database, which has no fill, it stopped with 132 open pads.

``signoff run --release`` ran beside ``make signoff``'s own sign-off run, on the same build with a folder of its own, from the moment that the final GDS was written.

Synthesis through global routing
--------------------------------

Nothing before detailed routing changed, and the stages repeated run 11 exactly. The synthesized netlist, the placed database and the clock-tree database have the same SHA-1 as run 11's (``synth.v`` 1d937c1f, ``placed.odb`` c5eaef64, ``cts.odb`` c7ed4529), and the global routing log differs from run 11's only in its paths: 2,340 hold buffers after the tree, 2,424 at global routing, no overflow.

Detailed routing
----------------

The stage filled the pads first::

    pad fill: filled 132 M6 pads of the grid's via stacks

The router then needed one pass more work in its second iteration than on run 11, and ended clean after the same six passes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Detailed routing pass
     - Run 11 (markers, wall time)
     - Run 12 (markers, wall time)
   * - 0
     - 40,917, 36.0 min
     - 40,866, 40.1 min
   * - 1
     - 5,515, 34.7 min
     - 5,476, 46.9 min
   * - 2
     - 3,655, 22.2 min
     - 3,617, 23.1 min
   * - 3
     - 72, 12.5 min
     - 66, 12.2 min
   * - 4 to 6
     - 6, 6, 0
     - 6, 6, 0
   * - router in all
     - 1 h 49 min, peak 46.1 GB
     - 2 h 6 min, peak 46.3 GB
   * - wire, vias
     - 900,896 um, 1,438,695
     - 900,900 um, 1,438,731

Pass 1 took 8 h 24 min of CPU against run 11's 6 h 23 min at the same 12 threads, so the router did more work there. Nothing else ran beside it, but its peak of 46.3 GB left the 47 GB machine with little room, and the stage took 2 h 21 min in all.

ECO and final stages
--------------------

The ECO stage found nothing to repair on the extraction and handed the routed database on unchanged, in 6.2 min::

    before  setup SS     30.1 ps  FF    275.5 ps   hold SS     19.5 ps  FF      1.5 ps
    eco: 0 slew and capacitance violations
    eco: clk registers at SS 335.5 to 383.8 ps, mean 363.9 ps, skew 48.3 ps, limit 58.8 ps
    eco: ring_clk registers at SS 409.2 to 432.9 ps, mean 416.0 ps, skew 23.7 ps, limit 250.0 ps
    eco: no violation at either corner, database unchanged

The final stage found every pad filled::

    pad fill: filled 0 M6 pads of the grid's via stacks

Sign-off
--------

``make signoff`` ran the sign-off command at ``-j 12`` and the project checks side by side, with ``signoff/pending`` empty in the commit. Sign-off's verdict::

    SIGNOFF PASS pdaf_wsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make exit 0

The ``routing`` check found no violation (0 of 125,352 signal nets open, no short, no rule marker), DRC passed on its 258 rules over 111 of the 552 windows, and LVS passed. The lock check passed in this clone. The ``record`` check held the main figures within 2% of run 11's ``runs/signoff.csv``. From the report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 11
     - Run 12
   * - Setup at SS, functional mode
     - +30.1 ps
     - +30.1 ps
   * - Hold at FF
     - +1.5 ps
     - +1.5 ps
   * - Port registers of ``clk``, most from the mean at SS / TT / FF
     - 15.6 ps at SS
     - 16.0 / 15.8 / 16.5 ps
   * - Register clock pin slew at TT (limit 60 ps)
     - 53.9 ps
     - 53.8 ps
   * - Worst data-pin slew at SS (limit 320 ps)
     - 306.7 ps
     - 304.9 ps
   * - Static IR drop, VDD / VSS (limit 2%)
     - 1.25% / 1.55%
     - 1.25% / 1.55%
   * - Power on the workload at TT
     - 63.4 mW
     - 63.4 mW
   * - Routing, DRC, LVS
     - 2 M6 spacing markers, DRC and LVS pass
     - pass
   * - Gate-level bench, ``FIGURE window_cycles``
     - 2052
     - 2052 (2012 to 2052 over the cases)

The project checks passed (``checks: PASS``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Run 12
   * - Clock tree, ``clk`` skew over 18,892 flops at SS / TT / FF (limit 58.8 ps)
     - 48.3 / 42.7 / 43.2 ps (insertion 335.5 to 383.8 ps at SS)
   * - Clock tree, worst tree pin slew (limit 85 ps)
     - ``clk`` 77.6 ps at SS, ``ring_clk`` 64.9 ps at SS
   * - Grant loop, setup and hold at SS / FF
     - +326.5 and +36.1 ps / +713.5 and +14.1 ps
   * - Grant loop, SLVT share of the cells on its worst setup paths at SS / FF
     - 10.4% of 364 / 9.0% of 378
   * - SLVT share of the final database's 124,693 cells (limit 32%)
     - 16.4%
   * - Reset pins to the gated handshake ports at SS (limit 1,000 ps)
     - 468.5 to 529.3 ps
   * - Reset X, reset release (30 core and 36 ring releases, seed 1), read latency (5 cycles)
     - pass
   * - Scan shift, 9 chains on the final netlist
     - no mismatch, 358 s

``clk`` skew at SS rose from 47.6 to 48.3 ps, with the latest register 0.7 ps later than on run 11, since a few clock wires were routed differently around the fill.

Release verdict
---------------

``signoff run signoff/pdaf_wsched.toml --release -j 6 --out build/signoff/release`` ran on the same build beside ``make signoff``'s own run, from the moment that the final GDS was written, and ended in 1 h 10 min 39 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdaf_wsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` an open item fails, and none was open. The two runs agree check for check.

Hand-off views
--------------

``make NUM_CORES=3 views`` wrote the views from the final database and read each one back, beside both sign-off runs, in 13 min 36 s, and ended with ``check_views: PASS``. ``make NUM_CORES=3 compare-model`` then ran to its end (exit 0). Its figures are in the integration notes.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Run 11
     - Run 12
     - Beside run 12
   * - synthesis
     - 11.5 min
     - 8.8 min
     - the ECO test of run 9d (4 threads) from here to global routing
   * - floorplan
     - 2.9 min
     - 4.1 min
     -
   * - global placement and scan stitching
     - 12.8 min
     - 13.2 min
     -
   * - repair and detailed placement
     - 4.8 min
     - 13.2 min
     -
   * - clock tree
     - 23.0 min
     - 27.7 min
     -
   * - global routing and repair
     - 59.5 min
     - 65.2 min
     -
   * - detailed routing
     - 2 h 3 min
     - 2 h 22 min
     - nothing
   * - ECO
     - 5.7 min
     - 6.2 min
     - nothing
   * - final
     - 11.1 min
     - 16.1 min
     - the release run's first minutes
   * - ``make signoff``
     - 46.4 min
     - 67.9 min
     - the release run at ``-j 6``, ``make views`` and ``make compare-model`` at 3 threads
   * - total
     - 5 h 1 min of stages, across two commits
     - 6 h 4 min from the clone to the verdict, at one commit
     -

Run 12 missed the aim of five hours. Most of the difference came from work that ran beside it: the ECO test of run 9d for its first 2 h 20 min, which slowed the placement repair to almost three times run 11's, and the release run, the views and the model comparison beside its sign-off. Detailed routing was slower by itself, by 19 minutes, most of them in pass 1, which took 2 h of CPU more than run 11's. Run 11's stages, with little beside them, took 5 h 1 min. A run of ``make signoff`` with nothing beside it, at this commit, has not been timed.

What was not checked
--------------------

* Sign-off's DRC ran on 111 of the 552 windows, as in every run. The other windows were not checked by the deck.
* The SRAMs are black boxes with their LEF pins (``fakeram_256x64``), so every figure on an SRAM path rests on the typical-only abstract and is an estimate.
* The ECO stage had nothing to repair, so its reroute and check rounds did not run in this release's flow. They ran on run 9's routed database (run 9d), where the version of this commit stopped in its second routing with DRT-0053. That fault is mended after the release, in a change that records run 9d.

Run 11: a clean run with new ends on the leaf ladders
=====================================================

Run 11 is ``make`` from a clean clone of commit 89256f8 at ``NUM_CORES=12``, in stages: ``make grt`` and ``make route`` at that commit, then ``make eco``, ``make final`` and ``make signoff`` at commit 384bf0d, beside run 9c's ECO stage and sign-off run. Between the two commits no input of a stage before the ECO stage changed. Against run 9's inputs it changes only the leaf ladders of the clock balance step, which now end in the slower flavour (RVT) of the smallest cell and the faster one (SLVT) of the largest. On run 9's final database a ``BUFx2`` leaf of six flops at the low end of its ladder had set the skew at SS to 61.6 ps.

Synthesis through placement
---------------------------

The synthesized netlist and the placed database came out bit for bit equal to run 9's (the same SHA-1 for ``synth.v``, ``1d937c1f``, and ``placed.odb``, ``c5eaef64``), which run 9 had taken over from run 8. The stages are repeatable from a clean clone at a fixed thread count.

Clock tree
----------

The balance step, on the platform's clock wire estimate::

    clock tree: H-tree of 8 buffer levels to 64 regions
    clock tree: 1317 leaf drivers on 160 branch buffers for 9108 free sinks and 90 gates
    clock tree: ring clock trunk of 9 buffers over 431 um to 391 sinks
    clock balance: clk at slow, insertion 373.8 to 409.3 ps, mean 394.6 ps, skew 35.5 ps over 18892 registers
    clock balance: clk at fast, insertion 245.9 to 277.9 ps, mean 260.7 ps, skew 32.0 ps over 18892 registers
    clock balance: worst slew below the regions 74.5 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock tree stage, estimate
     - Run 9
     - Run 11
   * - ``clk`` skew at SS / FF
     - 44.3 / 37.8 ps
     - 35.5 / 32.0 ps
   * - ``clk`` insertion at SS
     - 365.9 to 410.2 ps
     - 373.8 to 409.3 ps
   * - Worst slew below the regions
     - 83.0 ps
     - 74.5 ps
   * - Hold buffers after the tree (10 ps)
     - 2,573
     - 2,340

The ring clock now has the trunk of run 10. The whole stage took 23 minutes, against 57 in run 9, whose balance step ran before its timing updates became incremental and beside run 8's routing.

Global routing
--------------

Global routing left no overflow (22.64% of the resources used, 1,136,514 um). Repair before the hold step inserted 309 buffers on 118 nets for slew and load, and setup ended at +0.3 ps. The hold step at the 15 ps margin inserted 2,424 buffers in 1,983 s. The stage took 59.5 minutes.

Detailed routing
----------------

Detailed routing ran at 12 threads with nothing else heavy beside it and left no violation after six passes, against seven in run 9. Pin access took 10.5 minutes and the passes 1 h 49 min, with a peak of 46.1 GB (47.2 GB resident for the whole stage)::

    Number of violations = 40917.     (pass 0, 36 min; run 9: 41,154)
    Number of violations = 5515.      (pass 1, 35 min; run 9: 5,365)
    Number of violations = 3655.      (pass 2, 22 min; run 9: 3,928)
    Number of violations = 72.
    Number of violations = 6.
    Number of violations = 6.
    Number of violations = 0.
    Total wire length = 900896 um.
    Total number of vias = 1438695.

ECO stage
---------

The ECO stage ran from commit 384bf0d, to which the clone was moved after detailed routing, with ``make NUM_CORES=12 eco``. No input of an earlier stage differs between the two commits, so make redid only the ECO stage. On the extracted parasitics it found nothing to repair and handed the routed database on unchanged, in 5.7 minutes::

    before  setup SS     30.1 ps  FF    275.5 ps   hold SS     19.6 ps  FF      1.5 ps
    eco: 0 slew and capacitance violations
    eco: clk registers at SS 335.5 to 383.1 ps, mean 363.6 ps, skew 47.6 ps, limit 58.8 ps
    eco: ring_clk registers at SS 409.2 to 432.9 ps, mean 416.0 ps, skew 23.7 ps, limit 250.0 ps
    eco: no violation at either corner, database unchanged

Hold at FF moved from +15.0 ps at global routing to +1.5 ps on the extraction, a shift of 13.5 ps (run 9: 13.7 ps), and stayed positive. The ring clock's trunk adds about 79 ps to its insertion (mean 416.0 ps at SS against run 9's 337.3 ps by the same measure), as run 10's tree estimate had shown. With no cell added, no net was rerouted, so the routing is the router's own from end to end.

Sign-off
--------

``make NUM_CORES=12 signoff`` with ``-j 12 --record`` ran the sign-off command and the project checks side by side in 46 min 26 s, with the clone's ``signoff/pending`` emptied first (an open row whose item passes fails its check). Sign-off's verdict::

    SIGNOFF FAIL pdaf_wsched (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail rules/Metal_Spacing/M6: 2 in build/signoff/pdaf_wsched/routing/violations.txt: VSS and u_corr[5]/_00684_ at 260.538 84.256 um, VSS and u_corr[5]/_00684_ at 266.022 84.256 um

Every other check passed: setup +30.1 ps at SS, hold +1.5 ps at FF, port registers of ``clk`` within 15.6 ps of the mean at SS, the worst register clock pin slew 53.9 ps at TT against 60 ps, the worst data-pin slew 306.7 ps at SS against 320 ps, DRC and LVS clean, IR drop 1.25% on VDD and 1.55% on VSS, 63.4 mW, and the bench on the final netlist with ``FIGURE window_cycles 2052`` for case a. The lock check is not applicable in a clone. The project checks passed (``checks: PASS``): ``clk`` skew 47.6, 42.0 and 42.6 ps at SS, TT and FF, every tree pin within 85 ps (78.2 ps at SS), the grant loop at +326.2 ps setup and +36.1 ps hold at SS and +714.2 and +14.1 ps at FF, 16.4% SLVT, the reset ports, the reset X, reset release and read latency simulations, and the scan shift simulation (9 chains in 267 s).

The two markers lie at the corners of two ``DRCFILL`` boxes on VSS, at 260.553 to 260.607 um and 265.953 to 266.007 um across, 83.936 to 84.224 um up, which the final stage adds after routing to fill the M6 pads of the bank grid's via stacks (run 8's M6.AUX.3 bends). Its comment held that the fill adds only corners inside the area that the router kept clear. Here the router had run ``u_corr[5]/_00684_`` on M6 within spacing of those corners, because it routed beside the unfilled pads. Run 9's routing happened to leave them clear. The fill must therefore be in place before detailed routing, or the signal nets that come within spacing of a new fill box must be routed again after it, which the ECO stage can do with the nets held as it already does. Neither is written yet.

The ECO stage found nothing to repair, so its reroute and checker rounds, including the checker's new child session, did not run on this database.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Notes
   * - synthesis
     - 11.5 min
     -
   * - floorplan
     - 2.9 min
     -
   * - global placement and scan stitching
     - 12.8 min
     -
   * - repair and detailed placement
     - 4.8 min
     -
   * - clock tree
     - 23.0 min
     -
   * - global routing and repair
     - 59.5 min
     -
   * - total through global routing
     - 1 h 54 min
     - against 2 h 45 min for the same stages of run 9
   * - detailed routing
     - 2 h 3 min
     - started 13 minutes after global routing, once run 9c's sign-off run had ended
   * - ECO
     - 5.7 min
     - nothing to repair
   * - final
     - 11.1 min
     -
   * - ``make signoff``
     - 46.4 min
     - sign-off at ``-j 12`` and the project checks side by side
   * - total
     - 5 h 14 min from the clone to the verdict
     - 5 h 1 min without the 13 minutes that detailed routing waited for run 9c's sign-off run; the flow aims at five hours

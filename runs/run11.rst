Run 11: a clean run with new ends on the leaf ladders
=====================================================

Run 11 is ``make`` from a clean clone of commit 89256f8 at ``NUM_CORES=12``, in stages: ``make grt``, then ``make route``, beside run 9c's ECO stage and sign-off run. Against run 9's inputs it changes only the leaf ladders of the clock balance step, which now end in the slower flavour (RVT) of the smallest cell and the faster one (SLVT) of the largest. On run 9's final database a ``BUFx2`` leaf of six flops at the low end of its ladder had set the skew at SS to 61.6 ps.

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

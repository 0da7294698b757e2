RTL verification
================

The block was verified at RTL with the self-checking testbench ``pdaf_wsched_tb`` and the sign-off command's ``design``, ``bench``, ``coverage`` and ``mutants`` checks, with ``NUM_CORR`` = 6. Every case file was regenerated with ``python3 model/gen_cases.py``, and ``python3 model/pdaf_model.py tests/cases/*.hex`` replays all nine against their expected results. The model's own test, ``python3 tests/model/test_model.py``, passes its 58 checks.

You can repeat the sign-off part with::

    signoff run signoff/pdaf_wsched.toml --only design,bench,coverage,mutants

Bench runs
----------

All twelve runs pass and take 2.7 s together in a plain Verilator build (the 40 s budget covers the mutant and coverage builds as well).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - What it adds
   * - ``+test=workload +case=workload``
     - Four wraps of the band, windows of every size, an apply in mid-case.
   * - ``+test=throughput +case=throughput_a`` (``_b``, ``_c``) ``+full_rate``
     - The throughput figure, held to 1700 x 8 / ``NUM_CORR``.
   * - ``+test=edges +case=edges``
     - Shifts at -40 and +40, column limits, rejections.
   * - ``+test=stream +case=stream``, and again with ``+full_rate``
     - 16-row and 15-row windows that become ready as the writer wraps. At full rate a correlator receives its next window in the cycle its previous one leaves the compute side.
   * - ``+test=outstanding +case=outstanding +seed=3``
     - ``dsc_ready`` low at 32 outstanding. This seed lets one correlator hold two windows at once.
   * - ``+test=filter +case=filter +early_apply``
     - Filter arithmetic, flat curves, gains and products saturated in both signs, and every apply sent while windows are still in flight.
   * - ``+test=evict +case=evict``
     - Eviction at acceptance and while queued, and a full queue of 16 evicted in one cycle.
   * - ``+test=resets``, ``+test=ring``
     - Each reset alone and together in mid-traffic, and the ring node's framing and apply handshake.

Changes to the stimulus
-----------------------

The filter case had no flat curve. Rows 12 to 15 of the band now have a left level of 100 above column 299 and right samples of 100 only on columns 339 to 371, so a 32-column window at ``x0`` = 340 matches exactly at shifts -1 and 0. Two windows use it, one with both minima inside a pass and one with the pair across the boundary between two passes. Both give the flat flag in the model and in the RTL.

The filter case also starts two subjects with ``P0_V`` = -1.0, which makes ``P01'`` negative, and sets ``R`` so that ``S`` is 1 lsb and then 2.0. The first reaches negative saturation in the divider and in the multiplier, and the second a negative gain inside the range. These branches were not reached before.

The bench now drives random values on the data inputs of the phase, descriptor and ring ports while their valid is low. It can also send an apply before the results of the windows ahead of it have returned (``+early_apply``), which is the only way an apply meets running traffic.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - After
     - Bar
   * - Lines
     - 99.44 % (1249 of 1256)
     - 100 % (1256 of 1256)
     - 90 %
   * - Branches
     - 97.98 % (436 of 445)
     - 99.55 % (443 of 445)
     - 90 %
   * - Mutants, all
     - 27 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants, control
     - 16 of 20
     - 18 of 20
     - 14 of 20

The two branches left are the ``test_mode`` bypass in ``pdaf_reset_sync`` and a fourth word inside one ring packet in ``pdaf_ring_node``. The interface page does not say what the node does with a packet longer than three words, so no check of it was added.

Each survivor of the first run, and the test that now catches it:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 19
     - ``u_sched.evict_pick``: one entry is always blocked from eviction.
     - Caught by ``evict``, whose full queue of evicted windows never drains (watchdog).
   * - 94
     - ``u_writer.head_row`` reloads while word 0 is held at the head.
     - Caught by the random idle bus: the apply never completes in ``filter``, and ``stream`` gets a wrong result.
   * - 28
     - ``u_corr[3]`` window count never reaches 2.
     - Caught by ``outstanding`` with seed 3 (watchdog). Seed 1 does not catch it.
   * - 102
     - ``u_corr[1]`` takes a new window into the wrong queue entry when it arrives as the last one leaves.
     - Caught by ``stream`` at full rate (watchdog).
   * - 9, 90
     - The clock gate test enable of one correlator entry stuck at 0, and the reset bypass of one arbiter stuck in test mode.
     - Still survive. Both change the block only while ``test_mode`` is 1, which is the scan shift mode. The arbiter's order is a total order from any pointer value, so a missing reset there cannot change a result. Both belong to the scan shift simulation on the netlist.
   * - 104
     - ``u_track.idle`` ignores ``filter_busy``.
     - Still survives. An apply can then copy the new set while the last window is in the filter pipeline. The filter reads the parameters only when a subject is started or a gain run begins, both before the copy, and the load marks every subject for a fresh gain run that the acknowledge waits for. No port shows a difference in any run tried (``+early_apply`` on the filter and workload cases, random result stalls).

Sizing
------

The three throughput cases were run with ``NUM_CORR`` set to 6, 7, 8, 9 and 10 in copies of the RTL. The window runs from the first descriptor to the 32nd result, with the band resident.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - ``NUM_CORR``
     - Bound
     - Set a
     - Set b
     - Set c
     - Verdict
   * - 6
     - 2,266
     - 2,052
     - 2,024
     - 2,012
     - pass
   * - 7
     - 1,942
     - 1,845
     - 1,757
     - 1,789
     - pass
   * - 8
     - 1,700
     - 1,560
     - 1,533
     - 1,583
     - pass
   * - 9
     - 1,511
     - 1,625
     - 1,574
     - 1,577
     - fail
   * - 10
     - 1,360
     - 1,610
     - 1,642
     - 1,599
     - fail

At 9 and 10 the figures are no better than at 8, because eight banks deliver at most eight words a cycle, and the scaled bound is missed.

Open items
----------

* Mutants 9, 90 and 104 survive, for the reasons above.
* The ``test_mode`` path of the reset synchronizer is not simulated at RTL.
* The handling of a ring packet longer than three words is not specified or tested.
* The catch of mutant 28 depends on the bench seed. A case that issues bursts of short windows to every correlator would catch it without one.
* Gate-level simulation and the scan shift simulation were not run here.

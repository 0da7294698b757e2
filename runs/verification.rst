RTL verification
================

The block was verified at RTL with the self-checking testbench ``pdaf_wsched_tb`` and the sign-off command's ``design``, ``bench``, ``coverage`` and ``mutants`` checks, with ``NUM_CORR`` = 6. ``make check-cases`` regenerates every case file and finds them equal to the committed ones, and ``python3 model/pdaf_model.py tests/cases/*.hex`` replays all nine against their expected results. The model's own test, ``python3 tests/model/test_model.py``, passes its 58 checks.

You can repeat the sign-off part with::

    signoff run signoff/pdaf_wsched.toml --only design,bench,coverage,mutants

Bench runs
----------

All twelve runs pass in ``signoff run signoff/pdaf_wsched.toml --only design,bench,coverage -j 3`` on commit 86ffe4b. Their simulation takes 1.7 s together (``rtl_simulation_s``), of which the ``outstanding`` run takes 0.10 s. Sign-off asks for less than 40 s, because the gate-level and mutant checks repeat the runs.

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
     - ``dsc_ready`` low at 32 outstanding. A burst of 40 one-word windows at the end keeps every correlator at two queued windows with its request side idle while more windows wait to issue.
   * - ``+test=filter +case=filter +early_apply``
     - Filter arithmetic, flat curves, gains and products saturated in both signs, and every apply sent while windows are still in flight.
   * - ``+test=evict +case=evict``
     - Eviction at acceptance and while queued, and a full queue of 16 evicted in one cycle.
   * - ``+test=resets``, ``+test=ring``
     - Each reset alone and together in mid-traffic, a ring reset at each ``ring_clk`` edge around the end of the core reset in the ring domain, and the ring node's framing and apply handshake.

Changes to the stimulus
-----------------------

The outstanding case ends with a second band, whose rows all carry a shift of -3.4, and a burst of 40 windows of one word, one row and one pass at ``sbase`` = -8. In the model 35 of them have an interior minimum, 4 are flat and 1 is at an edge. Each interior minimum holds the line fit for 10 cycles, while a correlator needs only a few cycles for such a window, so the four curve slots fill and the pass sums wait at the correlators. A correlator then holds one window whose first step waits for the previous pass to be taken and a second one whose reads are done. A probe in a scratch copy of the RTL counted 165 cycles in which ``u_corr[3]`` held two windows with its request side idle, against 3 in the case without the burst.

This is the state that mutant 26 needs. With bit 1 of ``u_corr[3].queue_count``'s next value stuck at 0, the queue reads empty while it holds two windows, so ``free`` rises and a third window overwrites ``window_queue[0]`` before it has been computed. With the mutant applied by hand to ``u_corr[3]`` in a scratch copy and Verilator's assertions off, all twelve runs of the earlier cases passed. With the burst, a window with sequence number 8 overwrote the queued window 31 at 13,158 ns, nothing moved at the ports after 13,422 ns, and the outstanding run failed::

    [   323.870 ns] play outstanding: 88 descriptors
    ERROR at 60462.276 ns: watchdog: nothing moved at any port for 40000 cycles
    BENCH FAIL: 1 errors in test outstanding

The hand-applied mutant failed at bench seeds 1 to 8 when the burst held 32 or more windows, and passed at seven of the eight with 24. The unmutated RTL passed all twelve runs with the new cases.

The filter case had no flat curve. Rows 12 to 15 of the band now have a left level of 100 above column 299 and right samples of 100 only on columns 339 to 371, so a 32-column window at ``x0`` = 340 matches exactly at shifts -1 and 0. Two windows use it, one with both minima inside a pass and one with the pair across the boundary between two passes. Both give the flat flag in the model and in the RTL.

The filter case also starts two subjects with ``P0_V`` = -1.0, which makes ``P01'`` negative, and sets ``R`` so that ``S`` is 1 lsb and then 2.0. The first reaches negative saturation in the divider and in the multiplier, and the second a negative gain inside the range. These branches were not reached before.

The bench now drives random values on the data inputs of the phase, descriptor and ring ports while their valid is low. It can also send an apply before the results of the windows ahead of it have returned (``+early_apply``), which is the only way an apply meets running traffic.

The resets test now begins a ring reset 1 ns after each of the first five ``ring_clk`` edges after a core reset ends, with a set staged whose ``R`` is 0x800000. The specification counts a ring reset that begins before the third edge as together with the core reset, so the staging set returns to its defaults, and a later one keeps the staged set. An update window after an init window on one subject tells the two apart, since it carries the saturated flag only when ``R`` is negative. No run placed a ring reset near the end of the core reset before, so the release of the core reset in the ring domain was not checked.

Coverage and mutants
--------------------

Coverage comes from ``signoff run signoff/pdaf_wsched.toml --only design,bench,coverage -j 3``, and the mutant figures from ``signoff run signoff/pdaf_wsched.toml --only mutants -j 3``, both on commit 86ffe4b. The mutant check took 380 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Bar
   * - Lines
     - 100 % (1282 of 1282)
     - 90 %
   * - Branches
     - 99.78 % (454 of 455)
     - 90 %
   * - Mutants, all
     - 29 of 30
     - 26 of 30
   * - Mutants, control
     - 19 of 20
     - 14 of 20

The branch left is the arm of ``pdaf_ring_node`` that holds the word count at the fourth word of a packet. The interface page says that the node acts on the first three words of a longer packet, but no run sends one.

Mutant 26 is caught by the ``outstanding`` run, by the watchdog at 60462.276 ns, as in the hand-applied copy above.

The two survivors cannot be seen at the ports in any use that the specification allows, so they stay listed:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Status
   * - 17
     - ``u_core_reset_ring.stage2`` is never reset, so ``rst_n`` clears only the first stage of the core reset's synchronizer in the ring domain.
     - Survives. The specification (Clocks, resets and modes) requires every reset to be held for at least 16 ``ring_clk`` cycles, and the integration notes (Clocks and resets) ask for both clocks to run through it. At each ``ring_clk`` edge of the reset the second stage takes the cleared first stage, so the mutant's state equals the real one when ``rst_n`` rises. In a scratch copy of the bench, core reset pulses of 0.4 ns between two ``ring_clk`` edges, which the specification does not allow, gave the same results and counters on both designs. The only difference was that ``dsc_ready`` reopened 175 ns after the pulse instead of 194 ns, and no latency is specified for it. The reset pairing test checks the nearest behaviour that the specification gives, the release at the third edge.
   * - 105
     - ``!filter_busy`` stuck at 1 in ``u_track.idle``.
     - Survives. An apply copies the set only when the drained count is zero, and that count reaches zero two cycles after the last result has left the port. The filter holds only windows whose results have not left the port, so it is never busy while the count is zero, and the idle term never decides. A probe in a scratch copy of the RTL counted no cycle with ``drained`` high and the filter busy in any of the twelve runs, the burst included.

The reset pairing test was checked against a bench whose boundary was moved by one edge. With the boundary at the second edge the resets run failed at the ring reset two edges after the core reset, and with it at the fourth edge it failed at three edges::

    ERROR at 96944.148 ns: result 2 of the case differs
        expected 110f000000000000: seq 1 subject 7 flags 11 defocus 000000 velocity 000000
        received 010f000000000000: seq 1 subject 7 flags 01 defocus 000000 velocity 000000
    ERROR at 96945.324 ns: ring reset 2 ring edges after the core reset: the active set is not the staged one

    ERROR at 97760.292 ns: result 2 of the case differs
        expected 010b000000000000: seq 1 subject 3 flags 01 defocus 000000 velocity 000000
        received 110b000000000000: seq 1 subject 3 flags 11 defocus 000000 velocity 000000
    ERROR at 97761.468 ns: ring reset 3 ring edges after the core reset: the active set is not the default one

With the boundary at the third edge, as specified, the run passes::

    [ 96945.324 ns] ring reset 2 ring edges after the core reset: the default set is active
    [ 97761.468 ns] ring reset 3 ring edges after the core reset: the staged set is active

Earlier stimulus changes and the survivors that they answered, from a draw of an older RTL:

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

Unit benches
------------

``make unit`` runs the unit benches of the configuration, correlator, scheduler and track units, and Verilator builds them with ``NUM_CORES`` threads (4 by default). The track bench now fails when nothing has moved for 50,000 cycles and names what it was waiting for, and ``tests/unit/track/run.sh`` stops any run that is still going after ``TRACK_RUN_SECONDS`` (60 s by default). A vector file with a window that never receives its passes, followed by a parameter load, used to hang the bench. It was stopped after 30 s with no output, and it now fails at once::

    FAIL: watchdog, nothing moved for 50000 cycles at cycle 50133 while waiting for the unit to go idle before the parameter load on line 2 (0 of 0 results)
    TRACK TEST FAIL

With ``TRACK_RUN_SECONDS=0.001`` every track run was stopped and reported as ``FAIL: curve +seed=1 still running after 0.001 s, stopped``. ``NUM_CORES=2 make unit`` passed every unit bench in 1 min 53 s.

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

* Mutants 17 and 105 survive, for the reasons above.
* No run sends a ring packet of more than three words.
* Gate-level simulation and the scan shift simulation were not run here.

Hand-off constraints on run 12
==============================

The block's constraints count every port budget from the clock arrival at one register near the mean arrival of its clock. ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl`` picks that register at each corner and returns it as a ``-reference_pin``. A chip team's timer has no such script, so ``make views`` now writes one SDC file for each mode and corner with ``scripts/write_handoff_sdc.tcl``, in which every port delay is a plain number from the clock edge at the port. An input delay is the budget plus the late (``-max``) or early (``-min``) clock arrival at the reference register, and an output delay is the budget minus it. ``scripts/check_handoff_sdc.sh`` (``make check-handoff-sdc``) then times the final netlist with each file in OpenSTA and compares the slacks with those of the block's own constraints on the final database.

With the reference pin in place, OpenSTA times an output against the clock arrival at the reference register on the same side as the launching clock path, late for setup and early for hold, and it takes no reconvergence credit between the two. The setup path to ``res_data[0]`` at SS in the functional mode, in a session that had picked ``u_corr[2]/buffer[22]$_DFF_P_``, ends like this::

     0.939 1540.337 ^ u_corr[2]/buffer[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -35.000 1505.337   clock uncertainty
     0.000 1505.337   clock reconvergence pessimism
  -640.000  865.337   output external delay

Its arrival of 364.337 ps at that register is the late one, the same that an input delay on that pin adds for ``-max``. The output delays therefore take the same side of the arrival as the input delays, and no per-path credit is lost when the pin is replaced by a number.

What was run
------------

The writer ran on run 12's final database and the views' parasitics, with the same loop as the ``views`` rule, at one thread and with two sessions side by side. Its output went to a scratch views folder whose other files link to run 12's views. ``make views`` itself was not run. Each session took 237 to 325 s and peaked at 2.4 GB.

The writer reads the parasitics before the constraints as well as after them, as sign-off does. Read after them only, as ``scripts/timing_session.tcl`` does, the functional mode at SS picked ``u_corr[2]/buffer[22]$_DFF_P_`` instead of sign-off's ``u_track/u_reorder/subject[10][2]$_DFFE_PP_``, because the pick was then made on the clock arrivals without parasitics. The reference registers that the writer picked are these (late and early arrival in ps):

.. list-table::
   :header-rows: 1
   :widths: 12 36 16 30 16

   * - Mode, corner
     - ``clk`` register
     - ``clk`` arrival
     - ``ring_clk`` register
     - ``ring_clk`` arrival
   * - func SS
     - ``u_track/u_reorder/subject[10][2]$_DFFE_PP_``
     - 363.4179, 311.1467
     - ``u_ring/status_counts[36]$_SDFFE_PP0P_``
     - 415.5566, 362.4670
   * - func TT
     - ``u_corr[2]/buffer[346]$_DFF_P_``
     - 274.2793, 233.9516
     - ``u_ring/staging[32]$_SDFFE_PP0P_``
     - 317.7340, 277.4865
   * - func FF
     - ``u_sched/entry_y0_high[30]$_DFFE_PP_``
     - 221.9297, 192.5301
     - ``u_ring/u_snapshot_sync/q$_SDFF_PP0_``
     - 261.4117, 229.4517
   * - shift SS
     - ``u_track/u_reorder/position[28][2]$_DFFE_PP_``
     - 363.5197, 311.9620
     - as func SS
     - as func SS
   * - shift TT
     - ``u_track/u_reorder/fraction[21][0]$_DFFE_PP_``
     - 272.5645, 235.0339
     - as func TT
     - as func TT
   * - shift FF
     - ``u_sched/entry_window[320]$_DFFE_PP_``
     - 220.9938, 191.8145
     - as func FF
     - as func FF

In the functional mode all six picks are the registers that run 12's sign-off named in its own copy of the constraints. In the shift mode the ``ring_clk`` picks agree too, but sign-off picked the functional mode's ``clk`` register at every corner. Sign-off reads its own copy of the sequential Liberty files, in which the clock gates' timing arcs lack a ``when`` condition, and the writer reads the kit's files. The cause of the different pick was not isolated further.

Read-back
---------

``scripts/check_handoff_sdc.sh`` ran at ``THREADS=2`` and took 1,947 s for the six modes and corners. For each one it times the block's own constraints on ``final.odb`` in OpenROAD, read as sign-off reads them, and the hand-off file on ``pdaf_wsched.v`` in OpenSTA (``sta``) without ``sdc.tcl``, both with the views' SPEF. It compares the setup and hold slack of every endpoint and every port and the worst slack of every path group. It fails on a difference over 0.01 ps, on a slack that one side has and the other lacks, and on a session that stops or reports an error. The largest difference on run 12 was 0.0010 ps. That is about one step of the timer's single-precision times between 7.5 and 15 ns, where the shift mode's required times lie (0.0009 ps), so the tolerance leaves ten such steps and still catches any change of a budget by more than 0.01 ps. The worst slacks of each group agree as follows (ps, block and hand-off equal to the last digit except where two values are given):

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 10 14 10 12 10

   * - Mode, corner
     - ``clk`` setup
     - ``clk`` hold
     - ``grant_loop`` setup
     - ``grant_loop`` hold
     - ``ring_clk`` setup
     - ``ring_clk`` hold
     - path delay setup
     - Largest difference
   * - func SS
     - 30.1338
     - 19.5388
     - 326.4508
     - 36.1460
     - 2549.0834
     - 34.8738
     - 762.3699
     - 0.0005
   * - func TT
     - 206.5854, 206.5855
     - 15.7384
     - 576.8657
     - 22.9204
     - 2661.8636
     - 18.9777
     - 825.6985
     - 0.0003
   * - func FF
     - 279.9144
     - 1.5193
     - 713.5418
     - 14.0948
     - 2717.1256
     - 10.8807
     - 859.2220
     - 0.0005
   * - shift SS
     - 6396.4883
     - 20.3654
     -
     -
     - 6448.1349, 6448.1354
     - 34.8738
     - 805.2656
     - 0.0005
   * - shift TT
     - 6567.8037
     - 15.8252
     -
     -
     - 6595.2954
     - 18.9777
     - 868.5019
     - 0.0010
   * - shift FF
     - 6656.8094
     - 1.5193
     -
     -
     - 6679.3931, 6679.3940
     - 10.8807
     - 900.9954
     - 0.0010

Each functional run compared 80,292 endpoint, 548 port and 7 group slacks, and each shift run 39,832, 532 and 5. The ``asynchronous`` and ``gated clock`` groups hold no path in either mode. OpenROAD lists 40,196 endpoints on the database and OpenSTA 60,371 on the netlist. The extra ones are mostly scan-enable pins that case analysis holds constant, and every endpoint that only one side lists is unconstrained on that side. In the functional mode, 20 port rows (``dsc_data[45]`` to ``dsc_data[63]``, which drive nothing, and ``scan_en``, held at 0) carry minus their input delay. That is the timer's pin slack of an input that reaches no endpoint, not a path, and it is the same on both sides.

A second full run of the check with the committed scripts, after the last edits to the comparison's messages, passed with the same figures.

The check was shown to fail on a hand-off file with one budget changed. In a copy of ``pdaf_wsched_func_slow.sdc`` the phase stream's ``-max`` input delay went from 833.4179 to 834.4179 ps, as for a budget of 471 ps. With ``MODES=func CORNERS=SS`` the check stopped in 373 s::

    compare: func_SS: 80292 endpoint, 548 port and 7 group slacks, largest difference 1.0001 ps (endpoint u_writer/head_col[0]$_DFFE_PP_/D setup)
    FAIL func_SS: endpoint u_writer/head_col[0]$_DFFE_PP_/D setup, block 377.7302, hand-off 376.7301 (ps)
    FAIL func_SS: 199 slacks differ by more than 0.01 ps
    check_handoff_sdc: FAIL

The read-back also refuses a file that still sources the sign-off tool's script (``FAIL constraints/func.sdc mentions /opt/signoff``).

``scripts/check_views.sh`` ran on the scratch views folder with the six new files and passed in 122 s at one thread. Each timing model was read with its own corner's file of each mode.

Open points
-----------

In the shift mode, with the kit's Liberty files, 9,800 registers get no clock arrival, so their scan inputs and data pins are unconstrained. Of them 9,792 are in the correlators, whose registers sit behind clock gates (``u_corr[2]/buffer[346]$_DFF_P_`` behind ``u_corr[2]/g_entry[5].u_entry_gate/u_icg_leaf_0``, for one), and 8 are in the scheduler and the crossbar. Both sides of the check agree on this at every corner (19,918 constrained setup endpoints against 40,152 in the functional mode), so it is a gap of the kit's Liberty view and not of the hand-off files. Sign-off's own copy of the sequential Liberty drops the clock gates' ``when`` condition, and in that view the shift mode's reference register at TT is ``u_corr[2]/buffer[346]$_DFF_P_``, one of those registers. A chip team that times the shift mode with the kit's files will not see these 9,800 registers either. The cause was not isolated beyond this.

The numbers hold only for the clock tree that they were measured on, and sign-off itself was not run with the hand-off files. The slacks on the timing models with the hand-off files were not compared with the block's.

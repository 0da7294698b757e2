Detailed routing memory
=======================

On run 12 the detailed router reached 46.3 GB at 12 threads, and it stayed near 40 GB through the later passes. These trials looked for what holds that memory. Each ran the router on run 12's globally routed database with the settings of the detailed routing stage (pad fill first, ``-droute_end_iter 20``), in a process of its own, and each was stopped once its resident memory passed 24 GB. Resident memory was sampled every 15 s, and the router's per-worker debug lines (``set_debug_level DRT autotuner 1``) gave the number of finished workers at each sample.

Pin access was run once (18.4 min at 8 threads) and its database saved, and the later trials read the access points from it with ``-no_pin_access``. They repeated run 12's track assignment exactly (608,168 and 446,429 wires, 62,554 and 120,929 in the second step). The only trial that got past the first batch ran on a scratch copy without the rail vias (below), and it too reported run 12's 7,290 markers after that batch.

Cause
-----

The router works through each pass in four batches, one per colour of a checkerboard of 7 by 7 GCell workers, so on this die a batch holds 855, 798, 840 and 784 workers in turn. The router's public source shows that every worker keeps its data until the whole batch has ended, including its own design-rule checker with a copy of every shape within about 2 um of the worker. Memory therefore grows by a fixed amount for each finished worker, whatever the thread count, and falls back only when a batch ends.

The growth is live data, not memory that the allocator holds back. At 8 threads, ``malloc_stats`` called into the running router showed the glibc arenas almost entirely in use:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Point in pass 0
     - Resident
     - Arena total
     - In use
     - Free
   * - 305 workers finished
     - 13.2 GB
     - 12.09 GB
     - 12.07 GB
     - 20 MB
   * - 600 workers finished
     - 24.0 GB
     - 18.92 GB
     - 18.90 GB
     - 19 MB

The rest of the resident memory at 600 workers was large blocks that glibc maps on their own, which are also in use. When a batch ends, glibc keeps the freed memory and hands it to the next batch. This explains why run 12 stayed near 40 GB in passes 3 to 6, where few workers route, but it does not raise the peak.

Memory against finished workers in pass 0:

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Trial
     - 150 workers
     - 300
     - 450
     - 600
     - 10% of pass 0
   * - 4 threads
     - 6.5 GB
     - 12.2 GB
     - 18.3 GB
     - 23.2 GB
     - 12.8 GB, 6.1 min
   * - 8 threads
     - 7.4 GB
     - 12.8 GB
     - 19.1 GB
     - 24.0 GB
     - 13.6 GB, 3.2 min
   * - 8 threads, glibc tuned (below)
     - 7.4 GB
     - 12.9 GB
     -
     -
     - 13.6 GB, 6.5 min
   * - 12 threads (run 12)
     -
     -
     -
     - 26.4 GB at 655
     - 14.9 GB, 2.5 min

From 300 to 600 workers each finished worker added about 37 MB. So the peak of a pass is about 855 workers' worth of data above the 3 to 4 GB that the router holds before routing, and more in the later batches, whose workers find their neighbours already routed.

What a worker holds
-------------------

The checker's share was measured with ``drt::check_drc``, which builds the same 7 by 7 GCell checker workers and also keeps them until its batch ends. Over the west 56 um of run 12's routed database (about 435 workers, 8 threads) it grew from 1.5 GB to 13.3 GB, about 27 MB a worker.

Most of it is the grid's M1 to M2 rail vias. The M1 and M2 follow-pin rails overlap along their whole length, and ``add_pdn_connect -layers {M1 M2}`` fills that overlap with cuts, 4.46 million V1 cuts in 1,698 arrays. The router's shape query shows them::

    [INFO DRT-0033] M1 shape region query size = 2828771.
    [INFO DRT-0033] V1 shape region query size = 4758566.

On a scratch copy without those 1,698 arrays, the same check grew by about 10 MB a worker instead of 27, and the router grew by about 21 MB a worker instead of 37. The two differences agree, so the rail cuts sit in the checker copies that the workers keep. The router on that copy reached 18.9 GB near the end of its first batch, about 22.6 GB in its second, and passed 24 GB late in its third.

The other suspects are small beside this. V5 to V8 hold about 110,000 cuts in all, the bank grid's via stacks among them, the pad fill adds 132 boxes on M6, and the 1.34 million guides are read before routing, when the router holds 3 to 4 GB in all. None of these was removed on its own.

Settings tried
--------------

* Threads: at equal progress 4, 8 and 12 threads hold the same memory within about 2 GB, part of which is the memory held before routing (3.0 GB at 4 and 8 threads, 4.1 GB on run 12). Fewer threads only make the stage slower.
* glibc: ``GLIBC_TUNABLES=glibc.malloc.arena_max=2:glibc.malloc.trim_threshold=0:glibc.malloc.mmap_threshold=65536`` is honoured by the router (``malloc_stats`` listed 2 arenas instead of 8). It changed nothing at equal progress, and the first 10% of pass 0 took twice as long, although other work shared the machine in both trials. The legacy ``MALLOC_*`` variables were not tried on their own, since they set the same parameters.

No setting of the stage brings the peak under 32 GB, and the flow is unchanged.

What would
----------

* In the router, the checker could be released when each worker finishes, as the router already does for the workers that it sends to other machines. That would remove about 27 of the 37 MB that each worker keeps, for a peak estimated near 15 to 20 GB at any thread count. This is a change to the tool.
* In the grid, fewer cuts between the M1 and M2 rails (a cut pitch on the M1 to M2 connection) would shrink every checker copy in proportion. With none at all the router held about 40% less at equal progress, and a whole run on that basis would peak near 27 to 29 GB (an estimate). The grid's IR drop and rules would have to be checked again, and none of that was done.
* The router's distributed mode sends workers to other processes and keeps only their results. In this build its Tcl wrapper cannot accept ``-cloud_size`` (the check reads ``keys(-cloud keys(-cloud_size)``), so it was not tried.

Until one of these lands, a whole run at 12 threads should be expected to peak at about 46 GB again, and the router must run alone on the machine.

Not run
-------

No trial ran at 12 threads or past 24 GB, so the later batches of the full design and pass 1, where run 12 peaked, were not measured here, and the figures for them above are estimates. The rail-via figures come from scratch copies of the database, which are not routing results. The bank grid's via stacks, the pad fill and the guides were not removed one by one.

014: a fanout limit in the placement's repair
=============================================

Run 014 is the flow of commit 109e921 from run 013's global placement, which
that commit does not change. It carries the two changes of trial 014 in run
013's record: ``repair_design`` after placement runs under a fanout limit of
32, so that it builds nets of many loads as trees by region, and the scan
reorder after the tree leaves the buffers that it unloads in place. The
stages ran by ``make`` in the stage folder on eight threads (placement 11
minutes, tree 11, global route 10), beside repair trial ``E7`` on six.
Run 013's stage folder was kept as ``build/villena_tmu_013``.

Each stage read the same figures as the trial, to the last digit:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - cells
     - overflow
   * - placement
     - -0.198
     - -59.099
     - -0.009
     - 159,507
     -
   * - clock tree and repair
     - -0.193
     - -69.448
     - +0.003
     - 180,679
     -
   * - global route
     - -0.268
     - -141.800
     - -0.063
     - 181,040
     - 0

The tree stage's repair passed without ``ORD-2018``, and its hold repair
inserted 10,452 buffers for 5,856 endpoints. The global route is 2,001,160 um
long and leaves 266 slew misses (worst 769 ps on scan inputs of the summary
array).

Detailed routing
----------------

``make build/villena_tmu/5_2_route.odb FLOW_THREADS=14`` started at 03:21
and was stopped at 05:18 in its fourteenth iteration, because the ten
iterations left would not have ended before the session did. The router
writes nothing before it ends, so the run left no routed database. The
markers fell more slowly than in run 013, whose route is 13% shorter:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers, run 013
     - markers, run 014
     - minutes, run 014
   * - 0
     - 66,992
     - 80,553
     - 17
   * - 1
     - 17,955
     - 29,550
     - 27
   * - 2
     - 17,280
     - 29,866
     - 19
   * - 3
     - 1,918
     - 5,901
     - 12
   * - 4 to 8
     - 759, 448, 251, 164, 126
     - 2,694, 1,451, 1,192, 997, 797
     - 2 to 5 each
   * - 9 to 12
     - 109, 80, 63, 52
     - 628, 509, 406, 386
     - 3 to 7 each
   * - 13
     - 49
     - 384 at 70%
     -

The peak was 47.6 GB in the first iterations, as in run 013. At this rate
the route would have needed all 24 iterations and about three hours.
The global route and the stages before it are in the stage folder, so the
next detailed route starts from them.

Second detailed route
---------------------

The next session ran the same target from the same global route, on 14
threads, from 05:37. It repeated the first attempt's markers to the last
digit through iteration 12 (386), and then fell by 5 to 15% an iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - minutes
   * - 0 to 3
     - 80,553, 29,550, 29,866, 5,901
     - 18, 28, 20, 12
   * - 4 to 12
     - 2,694 to 386 (as above)
     - 2 to 7 each
   * - 13 to 16
     - 352, 338, 317, 292
     - 10, 9, 10, 12
   * - 17 to 20
     - 292, 244, 232, 214
     - 6, 7, 6, 9
   * - 21
     - 211 at 90%
     -

The router's own peak was 47.7 GB, and the machine's swap held up to 30.6
GB beside it in iterations 1 and 2 (a sample every 30 seconds). From
iteration 12 on, each iteration kept about two of the 14 threads busy
(CPU time over elapsed time 2 to 2.5).

The route was stopped at 08:46, in iteration 21, because it would have
ended with about 180 markers, against 15 for run 013, and trial ``F1``
(next section) had found the cause. It left no routed database.

Trial F1: a fanout limit of 128
-------------------------------

The netlist before the placement's repair has 802 signal nets of more than
32 loads (a probe of the global placement that counts each net's loads):

.. list-table::
   :header-rows: 1

   * - loads
     - nets
     - loads in all
   * - 33 to 48
     - 93
     - 3,504
   * - 49 to 64
     - 132
     - 8,136
   * - 65 to 128
     - 524
     - 45,611
   * - 129 to 256
     - 29
     - 4,681
   * - 257 to 1,000
     - 7
     - 2,618
   * - over 1,000
     - 17
     - 47,148

The broadcasts whose chains limited run 013 are among the largest:
``era_pulse`` (1,178 loads), ``stamp_arrival[0]`` to ``[11]`` and
``stamp_era[1]`` (1,024 each) and ``stamp_era[0]`` (916), beside
``scan_en`` (28,707) and ``core_reset_n`` (2,927). A limit of 32 also split
the 749 nets of 33 to 128 loads: the placement's repair found 802 fanout
misses and inserted 13,653 buffers, against 8,393 in run 013.

Trial ``F1`` ran placement, tree and global route of the committed flow with
the limit at 128 (a scratch copy of the flow, eight threads, beside the
tail of the route above, which slowed the placement to 26 minutes). The
repair found 53 fanout misses and inserted 8,300 buffers:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns, SS), limit 32
     - WNS, limit 128
     - TNS (ns), 32
     - TNS, 128
     - cells, 32
     - cells, 128
   * - placement
     - -0.198
     - -0.263
     - -59.1
     - -79.5
     - 159,507
     - 154,154
   * - clock tree and repair
     - -0.193
     - -0.260
     - -69.4
     - -56.6
     - 180,679
     - 175,498
   * - global route
     - -0.268
     - -0.354
     - -141.8
     - -117.3
     - 181,040
     - 175,827

At the global route, trial F1 has hold -0.013 ns at FF (-0.063 ns at 32),
one slew miss (266), no overflow, and 1,789,668 um of wire (2,001,160 um;
run 013 1,767,328 um). Its layers' use is within a point of run 013's (M2
55.2%, M3 54.3%, M4 46.0%), where the limit of 32 had taken M3 to 56.9% and
M4 to 49.8%. Its worst setup path, like run 014's, lies inside the lookup
sequencer (``u_lookup/tag_row[4]_reg`` to
``u_lookup/decided_next_select[47]_reg``, 40 cells after the flop, with its capture clock
80 ps earlier than its launch clock), and not on a broadcast.

The limit of 128 is committed (d1d38d7). Trial F1's stages are that
commit's flow, and its detailed route is run 015.

The probe, run in ``openroad`` on ``3_1_global_place.odb``::

    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set n [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      # counted by the bands of the table above
    }

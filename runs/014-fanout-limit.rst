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

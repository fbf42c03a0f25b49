008: the RTL of place-03 through global routing
===============================================

The RTL of place-03 (151,265 cells after synthesis) was built with the flow of
run 007 up to the global route (``make build/villena_tmu/5_1_grt.odb
FLOW_THREADS=6``, 30 minutes from synthesis).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - utilization
   * - placement
     - -0.028
     - -0.298
     - -0.010
     - 159,057
     - 58.2%
   * - tree and functional repair
     - -0.063
     - -11.804
     - 0.001
     - 171,268
     - 62.8%
   * - global route, no repair
     - -0.352
     - -224.465
     - -0.118
     - 171,564
     - 62.8%

Placed timing at SS is within the target of -0.059 ns. The one-hot read
selects of place-03 also cut the routing demand: after five overflow
iterations the global route ends at::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          6615414       3512929           53.10%            16 / 17 / 13567

against 522,577 for run 007. The overflow is not zero, and no timing repair
was run on the global route, so detailed routing was not started. The power
grid of run 007, with its overlapping stacks, is unchanged here.

015: a fanout limit of 128 in the placement's repair
====================================================

Run 015 is the flow of commit d1d38d7 from run 013's global placement, which
that commit does not change. It differs from run 014 in one setting: the
placement's repair splits only nets of more than 128 loads into trees by
region, where run 014 split every net of more than 32 (run 014's record,
trial F1). The placement, tree and global route are trial ``F1``'s, made
with a scratch copy of that commit's flow in ``build/trial/F1`` on eight
threads, and the detailed route ran there on 14 threads from 08:46. The
stages were then linked into the stage folder, the stamps refreshed and the
stage outputs marked up to date with ``make -t``, and ``make signoff``
built the final stage from them.

The repair stage on the routed parasitics was not run: ``5_3_eco.odb`` is a
copy of the route, and ``5_3_eco.txt`` in the stage folder says so.

Up to the global route
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - cells
     - minutes
   * - placement
     - -0.263
     - -79.519
     - -0.009
     - 154,154
     - 26, beside run 014's route
   * - clock tree and repair
     - -0.260
     - -56.640
     - +0.008
     - 175,498
     - 10
   * - shift-mode hold
     - 
     - 
     - +0.006
     - 175,827
     - 2
   * - global route
     - -0.354
     - -117.330
     - -0.013
     - 175,827
     - 5

The placement's repair found 53 fanout misses and inserted 8,300 buffers in
1,811 nets (run 014: 802 and 13,653). The tree stage's hold repair inserted
10,585 buffers for 6,001 endpoints. The global route has no overflow, one
slew miss and 1,789,668 um of wire.

Detailed route
--------------

24 iterations in 1 hour 41 minutes (1 h 39 min in the router), ending with
one marker. The markers fell as run 013's did until iteration 12, and then
further:

.. list-table::
   :header-rows: 1

   * - iterations
     - markers, run 013
     - markers, run 015
   * - 0 to 3
     - 66,992, 17,955, 17,280, 1,918
     - 68,055, 18,324, 17,710, 2,203
   * - 4 to 8
     - 759, 448, 251, 164, 126
     - 774, 373, 210, 129, 96
   * - 9 to 12
     - 109, 80, 63, 52
     - 82, 59, 54, 54
   * - 13 to 23
     - 49 down to 15
     - 13, 13, 13, 5 (16 to 20), 1 (21 to 23)

The routed wire is 1,457,543 um with 2,090,797 vias. The router's own peak
was 47.7 GB, and the machine's swap held up to 27.4 GB beside it (a sample
every 30 seconds), as in runs 013 and 014 on the same thread count.

The one marker left is a short on M3 between ``u_summary/_053244_`` and VSS
at x 157.61, y 128.50 um. Run 013's route left a short on the same net, 70 nm
away (x 157.54 um), among its 15 markers, all of them on M3 beside the
supply stacks of the summary array.

The layout picture is ``015-route.png``.

Sign-off
--------

``make signoff JOBS=12 FLOW_THREADS=14``, started at 10:28 at commit 46cf0b1
(whose flow is d1d38d7's), built the final stage and the abstract, and then
ran the whole sign-off run with ``--record`` from 10:35 beside the
project's own checks, which all passed (``fourstate-final``,
``scan-shift``, ``test-scan-broken``, ``check-final``, ``clock-report``).

.. list-table::
   :header-rows: 1

   * - check
     - run 013
     - run 015
   * - setup, SS
     - -0.564 ns, 2,012 endpoints, 353.7 ns in all
     - -0.376 ns, 1,124 endpoints, 115 ns in all
   * - setup, TT and FF
     - -0.343 ns, -0.254 ns
     - -0.075 ns (76 endpoints), FF passes
   * - hold, FF
     - -0.010 ns, 83 endpoints
     - -0.035 ns, 187 endpoints
   * - hold, TT and SS
     - -0.001 ns (2), SS passes
     - -0.028 ns (74), -0.015 ns (17)
   * - slew misses, SS / TT / FF
     - 108 / 44 / 58, worst 0.374 ns
     - 71 / 3 / 4, worst 0.370 ns at SS
   * - capacitance misses
     - 0
     - 0
   * - LVS
     - 2 shorts
     - 1 short (VSS to ``u_summary/_053244_``)
   * - register clock-pin slew, TT
     - 40.0 ps
     - 36.2 ps (``make clock-report``)
   * - ``core_clk`` skew, SS
     - 105 ps
     - 91.5 ps, insertion 446 to 537 ps
   * - static IR drop
     - VDD 1.33%, VSS 1.30%
     - VDD 1.03%, VSS 1.46%
   * - utilization, final
     - 65.0%
     - 65.0% (171,150 cells, SLVT 0.4%)

The worst setup path at SS runs from ``u_classifier/append_segment[3]_reg``
to ``u_scoreboard/decided_snapshot_order[9]_reg``, and the worst at TT from
the port ``lkp_valid`` to ``u_lookup/queue_head_select[1]_reg``. The worst
hold path at every corner ends at ``u_summary/group_valid[77]_reg`` (D, or
SI at TT), from ``u_summary/all_valid[637]_reg`` and ``[638]``. The worst
slews at TT and FF are on the scan enable pins of two segment clock gates
(``u_summary/gen_segment[61].u_gate.u_icg/SE``, 0.327 ns at TT).

The verdict was SIGNOFF OPEN, with 25 checks passed and routing, lvs, slack
and electrical open under their rows in ``signoff/pending``, which now carry
this run's figures. The routing check read the router's one marker (a short
on M3 between VSS and ``u_summary/_053244_`` at 157.617, 128.520 um) and no
other, and the LVS check the same short. The DRC deck found no marker in
the 99 of 494 windows that it ran on. The run took 88 minutes, the routing
check last (5,266 s). Power on the workload was 52.3 mW at TT, and the
route 1,457,543 um long (sign-off's figures, in ``runs/signoff.csv``).

The short lies where the net crosses a VSS rail under a supply stack: its
driver ``u_summary/_110152_`` (``AO22x1``) sits in the row below the rail
and its load ``u_summary/_110156_/C`` (``OR5x1``) in the row above, both
under the stack's M3 to M6 landings (x 157.38 to 157.66 um), so that no M3
track through the rail is free there (a probe of the routed database).

Hold got worse than in run 013 (-0.035 ns against -0.010 ns at FF), and
the repair stage, which is meant for it, was not run on this route, for
lack of time in the session.

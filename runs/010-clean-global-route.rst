010: slew repair after the tree and a global route without overflow
===================================================================

Run 009's placement was kept. The clock tree stage and everything after it
were built again with two changes to the flow, the global route keeping 17% of
the tracks back for 25% (``flow/villena_tmu/route.tcl``) and a slew repair
after the chains are reordered (``flow/lib/cts.tcl``), with three more
detailed-route iterations (``flow/villena_tmu/detail.tcl``).

Clock tree
----------

In run 009 the chains reordered after the tree left 631 pins over the
320 ps slew limit, against 8 after placement, most of them scan inputs at
the end of long scan wires. ``repair_design`` now runs once the tree's
latencies are in the constraints::

   [INFO RSZ-0034] Found 246 slew violations.
   [INFO RSZ-0039] Resized 90 instances.
   [INFO RSZ-0038] Inserted 408 buffers in 246 nets.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - cells
     - slew misses
   * - clock tree and repair, run 009
     - -0.094
     - -16.901
     - +0.007
     - 171,688
     - 631
   * - clock tree and repair, run 010
     - -0.094
     - -11.887
     - +0.007
     - 172,102
     - 1
   * - shift-mode hold repair, run 010
     -
     -
     - +0.004
     - 172,279
     - 1

Global route
------------

With 17% of the tracks held back the route ended without overflow after its
fifteen iterations, in 20 minutes (``make build/villena_tmu/5_1_grt.odb``
settings, run on four threads in a scratch folder and copied into the stage
folder, see below)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1168713        744114           63.67%             0 /  0 /  0
   M3             1679579       1016964           60.55%             0 /  0 /  0
   M4             1244842        776535           62.38%             0 /  0 /  0
   M5             1208158        540255           44.72%             0 /  0 /  0
   M6              999844        394630           39.47%             0 /  0 /  0
   M7              914395        203272           22.23%             0 /  0 /  0
   Total          7215531       3675770           50.94%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - slew misses
   * - run 009, adjustment 0.25
     - 240
     - -1.531
     - -227.9
     - -0.448
     - 8,914
   * - run 009's tree, adjustment 0.17
     - 87
     - -0.566
     - -114.4
     - -0.162
     - 6,189
   * - run 010
     - 0
     - -0.353
     - -76.1
     - -0.098
     - 5,665

The worst path is now the lookup's admission of a decided context, where
three BUFx2 stages fan the decision out over the summary array and one of
them takes 408 ps into 38.5 fF of lower-layer wire::

   u_lookup/decision_context[0]_reg/QN (SDFHx1_ASAP7_75t_SL)              587.1
   u_lookup/_14610_/Y (BUFx2_ASAP7_75t_SL)       10   45.2 fF  256 ps     866.3
   u_lookup/_14677_/Y (BUFx2_ASAP7_75t_SL)       10   57.0 fF  214 ps    1299.6
   u_lookup/_14678_/Y (BUFx2_ASAP7_75t_SL)       10   38.5 fF  191 ps    1708.0
   u_lookup/admitted[62]_reg/D                                          1943.2
   slack (VIOLATED)                                                     -353.1

Four of every five slew misses are in the summary array, on nets of a few
loads that the route spreads over 90 um or more of M2 and M3.

Repair on the global route's parasitics was tried and stopped. With
``repair_design`` after the route, the first pass over 168,364 nets had
repaired none after 12 minutes. A stack of the process showed why: for each
buffer it inserts, the resizer asks the router to reroute the dirty nets
(``GlobalRouter::updateDirtyRoutes``, maze routing over the whole grid)
before it reads the next parasitics. The repair was turned off again, and
the same settings without it were run in a scratch folder; that database is
the one copied into the stage folder. Its script differs from the
committed one only in the order of lines inside the skipped repair block.
The slews and hold misses are left to a repair on the routed parasitics.

Detailed routing
----------------

``make build/villena_tmu/5_2_route.odb FLOW_THREADS=13`` ran nine
iterations (``-droute_end_iter 8``) in 3 hours 8 minutes, with the same
memory as run 009 (peak 47.7 GB, up to 29 GB more in swap during the first
iterations).

.. list-table::
   :header-rows: 1

   * - iteration
     - violations, run 009
     - violations, run 010
     - minutes, run 010
   * - 0
     - 132,242
     - 145,858
     - 34
   * - 1
     - 49,279
     - 65,296
     - 47
   * - 2
     - 48,136
     - 65,689
     - 39
   * - 3
     - 8,568
     - 17,640
     - 29
   * - 4
     - 3,583
     - 10,319
     - 12
   * - 5
     - 2,112
     - 7,063
     - 8
   * - 6
     -
     - 5,219
     - 7
   * - 7
     -
     - 4,046
     - 6
   * - 8
     -
     - 3,462
     - 6

The global route without overflow did not make the detailed route easier.
Every iteration left more than the same iteration of run 009, and the 3,462
markers after the ninth are more than the 2,112 that run 009 left after six::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     71      0     32      0      3      0      1
   EOL                  0    163      0     71      0     33      0      8      0      2      0
   Metal Spacing        2     84      0    331      0     11      0     11      0      9      0
   Short                0    451     23    900      1     91      2     13      0      4      0
   eolKeepOut           0    594      0    231      0    183      0     36      0      7      0

3,089 of them lie in x 25 to 150 um, y 100 to 175 um, the summary array,
as in run 009. With 17% of the tracks held back for 25%, the global route
packs more wires into the array's lower layers (M2 63.7% and M3 60.6% used),
and the router's shorts and end-of-line faults there are on M2 and M3. The
overflow count measures the global grid's edges and does not see the pin
access of the array's dense rows, which is what the detailed router fails
on. The next route must lower the cell density in the array itself rather
than the track reserve.

Finish
------

.. list-table::
   :header-rows: 1

   * - finish stage, flow's extraction
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - slew misses
     - capacitance misses
   * - run 009
     - -1.828
     - -434.8
     - -0.402
     - 15,956
     - 204
   * - run 010
     - -0.650
     - -162.8
     - -0.117
     - 13,885
     - 43

The worst path is the select of a decided segment into the scoreboard's
snapshot count. A BUFx2 drives ten loads over the summary array, 84.5 fF
with a 370 ps slew, and the next gate takes 589 ps::

   u_lookup/decided_next_select[57]_reg/QN (SDFHx1_ASAP7_75t_L)              569.8
   u_summary/_115716_/Y (BUFx2_ASAP7_75t_L)      10   84.5 fF  370 ps        721.2
   u_summary/_120041_/Y (AO22x1_ASAP7_75t_L)      1    1.3 fF               1309.7
   u_summary/_120050_/Y (OR5x1_ASAP7_75t_L)       1   42.2 fF  422 ps       1745.4
   u_scoreboard/decided_snapshot_count[2]_reg/D                            2285.9
   slack (VIOLATED)                                                        -649.6

The project's own checks on ``6_final`` (``make signoff JOBS=12
FLOW_THREADS=14``) all passed: ``fourstate-final`` (668 checks),
``scan-shift`` (16 chains, 27,605 flops, 1,849 bits each, 231 s),
``test-scan-broken`` (both broken copies rejected), ``check-final``
(55.9% at the floorplan, 63.2% final, SLVT 0.4%, 720 of 167,602 cells, all
350 pins on their sides and layers, signal wiring on M1 to M7) and
``clock-report``:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion min / mean / max (ps)
     - skew (ps), run 010
     - skew (ps), run 009
   * - SS
     - ``core_clk``
     - 459.0 / 510.0 / 664.9
     - 205.9
     - 496.5
   * - TT
     - ``core_clk``
     - 346.2 / 386.7 / 537.7
     - 191.5
     - 472.4
   * - FF
     - ``core_clk``
     - 281.6 / 318.1 / 467.1
     - 185.5
     - 459.3
   * - SS
     - ``ring_clk``
     - 150.7 / 153.5 / 176.2
     - 25.5
     - 22.2

Without the overflow iterations' detours the leaf clock nets keep their
tree, and the ``core_clk`` skew fell by more than half.

Repair on the routed parasitics
-------------------------------

A stage that repairs slews, setup and hold on the extracted parasitics of the
routed layout and routes the touched nets again is in ``flow/lib/eco.tcl``
(``make eco``, settings in ``flow/villena_tmu/eco.tcl``). It is not yet part
of the chain to ``6_final``. Its first half, up to the incremental global
route, was run on this run's ``5_2_route.odb`` in a scratch folder on three
threads, beside the sign-off run. Extraction and the three repairs took
19 minutes::

   [INFO RSZ-0034] Found 1981 slew violations.
   [INFO RSZ-0038] Inserted 1828 buffers in 1981 nets.
   [INFO RSZ-0094] Found 1216 endpoints with setup violations.
       final |  0 | 1192 | 11 | 0 | 0 | +0.0% | -91.659 | -82629.3 | -1011.9 | 42 | u_core_reset_in_ring/_4_/A
   [INFO RSZ-0046] Found 1528 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4162 hold buffers.
   [INFO FLW-0100] 7669 cells added, resized or moved; 13784 nets to route again

The repair read setup at -0.378 ns after the slew repair and -0.092 ns after
the setup repair, with 42 endpoints left, the worst of them on the reset's
bounded path into the ring-side synchronizer, and hold at FF from -0.146 ns
to +0.010 ns. These figures use placement estimates for the nets that the
repair changed, so they are not routed results. The incremental global
route of the 13,784 nets had not ended after 80 minutes, spent in the
router's maze search (``GlobalRouter::endIncremental``, then
``updateDirtyRoutes``), and the session ended with it still running. Its
detailed route, and a finish and sign-off run after it, were not run.

The whole sign-off run
----------------------

``signoff run signoff/villena_tmu.toml -j 12 --record`` ran on the final
layout beside the own checks, in ``func`` and ``shift`` at SS, TT and FF,
in 1 hour 47 minutes, and ended::

   SIGNOFF OPEN villena_tmu (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is covered by its row in ``signoff/pending``, which were
rewritten from this run's figures. Port register skew now passes (52 ps),
and so does pulse width. Power on the workload is 51.5 mW at TT (31.4 mW in
the macros, 8.6 mW in the clock network) and the static drop is 1.20%
(8.4 mV) against 3%; both rest on the macros' stated power, so they are
estimates. The figures are in ``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - check
     - run 009
     - run 010
   * - routing
     - 2,067 markers, 794 shorts
     - 3,374 markers in 30 rules (Short on M3 899 and M2 454, end-of-line
       keep-out on M2 594), 1,271 shorts, no open
   * - drc (99 of 494 windows)
     - 12 markers
     - 43 markers (M4.S.2 28, V4.S.1-2-3 5, M5.S.2 4 and four more rules)
   * - lvs
     - 152 shorts, one joining VDD and VSS
     - 258 shorts, one joining VDD and VSS
   * - electrical at SS
     - 15,956 slew, 204 capacitance
     - 13,845 slew (worst 1.459 ns), 41 capacitance (worst 68.4 fF)
   * - setup at SS
     - -1.829 ns, 2,989 endpoints
     - -0.650 ns, 1,526 endpoints, 161 ns in all
   * - setup at TT and FF
     - FF -1.306 ns
     - TT -0.332 ns, FF -0.159 ns
   * - hold at FF, SS
     - -0.380 ns (1,391), -0.402 ns
     - -0.117 ns (807), -0.089 ns (61)
   * - recovery at SS
     - -0.151 ns
     - -0.088 ns, reset input to the ring-side core reset synchronizer
   * - clock slew at TT (limit 60 ps)
     - 1,200 ps, 1,080 pins
     - 415 ps, 1,011 pins
   * - port register skew
     - 66.9 ps against 58.8
     - passes

The timing and clock figures improved as the global route's detours went,
and the layout's faults grew with the detailed route's markers. The next
pass needs fewer cells per row in the summary array and the repair on the
routed parasitics, with its incremental route made to finish.

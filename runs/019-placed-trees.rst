019: buffer trees by location, delay cells for hold and scan chains by clock arrival
====================================================================================

Run 019 takes the RTL of commit d8a45cb (run 018) through the flow of commit
163fe96, which changes three steps, each from a probe of run 018's stages.
The stages ran in two scratch folders from run 018's global placement, which
the changes do not touch: trial ``P1`` with the first version of the tree
step, and trial ``P2`` with the committed one, on 6 to 14 threads.
``P2``'s stages were routed in detail.

Buffer chains at placement
--------------------------

At run 018's global route the worst path ran from ``u_lookup/tag_row`` to
``decided_next_select`` through two chains of six and nine ``BUFx6f`` on
the net of ``decide`` (``runs/018-lookup-late-enables.rst``). A probe of
run 018's placement counted, for every net driven by a cell other than a
repair buffer, how deep its loads sit below it in the resizer's buffers
(``load_slew``, ``wire``, ``fanout``):

.. list-table::
   :header-rows: 1

   * - depth in buffers
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 13
   * - nets
     - 138,377
     - 305
     - 783
     - 397
     - 185
     - 73
     - 30
     - 10
     - 32

The deepest included the net of ``decide`` (``u_lookup/_03838_``, 110
loads behind 25 buffers, 12 deep), the arrival and era broadcasts of the
summary array (1,024 loads, 6 to 9 deep) and many nets of 30 to 100 loads
in the summary array, 5 to 11 deep.

``flow/lib/fanout.tcl`` (``rebuild_chained_nets``, called in the placement
after ``repair_design``) takes each net of at most ``tree_max_loads``
loads, none of them a port, whose deepest load lies more than two buffers
below a tree of 16 loads a buffer. It removes the net's repair buffers,
splits the loads by location into groups of at most 16 within 40 um, each
behind a new ``BUFx6f`` at the group's centre, and groups those buffers
again, 16 a group, until the driver has 16 loads or fewer. The buffers are
built through the database; ``insert_buffer`` could not take the loads by
name, since the timer's names of some pins (``access_bank\[1\]_reg``)
differ from the database's. ``repair_design`` then runs again over the
whole design.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - run 018
     - trial P1, up to 256 loads
     - trial P2, up to 1,100 loads
   * - nets rebuilt
     -
     - 154
     - 169
   * - repair buffers removed, tree buffers added
     -
     - 1,533, 2,949
     - 2,012, 4,087
   * - placement WNS, TNS (ns)
     - -0.242, -37.4
     - -0.189, -43.6
     - -0.130, -21.0
   * - clock tree WNS, TNS (ns)
     - -0.270, -53.2
     - -0.195, -57.9
     - -0.091, -11.5
   * - global route WNS, TNS (ns)
     - -0.360, -107.2
     - -0.333, -131.4
     - -0.169, -75.7

In ``P1`` the worst path still ran through a net of 265 loads
(``u_lookup/_03919_``), six buffers deep, which the bound of 256 had left
out. ``P2`` takes it (two levels now) and the broadcasts of 1,024 loads; the
bound of 1,100 still leaves out the scan enable, the core reset and the era
pulse.

Hold cells and scan order
-------------------------

Run 018's tree stages left 9,058 hold buffers, all ``BUFx2``. 4,582 of them
drove a scan input and 4,115 another hold buffer. A probe of run 018's
``4_cts.odb`` (FF, placement estimate) traced each scan input back to the
flop before it: the 20,247 shifts between two flops of one leaf clock net
had no buffer between them, and the 7,342 shifts from one leaf net to
another had 8,797.

- The kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the placement's
  list of unused cells bars (``*xp*``), are now free for the hold repairs
  alone (``hold_cells``, in the tree stage, the shift-mode hold step and
  the repair stage). The resizer takes the buffer of most hold delay for its
  area, and took ``HB4xp67`` for all of them in both trials: about 30 ps at
  FF on a light load, against 13 ps for ``BUFx2`` (the kit's FF Liberty).
- After the tree, each chain visits its leaf groups band by band of clock
  arrival at SS (15 ps a band), latest first, and within a band in their
  order along the chain, forward and back by turns (``scan_reorder``), so
  that a shift between bands goes to an earlier clock.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - trial P1
     - trial P2
   * - endpoints in the tree stage's hold repair (func)
     - 5,963
     - 5,991
     - 5,827
   * - hold buffers left after the tree stages
     - 9,058 ``BUFx2``
     - 4,907 ``HB4xp67``
     - 4,876 ``HB4xp67``
   * - cells at the global route
     - 175,627
     - 172,014
     - 172,546
   * - cell area at the global route (um2)
     - 28,913
     - 28,837
     - 28,837
   * - global route length (um)
     - 1,784,506
     - 1,808,389
     - 1,823,827

The bands did not take the hold repair off the chains: in ``P1``'s tree
stage the 7,340 shifts between leaf nets still had 5,029 hold cells, and
the number of endpoints that the repair found did not fall. In the path
read for one of them (FF), the launching flop's clock to ``QN`` (27 ps)
stood against 8 ps of clock uncertainty, 7 ps of hold time and the
repair's 10 ps margin, so a shift whose clock skew was above about 2 ps
needed a cell, and a band of 15 ps at SS still allows about 10 ps at FF
(scaled by the ratio of the insertion delays, about two thirds).
What fell is the number of cells, since each delay cell does the work of
two or three ``BUFx2``. The bands lengthen the global route by about 1.3%
(``P1`` against run 018). The two changes ran together, so the effect of
each alone was not measured.

Global route of P2
------------------

No overflow; M2 55.4%, M3 55.6%, M4 47.5%, M5 34.6%, M6 18.4%, M7 10.7%
of their capacity. WNS -0.169 ns and TNS -75.7 ns at SS, hold -0.016 ns
at FF (``5_1_grt_metrics.txt``). The worst path still ends at
``decided_next_select``, through ``decide``'s new tree, and it keeps two
short chains: three slew buffers that the second ``repair_design`` laid on
the net of the tree's first level, and four on a net below it, which was
within the two levels of slack that the step allows.

Detailed route
--------------

``P2``'s global route was routed in detail with the flow's settings (up to
24 iterations), on 12 threads. The router's markers after each iteration:

::

   67284 18684 18101 1829 523 256 123 94 65 44 42 41 41 9 9 9 2 2 2 1 1 0

It stopped after iteration 21 with no marker left, the first route of this
block to end clean (run 015's left one after 24). It took 1 h 56 min, with
a peak resident size of 48.8 GB (``/usr/bin/time``) and up to 20 GB of the
machine's swap at the samples taken; iterations 0 and 1 took most of it.

Its stages were then linked into the stage folder (synthesis to global
placement from run 018's scratch folder, the rest from ``P2``), the stamps
were brought up to date and the stage files touched in order, and
``make signoff`` ran from the repair stage on, at commit 7338ac5.

Repair stage and final layout
-----------------------------

On the route's extracted parasitics, before any repair
(``5_3_eco_before_metrics.txt``): setup -0.196 ns and TNS -102.4 ns at
SS, hold -0.026 ns at FF, and 251 pins listed over the slew limit
(``5_3_eco_before_electrical.txt``), against 72 on run 015's route. The
stage now repairs threshold voltage alone (commit 7338ac5): 2,730 cells
changed to super-low Vt in six rounds, no cell moved and no net rerouted,
so the route stays as the router left it. The stage took 7 minutes, its
extraction included. After it the final stage reads setup -0.187 ns and
TNS -65.5 ns at SS and hold -0.026 ns at FF (``6_final_metrics.txt``).

Where the route now falls short:

- The worst setup path no longer ends at ``decided_next_select``. It runs
  from ``u_classifier/arrival_now[8]`` into the era registers of the
  summary array, through a tree that the new step built:
  ``tree_buffer581`` (``BUFx6f``, one level above the groups) drives 13
  group buffers spread over the array, 70.7 fF at 141 ps of slew and 97 ps
  of delay at SS. Above the first level the step groups by count alone
  and gives every level the same small buffer. Further on, the path still
  passes two chains of the repair, six and four buffers deep, on nets that
  the step left alone.
- The slew misses are on nets of many loads that the route lays longer than
  the placement's estimate: the worst, 471 ps at SS, are the 100 loads of
  ``u_lookup/_11761_``, an ``AND2x6`` with no buffer, within 33 by 15 um,
  which the step did not touch.
- In the stage's own report before the repair, the worst hold paths run
  from the ``lkp_data`` ports into ``u_lookup/queue_tail`` (-23.8 ps at
  FF), which since commit d8a45cb loads whenever ``lkp_ready`` is asserted.
  Sign-off's worst at FF is a scan input (below).

The hold and slew misses would need cells and wires, which this stage no
longer changes.

Sign-off
--------

``make signoff`` from the repair stage on, started at commit 7338ac5 with
``--record``: the repair stage from 04:18, the sign-off run from 04:33 to 06:06. ``SIGNOFF FAIL``, 25 checks passed.

- Routing and LVS failed only on ``pending/*``: nothing failed under run
  017's routing and LVS rows any more, so the sign-off run asked for them
  to be removed. Its DRC deck found no marker in the 99 of 494 windows
  that it ran on.
- Slack, open: setup -0.187 ns at SS (846 of 56,908 endpoints, 65.5 ns in
  all); TT and FF setup pass. Hold -0.012 ns at FF on 56 endpoints (0.219
  ns in all, worst ``u_summary/all_order[3974]_reg/SI``), -0.006 ns at TT
  on 7 and -0.0003 ns at SS on 1 (``lkp_data[0]`` into
  ``u_lookup/queue_tail[0]_reg``), in both modes.
- Electrical, open: 223 pins over the slew limit at SS, 124 at TT and 145
  at FF, worst 0.467 ns at SS; no capacitance miss.
- IR drop VDD 1.41%, VSS 1.24%; power 52.8 mW at TT; SLVT 2.2% (3,726 of
  167,869 cells, ``make check-final``).
- ``make clock-report``: ``core_clk`` at SS 459 to 553 ps of insertion,
  93.9 ps of skew; worst register clock-pin slew 40.6 ps at TT.
- The project's own checks passed: four-state on the final netlist, the
  scan-shift simulation, the broken-chain test, the final check (27,605
  flops on 16 chains) and the clock report.

``signoff/pending`` now holds the slack and electrical rows at run 019's
figures; the routing, LVS and repair-stage route rows of run 017 are
removed.

What was not done
-----------------

- The trees' upper levels were not sized or limited in span. In the
  repair stage's database, 3,763 tree buffers drive first-level groups and
  324 drive other tree buffers, on nets of 125 um half-perimeter in the
  median and 235 um at most, each with a ``BUFx6f``. The chains that the
  step leaves (up to two levels of slack, and nets above 1,100 loads) were
  not rebuilt.
- No repair of hold or slew on the route was run, so the misses above
  stand.
- The effect of the scan bands apart from the delay cells was not measured.

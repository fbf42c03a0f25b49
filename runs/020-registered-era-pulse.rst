020: a registered era pulse, a wire estimate with vias, and hold repair by threshold voltage
============================================================================================

Run 020 takes a new RTL (commit 7c88993) from synthesis through the flow of
commits 5b96af2 (placement), 9147aea and 689e764 (the route; the hold step
first written) and 8ba0977, 59f98c7, 70b9d11 and ddef64b (repair and final
stages, below) to the final layout and the whole sign-off run. Each change comes from a probe of run 019's layout or its
sign-off reports.

The era pulse from a flop
-------------------------

In run 019's sign-off run, 798 of the 846 setup misses at SS ran from
``u_classifier/arrival_now`` into the era registers of every slot (worst
-0.187 ns). The era pulse was a compare on the arrival count
(``counting & (arrival_count[9:0] == 10'h3ff)``) ahead of a broadcast of
1,162 loads, which the placement's repair had laid as a chain up to ten
buffers deep. The classifier now sets a flop from the count that the next
cycle holds (``take`` and the stepped count's low ten bits all ones), so the
pulse leaves a register in the same cycle as before.

``make retime`` (``tests/retime``) proves with Yosys (``sat -tempinduct``)
that ``era_pulse`` equals ``arrival_step & (arrival_now[9:0] == 10'h3ff)``,
the old compare on the classifier's own outputs, in every cycle after the
first reset, and sees the proof fail on a copy whose pulse fires one count
early. The bench (twelve runs), coverage and the mutant check passed as
before, with the same two survivors (``make function-full``). The ports
behave as before; the plan is unchanged.

Placement
---------

Three flow changes act at placement (commit 5b96af2):

- Signal wires are estimated at 65 ohm/um in place of the platform's 32
  before routing (``signal_wire_rc``). Run 019's worst slew net (100 loads
  of one ``AND2x6`` in 33 by 15 um) held 12.8 kohm of segments over
  32.5 fF in sign-off's extraction, about 68 ohm/um at the estimate's
  capacitance per um, since a net of many pins on M2 and M3 climbs a via of
  17 ohm to each pin. Its slew was 0.467 ns routed against 0.245 ns in the
  estimate of run 019's clock-tree stage. A probe of that stage's database
  read, for the 15 slew nets of the route that it could name:

  .. list-table::
     :header-rows: 1

     * - estimate
       - ``u_lookup/_11761_``
       - ``u_scoreboard/_2215_``
       - ``u_scoreboard/net1365``
       - nets over 256 ps
     * - 32 ohm/um
       - 245 ps
       - 185 ps
       - 134 ps
       - 2
     * - 45 ohm/um
       - 281 ps
       - 224 ps
       - 175 ps
       - 90
     * - 65 ohm/um
       - 347 ps
       - 291 ps
       - 240 ps
       - 322
     * - routed (sign-off)
       - 467 ps
       - 420 ps
       - 358 ps
       -

- The levels of the placement's buffer trees above the first take
  ``BUFx12f`` (``tree_upper_buffer``); run 019's worst path crossed a
  ``BUFx6f`` of that level with 70.7 fF.
- Nets of up to 1,200 loads get trees (``tree_max_loads``), so that the era
  pulse (1,191 loads after the placement's repair, ten buffers deep) gets
  one.

The flow files of the repair stage's hold step (``views.tcl`` and
``setup.tcl``, for the regular-Vt Liberty) changed while the placement
ran. No stage before the repair stage has a regular-Vt cell in its
database, so the placed database was kept: the stamps were brought up to
date and the stage files touched (``make -t``), as in run 019.

.. list-table::
   :header-rows: 1

   * - stage (SS setup, FF hold, ns)
     - run 019
     - run 020
   * - placement
     - -0.130 / -21.0, hold -0.009, 156,264 cells, 59.2%
     - -0.058 / -3.7, hold -0.008, 158,581 cells, 59.9%
   * - clock tree (``4_1_cts``)
     - -0.091 / -11.5, 172,392 cells
     - -0.039 / -1.4, 175,601 cells, 65.9%
   * - global route
     - -0.169 / -75.7, hold -0.016, no overflow, 1,823,827 um
     - -0.066 / -6.4, hold -0.017, no overflow, 1,864,601 um

The tree step rebuilt 227 nets (5,412 buffers in place of 2,808), among
them the era pulse and the twelve arrival and two era stamp broadcasts of
1,024 loads, now two levels each. The placement's first slew repair found
1,960 nets against run 019's 1,886. The placement took 29 minutes (run
019: about 24) on 6 threads. The clock-tree stage's hold repair inserted
6,186 delay cells (run 019: 5,587).

At the global route the worst path runs from ``u_lookup/tag_row[4]`` to
``u_lookup/decided_next_select[18]`` (-0.066 ns), through a chain of four
slew buffers on an ``OAI21x1`` net of about 20 loads, which is within the
two levels of slack that the tree step allows, and half of its cells are
still low-Vt. Trial ``V1`` ran the repair stage's Vt step on these global
route parasitics (SS only): 405 cells to super-low Vt in three rounds, and
setup met at +0.003 ns with no negative slack left. The detailed route was
started on that evidence.

Hold repair by threshold voltage
--------------------------------

Run 019's sign-off left 56 hold endpoints at FF down to -12 ps. Probes of
its stages against sign-off's FF figures, for the 546 endpoints under
10 ps at sign-off:

- The clock-tree stage's hold repair times the tree with M5's wire
  resistance. On that estimate every one of the 546 sat at 0 ps or more
  (the repair's 10 ps margin), and sign-off read them 10.6 ps lower on
  average, up to 47 ps lower. Register clock arrivals at sign-off came
  later than that estimate by 7 ps on average and by 16 ps at the 90th
  percentile.
- On the global route's parasitics the arrivals matched sign-off's within
  -6 to +9 ps (10th to 90th percentile), but hold slack still fell 8 ps on
  average from there to sign-off. A repair there to 20 ps would have left
  5 of the 56; it found 15,311 endpoints under that margin, most of them the
  ordinary register-to-register paths at 15 to 20 ps, and was stopped.

The misses are a few ps each, so the repair stage now slows the cells of
the short paths in place (``holdvt``, commits 9147aea and 689e764): each
cell on the data path of an endpoint under 2 ps, at any of the three
corners, changes to the next slower flavour of the same footprint (SL to
L, L to regular Vt) where its setup slack is above 30 ps. The flavours
share every pin shape, so the wiring stays. The launching ``SDFH`` register
of a scan input is included, since a scan input fed straight from the
previous register of its chain has no other cell. The regular-Vt
``HB4xp67`` is 6 to 7 ps slower at FF than the low-Vt one, and the
regular-Vt ``SDFHx1`` 6 to 7 ps slower from clock to QN.

On run 019's repaired database (trial ``T1``), without the registers, the
step slowed 193 cells in one round, with no change of setup, and left 25
endpoints below zero in the stage's three-corner session (worst
-13.9 ps), 18 of them scan inputs fed straight from a register. That
session reads the ``lkp_data`` inputs' hold 13 ps worse than sign-off
(``u_lookup/queue_tail[49]``: -23.8 ps against -10.6 ps at FF), since the
input budgets are placed at the clock's mean arrival and the session holds
three corners; the step repairs against the worse figure. Two sessions of
the trial stopped with a fault in the timer when a path found before a
setup query or a change was read after it; the step now reads every path
first.

Detailed route
--------------

The global route was routed in detail with the flow's settings, on 12
threads (``make route``). The router's markers after each iteration:

::

   72281 22440 21785 2958 1056 458 233 136 79 58 48 47 47 11 6 6 2 3 1 1 1 0

It ended with no marker after iteration 21, as run 019's did, in 2 h 18 min
(run 019: 1 h 56 min), with a peak of 47.7 GB in the router's own report
and up to 22 GB of the machine's swap at the samples taken.

Repair stage and final layout
-----------------------------

On the route's extracted parasitics, before any repair
(``5_3_eco_before_metrics.txt``, three corners in one session): setup
-0.032 ns and TNS -0.522 ns at SS, hold -0.025 ns.

The stage ran three times on this route, each time in 8 to 10 minutes,
and each left the route as it was (no cell moved, no net rerouted):

- At commit 689e764 the Vt step reached -0.002 ns and could change no
  more cells, and the final stage stopped: the filler placement found no
  filler of the regular-Vt implant beside the hold step's cells
  (``DPL-0050``). The final stage now adds those fillers (commit 8ba0977),
  and then read -0.002 ns at SS.
- At commit 59f98c7 (the Vt step's margin of 10 ps) the result was the
  same. A session of SS alone read -2.0 ps on one path, from
  ``u_classifier/append_segment[2]`` into
  ``u_scoreboard/decided_snapshot_order[4]``, whose two registers had
  stayed low-Vt: the Vt steps found cells by the timer's name, which for a
  name with brackets, every register's, does not match the database's, so
  no register had ever been changed. The steps now take the timer's own
  instance (commit 70b9d11).
- At commit 70b9d11: the Vt step changed 406 cells to super-low Vt in three
  rounds (setup +0.010 ns in the stage's session), and the hold step slowed
  298 cells (296 in its first round). 87 endpoints stayed below zero in the
  stage's three-corner session (worst -0.025 ns). The final stage read
  setup +0.010 ns and hold -0.025 ns, and ``make signoff`` was started.
  The final netlist held regular-Vt cells but no regular-Vt register: the
  hold step's match of the launching register against
  ``eco_hold_vt_registers`` had the arguments of ``lsearch`` the wrong way
  round. The fix (commit ddef64b) changed a file that the repair stage
  depends on, so the own checks' ``make``, running beside the sign-off run,
  began to build the repair stage again. The sign-off run was stopped after
  about 15 minutes, before any result, and the repair and final stages were
  left to finish at ddef64b.
- At commit ddef64b: the same 406 cells to super-low Vt (setup +0.010 ns),
  and the hold step slowed 532 cells in two rounds (521, then 11). 16
  endpoints stayed below zero in the stage's session (worst -0.014 ns).

The final stage of ddef64b (``6_final_metrics.txt``, SS and FF in one
session): setup +0.010 ns with no negative slack at SS, hold -0.014 ns at
FF, and 244 pins over the slew limit (``6_final_electrical.txt``; run
019's final stage listed 243). The repair stage took 8 to 10 minutes each
time, extraction included. The final netlist holds 168,776 low-Vt cells,
1,699 super-low-Vt (1.0%) and 523 regular-Vt, 228 of those scan registers
(fillers, taps and decaps not counted). The plan keeps registers low-Vt;
those 228, and the 194 registers that the Vt step sped up, are the
exceptions.

The slew misses moved. A probe of the repair stage's database on its
extraction (SS alone, ``build/trial/W3``) found them on 64 nets: none of
run 019's many-load nets (the ``AND2x6`` of 100 loads, the
``CKINVDCx14`` of 66), but 18 segment enables (an ``OR3x1`` into one clock
gate, 54 to 93 um of half-perimeter, up to 510 ps), 12 nets of the trees'
upper levels (a ``BUFx12f`` into 9 to 15 first-level ``BUFx6f`` 121 to
139 um apart, up to 621 ps), and weak drivers (``INVx1``, ``SDFHx1``) on
nets of 55 to 99 um.

Sign-off
--------

A first ``make signoff`` at commit 70b9d11 was stopped after about 15
minutes, before any result (see the repair stage above). ``make signoff``
then ran from the final layout of commit ddef64b, with ``--record``, from
12:12; the sign-off run itself from 12:17.

- Slack, open on hold alone. Setup passes at SS (+0.009 ns), TT and FF in
  both modes. Hold: -0.014 ns at FF on 16 of 56,904 endpoints (0.061 ns
  in all, worst ``u_summary/all_order[3692]_reg/SI``), -0.0005 ns at TT on
  1 (``u_summary/all_order[4061]_reg/SI``), SS passes, in both modes. 14
  of the 16 at FF are scan inputs fed straight from the previous register
  of the chain, and all 14 of those registers are already regular-Vt
  ``SDFHx1``; the other two are ``lkp_data[3]`` into
  ``u_lookup/queue_tail[3]`` and ``u_summary/all_order[1016]`` into
  ``u_summary/group_order[120]``.
- Electrical, open: 244 pins over the slew limit at SS, 66 at TT and 65 at
  FF (run 019: 223, 124 and 145), worst ``tree_buffer4015/A`` at 0.621 ns
  at SS; no capacitance miss.
- DRC (3 of 3 items) and LVS (7 of 7) pass with the regular-Vt cells and
  their fillers in the GDS, and so do equivalence, the gate-level
  simulation (24 items), crossings, mutants, coverage, grid, placement,
  macros, parasitics, corners, power, clocks, constraints, exceptions, SDC
  and IR drop (VDD 1.35%, VSS 1.11%).
- ``make clock-report``: ``core_clk`` at SS 448 to 555 ps of insertion,
  107.1 ps of skew; worst register clock-pin slew 35.7 ps at TT.
- ``make check-final``: utilization 53.7% at the floorplan and 65.6%
  final, SLVT 1.0% (1,699 of 171,006 cells), 27,606 flops on 16 chains.
- The project's own checks passed: four-state on the final netlist, the
  scan-shift simulation, the broken-chain test, the final check and the
  clock report.

What was not done
-----------------

- The 16 + 1 hold endpoints need a delay cell and its wiring. The repair
  stage inserts no cell on the route, since a reroute of the touched nets
  is not yet bounded (runs 016 and 017).
- The slew misses were not repaired. The trees' upper levels group by
  count alone, so a ``BUFx12f`` drives first-level buffers up to 139 um
  apart; a span limit for those levels was not tried. The segment enables
  (``OR3x1`` into one clock gate) are long single-load nets that the
  estimate before routing still reads under the repair's margin.
- The hold repair on the global route's parasitics was tried on run 019's
  route only (trial ``H4``, stopped at 15,311 endpoints under 20 ps).

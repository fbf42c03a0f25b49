017: the repair stage with a new detailed route
===============================================

Run 017 is the repair stage (``make eco FLOW_THREADS=12``, commit 405faba)
on run 015's route, with the stages before it unchanged, followed by
``make signoff``. The stage's slew, threshold-voltage and hold repairs and
its reroute of the last marker's net all ran, and its detailed route now
starts from the guides with every signal wire destroyed. The route
finished, with 74 markers where run 015's had left one.

Why every wire is destroyed
---------------------------

In run 016 the stage's detailed route stopped three times on scan-enable
pins that nothing had touched (``DRT-1231``). Its log shows that the router,
started in a new session on the routed database, assigns tracks to every
net (867,491 vertical wires) and routes the whole block again from the
guides that the database keeps, so the kept wires saved it no work.

Trial H1 read run 015's route, destroyed all 171,796 signal wires, kept the
guides, and ran the detailed router (14 threads). Its iteration 0 went past
the point where run 016 had stopped, with no ``DRT-1231``, and ended with
68,055 markers in 15 minutes 25 seconds, the count that run 015's own
route had after its iteration 0. The trial was stopped there. The stage
(``flow/lib/eco_route.tcl``) therefore destroys every signal wire before
its detailed route, and the guides stay: the global route's for the nets
that the repair left, and the box of the pins for the 2,010 that it
touched. The restarts and the rerouting around stopped pins are gone. The
route runs to the same 24 iterations as the first route (``detail.tcl``).

The repair
----------

From the stage's log (``5_3_eco.log``):

- Before the repair: setup -0.376 ns at SS (TNS 114.1 ns), hold
  -0.035 ns, as in sign-off.
- Slew repair: 19 nets, 18 buffers, one cell resized.
- Threshold voltage: 12 rounds, 2,562 cells to super-low Vt, setup
  -0.224 ns at SS.
- Hold repair at a 6 ps margin: 546 endpoints, 1,036 buffers, none left
  below zero for the stage's own step. The margin was 3 ps in the probe of
  run 016 (630 buffers); it was raised because every wire is laid again.
- The two cells of the last marker's net were moved 1 um off the VSS
  stack, and its net was rerouted.
- 1,057 cells added, resized or moved, 2,010 nets with new guides, and
  170,840 signal wires destroyed.

The detailed route
------------------

Twelve threads, 2 hours 55 minutes, against 1 hour 39 minutes on 14
threads for run 015's route. The machine was also running a synthesis and
placement of three threads in a scratch folder for part of the time, and
the router's session held up to 28 GB in swap.

.. list-table::
   :header-rows: 1

   * - iteration
     - run 015's route, 14 threads
     - run 017, 12 threads
   * - 0
     - 68,055 (16 min)
     - 70,997 (19 min)
   * - 1
     - 18,324 (25 min)
     - 21,060 (24 min)
   * - 2
     - 17,710 (19 min)
     - 20,556 (18 min)
   * - 3
     - 2,203
     - 3,329
   * - 5
     - 373
     - 858
   * - 10
     - 59
     - 286
   * - 15
     - 13
     - 154
   * - 23, the last
     - 1
     - 74

The 74 markers are 43 shorts, 19 metal spacing, 9 end-of-line keep-outs and
3 end-of-line spacings, 59 of them on M3 and 59 with VDD or VSS as one of
their nets. 70 lie in one window of the summary array (x 125 to 175 um,
y 100 to 150 um), where run 015's last marker was too. That window holds
7.5% of the block's cells on 5.6% of the core, and 415 of the 1,036 new hold
buffers (a count of the cells in the stage's database against run 015's
route). So the hold buffers crowd the rows where the router already had the
least room, next to the supply stacks.

Memory
------

The router's own peak was 47.5 GB on 12 threads here and 47.8 GB on 14
threads in trial H1 (47.7 GB in run 015's route), and the stage's largest
process reached 48.6 GB resident. The memory hardly changes with the thread
count, because it is held by the router's view of the whole block and its
markers, which the workers share. On this 47 GB machine the route goes
into swap at any of the counts measured.

Sign-off
--------

``make signoff JOBS=12 FLOW_THREADS=12``, started at 21:34 by the same
command chain as the stage, built the final stage (6_final: setup -0.223 ns
and TNS -43.1 ns at SS, hold -0.002 ns, in the flow's own report) and the
abstract, and ran the whole sign-off run with ``--record`` beside the
project's own checks. It ended at 23:05, the routing check last (5,035 s).

.. list-table::
   :header-rows: 1

   * - check
     - run 016
     - run 017
   * - setup, SS
     - -0.230 ns, 426 endpoints, 42.7 ns in all
     - -0.229 ns, 467 endpoints, 43.9 ns in all
   * - setup, TT and FF
     - -0.075 ns (72 endpoints), FF passes
     - -0.074 ns (72 endpoints), FF passes
   * - hold, FF, TT and SS
     - -0.035 ns (187), -0.028 ns (74), -0.015 ns (17)
     - -0.002 ns (1, a scan input in the summary array), TT and SS pass
   * - slew misses, SS / TT / FF
     - 45 / 3 / 4, worst 0.370 ns at SS
     - 1 / 0 / 0, 0.322 ns at SS
   * - capacitance misses
     - 0
     - 0
   * - routing markers
     - 1 (a short to VSS)
     - 74 (41 shorts)
   * - LVS
     - 1 short, VSS to ``u_summary/_053244_``
     - 3 short groups, one joining VDD, VSS, a clock leaf net and ``decided_write_select[26]``
   * - SLVT share
     - 1.9% (3,235 of 171,150 cells)
     - 1.9% (3,222 of 172,204 cells)
   * - static IR drop
     - VDD 1.03%, VSS 1.46%
     - VDD 1.03%, VSS 1.46%
   * - power on the workload, TT
     - 52.4 mW
     - 52.4 mW

The worst setup path is still the lookup queue's enable from ``lkp_valid``
(-0.229 ns at SS, -0.074 ns at TT). The clock report gives ``core_clk``
insertion 447 to 538 ps and skew 90.7 ps at SS, and a worst register
clock-pin slew of 36.3 ps at TT. The DRC deck found no marker in the 99 of
494 windows that it ran on.

Four of the five own checks passed (``fourstate-final``, ``scan-shift``,
``test-scan-broken``, ``clock-report``). ``check-final`` failed: it found
chains 9 and 10 ending early and 1,787 flops on no chain, because its trace
of the chains passed through ``BUF`` cells only, and the hold repair had
put two ``HB1xp67`` hold buffers on scan inputs. The scan-shift simulation
had shifted through all 16 chains. The trace now passes through hold
buffers too (commit 307e83f), and ``make check-final`` on the same database
then passed with 27,605 flops on 16 chains.

The verdict was SIGNOFF OPEN, with 25 checks passed and routing, lvs, slack
and electrical open under their rows in ``signoff/pending``, which now carry
this run's figures. Sign-off's own figures are in ``runs/signoff.csv``.

Trial H3 ran the stage's repair alone (no route) with a 3 ps hold margin:
672 hold buffers, 340 of them in the same window. So most of the window's
buffers come from its own endpoints, not from the margin. Of the new
buffers in the window, 186 drive another hold buffer, 58 a register's D
pin and 14 a scan input, so the repair builds chains of small buffers
there.

What is left
------------

- Routing: the hold buffers should be kept out of the summary array's
  crowded window, be fewer there (delay cells of more delay in place of
  chains of buffers), or that window given more room before the route, so
  that the new route is as clean as the first one. The guides of the touched
  nets are boxes; the global router's incremental mode was not tried.
- Setup is still limited by the lookup unit's late enables (run 018's
  record has the change in the RTL that takes the worst of them out).

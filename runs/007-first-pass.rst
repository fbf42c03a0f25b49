007: first pass past placement
==============================

The placed design of run 005's RTL (172,374 cells after placement) was taken
through the clock tree, hold repair and global routing with the flow's new
stages (``make build/villena_tmu/6_final.gds``). The run was restarted twice
before the figures below: once for a name in the macro hookup, and once after
the clock tree showed ``scan_en`` on one buffer.

Scan enable
-----------

Global routing first reported::

   [WARNING DRT-0120] Large net scan_en_buffered has 27143 pins

``scan_en`` is held by case analysis in the functional constraints, and
``repair_design`` passes over a net whose value is constant, so the port
buffer drove every scan flop and clock gate. The case analysis is now lifted
while ``repair_design`` runs at placement and set again after it, and the
net gets a buffer tree like any other (40 loads on the port buffer).

Clock tree
----------

The tree builder takes the 1,101 clock gates as sinks with an insertion delay
of their own, builds one tree to them and another to the 4,941 ungated
flops, and balances the two with delay buffers at the root of the register
tree (103 in all, seven in series on the register root). After the tree,
with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - latency p5 (ps)
     - median (ps)
     - p95 (ps)
   * - flops behind a gate (21,112)
     - 438.6
     - 461.2
     - 472.8
   * - ungated flops (4,941)
     - 446.4
     - 455.1
     - 470.4
   * - clock gates (1,101)
     - 319.5
     - 384.5
     - 398.6

The flops are balanced, but a gate's clock pin sits ahead of its flops by
the gate and its subtree. The gates of the segment state (101 flops each)
are furthest ahead, about 250 ps, and their enables are the worst paths of
the pass::

   Startpoint: u_classifier/append_segment[3]_reg
   Endpoint: u_summary/gen_segment[7].u_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
     510.3 ^ u_classifier/append_segment[3]_reg/CLK (SDFHx1_ASAP7_75t_SL)
    1711.9 v u_summary/gen_segment[7].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
    1437.4 ^ u_summary/gen_segment[7].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -376.9   slack (VIOLATED)

Larger gates (``ICGx4`` on the segment gates, ``ICGx2`` on the rest) moved
the gates' latency by under 20 ps and the worst slack by 16 ps, so the tree
keeps ``ICGx1``. Splitting each segment's gate into gates of about 25 flops,
which then need no subtree, and starting the enables from flops are the next
steps.

The worst clock-pin slew at TT with placement parasitics is 86.6 ps, and 94
of 27,154 clock pins are over the 60 ps that sign-off allows at TT (script
``clkslew``, not committed). The project's ``make clock-report`` on the tree
of this pass is recorded in run 006.

Scan chains after the tree
--------------------------

Chains stitched by location pass between flops on different leaf and gated
nets at almost every step, and 5,537 endpoints missed hold (4,878 of them on
a scan input). Reordering each chain after the tree so that it visits the
flops of one clock net together (259 to 390 groups per chain) left 1,354
(699 on a scan input). The repair then needed 5,017 hold buffers in the
functional constraints and 350 more in the shift constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - area (um2)
   * - placement
     - -0.250
     - -418.8
     - -0.009
     - 172,374
     - 26,516 (58.9%)
   * - tree and functional repair (``4_1_cts``)
     - -0.378
     - -899.0
     - 0.004
     - 183,382
     - 28,450 (63.2%)
   * - shift hold repair (``4_cts``, shift mode)
     - 1.698
     - 0
     - 0.009
     - 183,732
     - 28,476 (63.3%)

Setup repair after the tree is capped at 20 passes on the worst endpoint, as
at placement, so the TNS is that of the tree, not of a repaired design.

Global routing
--------------

Global routing does not converge. With the stock adjustment of 0.25 on M2 to
M7 and no overflow iterations, the placed design reads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1120759        962479           85.88%            49 /  2 / 286079
   M3             1527094        916426           60.01%             2 / 26 / 90228
   M4             1220192        822764           67.43%            21 /  1 / 103285
   M5             1160041        352593           30.39%             1 /  8 / 20402
   M6              889834        389701           43.79%            12 /  1 / 54889
   M7              813185        140166           17.24%             1 /  8 / 16900
   Total          6731105       3584129           53.25%            86 / 46 / 571783

Three overflow iterations left 420,024, and 50 iterations on the tree's
database had passed 15 after 50 minutes when the run was stopped. Summed by
13 um tile, the overflow lies in the north half of the core between x = 13
and 130 um, where the placer gathers the segment state and its three 64-way
read multiplexers (north at top, one character per tile)::

        ..  ..
     .......... .
     .-=**+++-..
    .-*##%@@@*-.
    .=*%%@@@%#:   ..
    .-+***###+:.  ...
    ..:::::-:..    .
     .........
        ......

The nets in the overflowing cells are the segment array's multiplexer and
write-enable nets (``u_summary``), the order, valid and count buses of the
read ports and the gated segment clocks. Placement and routing settings move
little:

.. list-table::
   :header-rows: 1

   * - trial, no overflow iterations
     - total overflow
   * - global placement density 0.74 (the flow's)
     - 571,783
   * - density 0.62
     - 577,863
   * - density 0.66, routability-driven
     - 557,113
   * - adjustment 0.1 on M2 to M7
     - 384,904
   * - no adjustment
     - 223,580
   * - 0.5, 0.3, 0.2 and 0.1 from M2 upward
     - 577,419

Even with the full track capacity the total stays above 200,000, with up to
29 wires too many across one gcell edge on M2. The demand comes from the
RTL: every segment's 101 bits of state are read by three 64-way multiplexers
and written from two shared buses, and the cell count is 3.4 times the
estimate that sized the outline. The fix lies in the RTL (fewer read ports of
the whole array, or narrower ones), not in the flow.

To carry the layout through detailed routing and the sign-off run, the global
route now stops after five overflow iterations and goes on with its overflow
(``-allow_congestion``), and the detailed route is limited to two iterations.
A first try of that stage spent 45 minutes in rounds of five iterations,
each round ending in::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_summary\/gen_segment\[9\].segment_clk

so the stage now drops the non-default rules of the tree's 2,223 nets before
routing. The route of the tree's database then took 7 minutes and ended at::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1120564        998767           89.13%            17 /  2 / 186033
   M3             1527094       1280079           83.82%             3 / 18 / 146436
   M4             1220192        981619           80.45%            12 /  1 / 87983
   M5             1160041        745821           64.29%             2 /  8 / 40280
   M6              889834        506756           56.95%            11 /  1 / 43455
   M7              813185        360522           44.33%             1 /  6 / 18390
   Total          6730910       4873564           72.41%            46 / 36 / 522577

with 3,359,038 um of wire. On the global routes' parasitics the design reads
WNS -1.970 ns, TNS -3,849.6 ns at SS and hold -0.254 ns at FF, because the
overflowing nets detour. No repair was run on the global route.

Detailed routing
----------------

Detailed routing of the global route ran on 12 threads. Track assignment took
2 minutes, and the first iteration grew to 36.7 GB at 20% after 19 minutes::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:09:06, memory = 21009.11 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:18:50, memory = 36708.37 (MB).

The machine has 47 GB, so the run was stopped there. The design is not
routed. Fewer threads would need less memory but take several hours for the
first iteration alone, and the overflow would come back as shorts.

The layout for the sign-off run
-------------------------------

To take the pass to a GDS and through the whole sign-off run, the global
route's database was copied by hand in place of the detailed route
(``cp 5_1_grt.odb 5_2_route.odb``) and the finishing stage was run on it
(``make -o build/villena_tmu/5_2_route.odb build/villena_tmu/6_final.gds``).
Its database, DEF, netlist and GDS hold the placed cells, the clock tree, the
power grid and no signal wiring. The committed flow still runs the detailed
route in that place.

The whole sign-off run
----------------------

``signoff run signoff/villena_tmu.toml -j 8 --record`` ran on that layout at
commit 7678ed2 (the RTL of run 005) in 21 minutes and ended in SIGNOFF FAIL:
13 checks passed (lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, placement, macros, grid, goals) and 15 failed.

- parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
  corners, power and ir could not run: ``extraction found no routed net``.
- routing and lvs: 178,260 signal nets open, as expected without detailed
  routing, and one short of ``VDD`` to ``VSS`` on M8.
- drc: ``V6.S.1-2-3`` (19,104), ``V8.S.1-2`` (7,590), ``V8.W.1`` (3,169),
  ``M8.S.1`` (284) and ``M6.W.2`` (87), all in the power grid.
- structure: the unread header and lookup bits were listed as ranges, which
  match no name; crossings: the ring handshake and the resets had no
  ``[[crossing]]`` entry.

A script over the final database found 3,561 ``via7_8`` and ``via8_9`` cuts
of one supply's M2-to-M9 stacks that overlap the other supply's M8 straps,
because the M8 mesh is a grid of its own laid over the stacks of the core
grid. That is the source of the short and of most M8 and V8 markers; the V6
markers are the stacks' default cut pitch. Both need the grid rebuilt, which
was not done in this pass. The structure and crossing entries were corrected
in the configuration afterwards and have not been run again.

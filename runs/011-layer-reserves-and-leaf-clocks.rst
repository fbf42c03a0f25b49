011: per-layer reserves, a leaf level below every clock net, and the reset bound
==============================================================================

Run 011 placed the frozen RTL again from the floorplan of run 009 with four
changes to the flow, each from a report of run 010: per-layer routing
reserves that the placer reads too, a leaf buffer level below every clock
net that drives registers, the resets' input delay, and a bounded form of
the repair stage on the routed layout. The stages up to the global route
were run in a scratch folder (``build/trial/P1``) with the committed
scripts and copied into the stage folder, as in run 010. The two placement
stages ran before the resets' input delay was changed, so they read the old
one. Every later stage read the committed constraints.

Where the router failed in run 010
----------------------------------

The 3,462 markers of run 010 were counted in 10 um bins of the routed
layout against the cells of ``4_cts.odb`` and the global route's guides
(a guide's length in its preferred direction, summed by layer). The window
x 20 to 150 um, y 100 to 180 um, which held 3,089 of the markers, is not
the densest part of the array. Its cells fill 20 to 64% of the bins, against
60 to 85% in the south half of the array, which was left with almost no
markers. It carries more wire on every layer:

.. list-table::
   :header-rows: 1

   * - wire per 10 um bin (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - marker window, run 010
     - 1,664
     - 2,111
     - 1,548
     - 1,211
     - 951
     - 573
   * - rest of the logic, run 010
     - 1,390
     - 1,786
     - 1,159
     - 740
     - 549
     - 230

At the M3 pitch of 36 nm a 10 um bin holds 2,780 um of track, so the
window's M3 was at about 76% of its tracks before the power stacks, while
M7 was at 37%. The window lies between the segment slices and the
scoreboard and lookup sequencer, which the placer put along the north edge
(centroids at y 159 and 150 um), so every segment's state runs north through
it. The cells in it have 26.7 pins per um2 of cell area against 22.6
elsewhere. Of the 1,966 nets named in the markers, 1,070 markers name
``VDD`` or ``VSS``, where signal wires meet the rails and the stacks to the
M7 straps. The marker nets are mostly buffer and inverter outputs of
``u_summary`` (``BUFx2`` 645, ``INVx1`` 460), with a median length of 30 um
and 124 um at the ninth decile.

The cause is wire demand on M2 and M3 where the array's state converges,
rather than the density of its rows. The flat 17% reserve of run 010 let the
global route fill M2 and M3 there, and the placer saw no congestion because
it read no reserve at all (its routability pass inflated 0.8% of the cell
area).

Per-layer reserves
------------------

``route_adjustments`` in ``flow/villena_tmu/setup.tcl`` now holds a reserve
for each layer, and ``flow/lib/global_place.tcl`` sets the same reserves
before the placer's routability pass. Two sets were tried at the global
route on run 010's clock tree (scratch folders ``L1`` and ``L2``, four
threads each, 25 and 34 minutes):

.. list-table::
   :header-rows: 1

   * - global route, run 010's tree
     - reserves M2 / M3 / M4 / M5 / M6 / M7
     - overflow
     - WNS (ns, SS)
     - hold (ns, FF)
   * - run 010
     - 17% on all
     - 0
     - -0.353
     - -0.098
   * - L1
     - 40 / 35 / 25 / 15 / 10 / 10%
     - 270
     - -0.803
     - -0.247
   * - L2
     - 50 / 45 / 30 / 15 / 10 / 5%
     - 4,114
     - -1.729
     - -0.335

L1 moved a quarter of the window's M2 and M3 wire to M5 to M7 (M2 1,265,
M3 1,786, M4 1,577, M5 1,467, M6 1,177, M7 752 um a bin), with 270
overflowed edges left on run 010's placement. L2 asked for more than the
upper layers could take. The L1 set was kept. With it the placer's
routability pass found 9,228 overflowed tiles in its first round and
inflated 3.6% of the cell area, and no 10 um bin of the placed cells is
now above 78% (85% in run 009's placement).

Clock slew
----------

In run 010, 1,011 register clock pins were over 60 ps at TT. All of them
are driven by a tree buffer (``BUFx12`` 794, ``BUFx16f`` 206, ``BUFx8`` 11)
on 154 nets of the last level below the segment gates. The tree builder
clusters sinks only on nets with many sinks, and reported no leaf buffer
and 95.6 um of wire a sink below each segment gate::

   [INFO CTS-0098] Clock net "u_summary\/gen_segment\[35\].segment_clk"
   [INFO CTS-0099]  Sinks 107
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 95.60 um
   [INFO CTS-0207]  Dummy loads inserted 6

A segment's 101 flops are spread over the array (segment 35 from x 15 to
190 um), since each bit is placed near the reads of it, so a last-level net
of 9 to 14 flops spans up to 100 um. ``flow/villena_tmu/clock.tcl`` now
splits every net that drives register clock pins into groups of at most 16
flops within 30 um (half perimeter), by halving along the longer side, and
puts a ``BUFx4`` at each group's centre. Every register therefore sits one
buffer below the tree's last level, and the split adds no skew between
nets. The clock gates' own clock pins stay where the tree put them. The tree
is also built without dummy loads, which only add capacitance to these nets.
An earlier form split only the nets with more than one group (2,464
buffers), which left their flops one buffer later than their neighbours.
Its hold repair after the tree inserted 8,217 and 16,149 buffers in two
tries that differed only in legalization, against 8,592 with every net split
and 5,397 in run 010.

With the tree of this run and the placement's wire estimate, 61 of 28,711
register clock pins are over 60 ps at TT (worst 76.6 ps), all behind a
``BUFx4`` leaf buffer, against 132 (worst 86.5 ps) for run 010's tree under
the same estimate, which routed to 1,011 pins and 415 ps. A ``BUFx8`` leaf
(trial ``P4``) could not be legalized in the bottom-left corner, so the
leaf buffers are still too weak for groups of up to 16 flops.

Legalizing the tree and its repairs failed at first (``DPL-0036``) on 10 to
341 cells in the bottom-left corner and in the macro channels, whose rows the
placer had filled to its density. The tree stage now legalizes its new cells
without padding and up to 100 um away, and its last legalization, after the
hold repair, drops the padding of every cell.

The reset bound
---------------

The recovery miss of run 010 (-0.088 ns at SS) is the bound of one
``core_clk`` period from ``core_rst_n`` to the ring-side core reset
synchronizer. The reset's input delay was the control budget of 590 ps,
counted from the register clock pin nearest the mean arrival (511 ps at
SS), so the bound left 75 ps for the wire from the south edge to the ring
node on the west edge::

   0.5112   clock network delay to the reference pin
   0.5900   1.1012 v input external delay
   ...      1.2734 v u_core_reset_in_ring/_4_/A (NAND2x1_ASAP7_75t_L)
   1.1760   max_delay
   -0.0974  slack (VIOLATED)

The resets are asynchronous and have no budget in the specification, so the
bound was at fault, not the placement or the buffering.
``flow/constraints/control.sdc`` now gives both resets an input delay of 0
at their clock's source edge, and the bounds in the crossings carry them.

Repair on the routed layout
---------------------------

The repair stage (``make eco``) is now part of the chain: ``6_final`` is
built from ``5_3_eco.odb``. Its global route of the touched nets never
ended in run 010. In the global router's source (``GlobalRouter::
findNetsObstructions``, read in a public copy, not in the installed build)
every routed wire is counted as a blockage of the grid, so on a routed
layout the 13,784 nets would meet a grid already full of the wires that the
guides also count. The stage now gives each rerouted net its own
guides, the box of its pins widened by 1.2 um on M1 to M4, or to M7 for a
net longer than 60 um, and goes straight to the detailed route.

It was run on run 010's ``5_2_route.odb`` (scratch folder ``E1``). The
repairs read the same figures as in run 010 (1,828 slew buffers, 4,162 hold
buffers, 7,669 cells changed, 13,784 nets to route again) in 34 minutes on
four threads. The detailed route then reads the whole routed layout and
starts with a full first iteration. On eight threads it reached 10% of that
iteration after 9 minutes 37 seconds at 33.9 GB and 20% after 19 minutes
34 seconds at 45.4 GB, and was stopped there to free the memory for this
run's route. A repair of this size costs about as much routing as a first
route, so it has to be kept small (the tree and the reserves above are meant
to leave fewer misses for it) and its route is not yet bounded.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - cells
     - overflow
   * - clock tree and repair, run 010
     - -0.094
     - -11.887
     - +0.007
     - 172,102
     -
   * - clock tree and repair, run 011
     - -0.083
     - -2.872
     - +0.004
     - 179,982
     -
   * - global route, run 010
     - -0.353
     - -76.1
     - -0.098
     - 172,279
     - 0
   * - global route, run 011
     - -0.629
     - -152.2
     - -0.069
     - 180,134
     - 271 (M2 34, M4 104, M6 125)

The tree stage split 3,061 clock nets into 4,629 leaf buffers, and its hold
repair inserted 8,592 buffers (5,397 in run 010). The global route took 32
minutes on 14 threads. Without the tree's non-default rules dropped at the
start, the router had spent a first round of 15 overflow iterations (28
minutes) and then dropped one net's rule and began a second round, so the
drop at the start was put back. With the per-layer reserves the marker
window now carries about as much wire as the rest of the logic (M2 1,262
against 1,165 um a bin, M3 1,758 against 1,713, M7 721 against 542). The
route was left with 271 overflowed edges, and detailed routing was started
on it, since a further placement pass did not fit in the session.

The worst path at the global route is the lookup's admission of a decided
context, as in run 010. Its select fans out through ``BUFx2`` and ``BUFx3``
stages of ten loads each, 47 to 89 fF over the array, with slews up to
318 ps, which the placement's estimate did not show when the repair sized
them::

   u_lookup/head_tag[15]_reg/QN (SDFHx1_ASAP7_75t_L)                      659.2
   u_lookup/_14617_/Y (XNOR2x2_ASAP7_75t_SL)      3   53.0 fF  225 ps    857.8
   u_lookup/_14677_/Y (BUFx2_ASAP7_75t_SL)       10   88.7 fF  318 ps   1535.8
   u_lookup/_14678_/Y (BUFx3_ASAP7_75t_SL)       10   38.1 fF  142 ps   2040.1
   u_lookup/admitted[62]_reg/D                                          2265.6
   slack (VIOLATED)                                                     -628.8

The slew misses at the global route are unchanged (5,663 pins against 5,673
in run 010). The wire estimate that the repairs before routing use was not
changed in this run.

Detailed routing
----------------

``make build/villena_tmu/5_2_route.odb FLOW_THREADS=14`` ran thirteen
iterations in 3 hours 5 minutes (10:33 to 13:41), and left 131 markers,
against 3,462 after nine in run 010:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers, run 010
     - markers, run 011
     - minutes, run 011
   * - 0
     - 145,858
     - 111,869
     - 31
   * - 1
     - 65,296
     - 40,852
     - 52
   * - 2
     - 65,689
     - 39,266
     - 43
   * - 3
     - 17,640
     - 5,449
     - 27
   * - 4
     - 10,319
     - 1,874
     -
   * - 5
     - 7,063
     - 1,083
     -
   * - 6
     - 5,219
     - 595
     -
   * - 7
     - 4,046
     - 399
     -
   * - 8
     - 3,462
     - 368
     -
   * - 9 to 12
     -
     - 314, 220, 159, 131
     - 3 to 6 each

The markers still fell by a sixth an iteration at the end, so more
iterations would have taken more of them::

   Viol/Layer          M2     M3     V3
   CutSpcTbl            0      0      1
   EOL                  3      0      0
   Metal Spacing        1     21      0
   Recheck              4      2      0
   Short                8     82      0
   eolKeepOut           9      0      0

102 of the 131 name ``VDD`` or ``VSS``, mostly shorts on M3 with the
stacks from the rails to the M7 straps, and 92 lie in the summary array
north of y 100 um. The first iterations show where the reserves acted: M2
shorts fell from 15,157 to 6,134 and M2 end-of-line keep-out markers from
31,557 to 21,657 in iteration 0, while M5 and M6, which now carry more wire,
had more markers than before (M6 metal spacing 3,932 against 2,636).

Memory peaked at 47.8 GB on 14 threads, as in run 010 on 13, with up to
30 GB in swap. It grows with the share of the layout routed in the first
iteration (19.8 GB at 10%, 33.9 GB at 20%, 44.0 GB at 50%, against 19.1,
32.8 and 42.7 GB in run 010), and the repair stage's route on eight threads
held 33.9 GB at 10% of its first iteration. The thread count therefore does
not set the memory, and fewer threads would only lengthen the run. No
count below 13 was run on the same input, so this rests on those three runs.

Finish
------

The repair stage was not run: its detailed route over the whole routed
layout does not fit in a session beside the rest (see above). To build the
final layout with ``make final``, ``5_3_eco.odb`` was made a copy of
``5_2_route.odb``, and ``build/villena_tmu/5_3_eco.txt`` says so. The
finish stage's own extraction reads:

.. list-table::
   :header-rows: 1

   * - finish stage, flow's extraction
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - slew misses
     - capacitance misses
   * - run 010
     - -0.650
     - -162.8
     - -0.117
     - 13,885
     - 43
   * - run 011
     - -0.879
     - -364.0
     - -0.095
     - 11,072
     - 139

Setup is worse than in run 010. The worst path is again the lookup's
admission of a decided context, where an ``AO22x1`` drives 66 fF of routed
wire at 570 ps and a ``BUFx2`` 123 fF at 505 ps; the repairs before routing
sized them for the placement's estimate::

   u_lookup/_14617_/Y (XNOR2x2_ASAP7_75t_SL)      3   55.9 fF  234 ps     895.2
   u_lookup/_25293_/Y (AO22x1_ASAP7_75t_SL)       2   66.0 fF  570 ps    1397.7
   u_lookup/_26038_/Y (BUFx2_ASAP7_75t_SL)       10  123.3 fF  505 ps    1874.1
   u_lookup/_26212_/Y (AND2x2_ASAP7_75t_L)        1    1.8 fF           2438.2
   u_lookup/admitted[44]_reg/D                                          2579.7
   slack (VIOLATED)                                                     -878.8

These are the misses that the repair on the routed parasitics is for, and
the worst slews (1.87 ns at ``u_summary`` gate inputs) are of the same kind.
``make clock-report``, which now also gives the worst register clock-pin
slew, read on the final layout's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion min / mean / max (ps)
     - skew (ps), run 011
     - skew (ps), run 010
     - worst clock-pin slew (ps)
   * - SS
     - 541.7 / 627.6 / 771.0
     - 229.3
     - 205.9
     -
   * - TT
     - 411.0 / 480.5 / 607.4
     - 196.4
     - 191.5
     - 79.9 (415 in run 010)
   * - FF
     - 338.3 / 397.8 / 514.4
     - 176.1
     - 185.5
     - 60.3

The leaf level adds about 80 ps of insertion at SS and the skew is a little
larger. The worst clock pin at TT is ``gen_bank[2].u_lane/entry_valid_reg``,
so the 60 ps bar is still missed, but by 20 ps rather than 355. ``ring_clk``
is 187 to 217 ps at SS with 29.6 ps of skew and at most 33.9 ps of slew.

``make check-final`` passed: 55.9% at the floorplan, 65.1% final, SLVT 0.6%
(1,137 of 175,457 cells), all 350 pins on their sides and layers, signal
wiring on M1 to M7, 27,605 flops on 16 chains.

Sign-off checks on run 011
--------------------------

``signoff run signoff/villena_tmu.toml -j 8 --only slack,clocks,electrical --out
build/signoff/partial_011`` ran on the final layout from 13:48 to 14:43
and ended ``SIGNOFF PARTIAL`` with slack, clocks and electrical open, in
both modes at SS, TT and FF. The whole run followed in the next session
(``make signoff`` at commit 15aa8f3, with ``--record``), on the same
final layout: 1 hour 50 minutes with eight jobs, beside the project's own
checks, which all passed. It ended ``SIGNOFF FAIL`` with 23 checks passed,
and the same figures for slack, clocks and electrical as the partial run:

.. list-table::
   :header-rows: 1

   * - check
     - run 010 (whole run)
     - run 011 (whole run)
   * - drc
     - 43 markers in 99 windows
     - no marker in the 99 of 494 windows that the deck ran on; the
       check failed only on run 010's row in ``signoff/pending``, which
       had nothing left under it and was removed
   * - routing
     - 3,374 markers, 1,271 shorts
     - 125 markers in 7 rules (Short on M3 82 and M2 8, M3 spacing 21,
       M2 end-of-line keep-out 9, M2 end-of-line 3, M2 spacing 1, V3 cut
       spacing 1), 81 shorts, no open
   * - lvs
     - 258 shorts
     - 6 shorts, two of them from ``VDD`` or ``VSS`` to signal and clock
       nets, no open
   * - IR drop at TT
     - 1.20% (VSS)
     - 1.27% (VSS, 8.9 mV), 1.06% (VDD, 7.4 mV)
   * - power at TT
     - 51.5 mW
     - 53.2 mW, 10.2 mW of it in the clock network
   * - latency on the final netlist (``gatesim``)
     - 6 and 10 cycles
     - 6 and 10 cycles

``signoff/pending`` now holds what this run left open. A second whole run
(``make signoff`` at commit c17f474, 1 hour 47 minutes, after a first try
that ran out of disk) read ``SIGNOFF OPEN`` with 24 checks passed and the
same figures. The slack, clocks and electrical items:

.. list-table::
   :header-rows: 1

   * - item
     - run 010 (whole run)
     - run 011
   * - setup at SS
     - -0.650 ns, 1,526 endpoints
     - -0.879 ns, 3,145 endpoints, 369.7 ns in all
   * - setup at TT, FF
     - -0.332 ns, -0.159 ns
     - -0.521 ns (189), -0.307 ns (65)
   * - hold at FF, TT, SS
     - -0.117 ns (807), -0.089 ns at SS (61)
     - -0.095 ns (1,613), -0.090 ns (855), -0.080 ns (378)
   * - recovery at SS
     - -0.088 ns
     - +0.821 ns (passes)
   * - clock-pin slew at TT (at most 60 ps)
     - 415 ps, 1,011 of 27,617 pins
     - 79.9 ps, 61 pins
   * - port register skew at SS (at most 58.8 ps)
     - passes (52 ps)
     - 59.0 ps, 1 of 410 registers (``u_results/res_data[36]_reg``)
   * - slew at SS, TT, FF
     - 13,845 pins at SS, worst 1.459 ns
     - 11,071, 4,827 and 3,192 pins, worst 1.873 ns
   * - capacitance at SS
     - 41 pins, worst 68.4 fF
     - 134 pins, worst 142.8 fF

The worst hold paths are scan inputs of the summary array
(``u_scoreboard/stamp_arrival[11]_reg/QN`` to
``u_summary/all_count[281]_reg/SI``), which the hold repairs before routing
had fixed on the placement's estimate. The port register skew now misses
by 0.2 ps, because the leaf level added insertion unevenly.

Findings of the closure work, as they stand
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - state after run 011
   * - routing in the summary array
     - cause found (wire demand on M2 and M3 where the state converges
       north); per-layer reserves read by the placer; 131 markers after
       thirteen iterations for 3,462; 271 overflowed edges left at the
       global route
   * - clock slew and skew
     - cause found (no leaf clustering below the segment gates); leaf level
       below every flop clock net; 61 pins over 60 ps at TT (worst 79.9 ps)
       for 1,011 (415 ps), skew 229 ps at SS for 206, port register skew
       over by 0.2 ps; leaf buffers too weak for 16 flops
   * - routed slews
     - not worked on in this run; the routed slews and the worst setup
       paths are still on nets that the placement's estimate sizes too
       small
   * - repair stage
     - in the chain, with its own guides in place of the global route; its
       detailed route is not bounded (a full first iteration over the
       routed layout) and it was not run on run 011
   * - detailed-route memory and iterations
     - memory set by the routed layout, not the threads; thirteen
       iterations, the markers still falling at the end
   * - recovery on the core reset
     - the bound was at fault; the resets' input delay is now 0 at their
       clock's source edge, and recovery no longer fails

Hand-off views of run 010
-------------------------

The views were written from run 010's final database, the last one with a
whole sign-off run, by ``flow/lib/handoff.tcl`` and
``flow/lib/ir_report.tcl`` called directly with the stage folder of run 010
(``build/run010``), since ``make handoff`` would first have rebuilt the
layout with this run's scripts. The abstract, netlist, SDC and pin order
took 1 minute 13 seconds, the SS timing model 1 minute 59 seconds on two
threads, and the TT and FF models 3 minutes 53 seconds and 4 minutes
27 seconds on one thread beside the detailed route, about 12 minutes in
all. The IR report reads the sign-off run's analysis::

   VDD  power 5.14e-02 W  supply 7.00e-01 V  worst drop 7.01e-03 V (1.00%)  at x 201.3120 y 132.5700 um on M1
   VSS  power 5.14e-02 W  supply 0.00e+00 V  worst drop 8.38e-03 V (1.20%)  at x 223.7490 y 91.2600 um on M1

``tests/handoff/open_views.tcl`` then read the views for each corner in a
fresh OpenROAD session with only the platform's LEF and Liberty: the
abstract, the timing model beside the kit's cells of that corner, and the
netlist linked against them with the ``func`` SDC and the SPEF. The
sessions took 1 minute 39 seconds (SS), 3 minutes 21 seconds (TT) and
2 minutes 50 seconds (FF), the last two beside the detailed route, at up to
3.4 GB::

   abstract: villena_tmu 257.742 x 186.570 um, 350 signal pins, supply pins on M9,
     obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
   timing model: villena_tmu_ss/villena_tmu, 359 pins
   netlist: 707055 top-level cells, 350 ports
   wns max -649.597   (SS; TT -331.921, FF -158.531)

The worst slack read by a user of the netlist and SPEF equals sign-off's at
SS (-0.650 ns). The abstract obstructs M8 and M9 as well as M1 to M7,
because the block's straps occupy them, and it carries the implant layers
of the cells, which a parent's router ignores. The integration notes say
so. The Liberty models' arcs were not compared with the flat netlist's.

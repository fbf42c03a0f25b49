013: fanout trees built by location, repair margins and macro clock buffers
==========================================================================

Run 013 is a new pass of the frozen RTL from synthesis, with three changes
to the flow, each from a probe of run 011's layout. Synthesis no longer
builds fanout trees, the repairs before routing keep 20% of margin below the
slew and load limits, and each macro takes its clock from a leaf buffer of
its own. The stages up to the global route ran in scratch folders: ``013a``
without the margins and ``013b`` with them, seven threads each, side by
side. ``013b`` was copied into the stage folder and routed.

Synthesis fanout trees
----------------------

In run 011's final layout, 780 of the 1,902 nets with routed slew misses
were driven by a ``BUFx2`` with exactly ten loads. They are the fanout
trees of ABC's ``buffer`` command, whose fanout bound is ten by default
(``buffer -h``). ABC splits a net of many loads into stages of ten without
knowing where the loads are, and the placer then puts each buffer among
loads spread over the die. A probe of fourteen such nets on run 011's
``4_cts.odb`` and final layout (SS):

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - half perimeter (um)
     - slew, placed estimate (ps)
     - slew, routed (ps)
   * - ``u_summary/_047638_``
     - 10
     - 185.6
     - 263.8
     - 1,873.3
   * - ``u_summary/_059278_``
     - 10
     - 186.2
     - 308.2
     - 1,718.2
   * - ``u_summary/_051032_``
     - 10
     - 148.1
     - 277.8
     - 1,500.9
   * - ``u_lookup/_10459_``
     - 10
     - 159.4
     - 290.9
     - 1,300.9
   * - ``u_lookup/_10472_``
     - 10
     - 144.1
     - 255.6
     - 1,031.6

The placed estimate kept every one of them under the 320 ps limit, so the
repairs before routing left them alone. ``flow/lib/abc.script`` no longer
runs ``buffer``. The netlist drops from 151,265 to 140,865 cells (9,559
``BUFx2`` to 412), and from 22,635 to 21,624 um2. The placer's
``repair_design`` now buffers those nets by location.

The floorplan had sized the core from the netlist's area, so the smaller
netlist would have shrunk the outline (243.81 x 174.15 um). The core fixed
at RTL freeze is now a setting (``core_size``), and the floorplan check
fails when the core differs from it (``FLW-0060``, seen to fail on the
floorplan of ``013a`` with a setting of 243.810 x 174.150 um). The new
netlist fills 53.6% of the fixed core at the floorplan, against 55.9% for
the frozen netlist.

Repair margins
--------------

``repair_design`` after placement and after the tree now repairs slew and
load to 80% of their limits (``repair_slew_margin`` and
``repair_cap_margin`` of 20). The global route of run 011 read 5,647 slew
misses, about a tenth of the nets that the placed estimate had passed, and
its detours lengthen nets that the estimate sees as short. ``013a`` ran
without the margins and ``013b`` with them, from one global placement.

Macro clock pins
----------------

All 61 clock pins of run 011 over 60 ps at TT were on eight leaf nets of
ten or eleven flops within 19 um, each driven by a ``BUFx4`` with 10 ps at
its input. Each of the eight nets also carried a macro's clock pin, which
loads 25 fF (the fakeram view), as much as 40 flop clock pins::

   clknet_leaf_134_core_clk_regs_leaf1  sinks 11  hpwl 19.1  driver BUFx4  in 11.4 ps  out 77.7 ps
     gen_bank[0].u_bank/u_sram_lower/u_macro/clk 62.0
     gen_bank[2].u_lane/entry_valid_reg/CLK 79.9

``flow/villena_tmu/clock.tcl`` now gives each macro a ``BUFx8`` of its own,
driven by the tree net above the nearest register leaf, so the macro stays
one buffer below the tree like the registers. With the placed estimate at
TT (``flow/lib/clock_report.tcl`` on ``4_cts.odb``), the worst clock pin
reads 34.7 ps against 76.6 ps for run 011's tree, and the skew of
``core_clk`` 97.2 ps against 111.4 ps.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - cells
     - overflow
     - slew misses
   * - placement
     - 011
     - -0.106
     - -5.4
     - -0.009
     - 161,380
     -
     -
   * - placement
     - ``013a``
     - -0.317
     - -111.4
     - -0.009
     - 152,112
     -
     -
   * - placement
     - ``013b``
     - -0.377
     - -95.8
     - -0.009
     - 154,247
     -
     -
   * - clock tree and repair
     - 011
     - -0.083
     - -2.9
     - +0.004
     - 179,982
     -
     -
   * - clock tree and repair
     - ``013a``
     - -0.299
     - -150.5
     - +0.007
     - 173,483
     -
     -
   * - clock tree and repair
     - ``013b``
     - -0.366
     - -127.7
     - +0.007
     - 175,863
     -
     -
   * - global route
     - 011
     - -0.629
     - -152.2
     - -0.069
     - 180,134
     - 271
     - 5,647
   * - global route
     - ``013a``
     - -0.574
     - -374.6
     - -0.005
     - 173,705
     - 0
     - 1,008 (worst 422 ps)
   * - global route
     - ``013b``
     - -0.500
     - -332.5
     - -0.005
     - 176,208
     - 0
     - 9 (worst 322 ps)

The global route of ``013b`` is 1,767,328 um long against 2,873,833 um in
run 011, and uses 55% of M2, 54% of M3 and 10% of M7 against 69%, 70% and
35%, with the same reserves. Without the placement-blind trees the summary
array's wire demand fell by 38%, and the route needs no overflow iteration.
``013b`` was taken for routing.

The slack before routing is worse than run 011's, because ``repair_design``
buffers a net of many loads as a chain along its Steiner tree. The worst
path at the global route of ``013a`` crosses fifteen such buffers from the
classifier's arrival count to a segment's era flags, the last seven in a
row with 49 to 76 loads each and 41 to 175 ps a stage::

   u_summary/_117997_/Y (CKINVDCx16_ASAP7_75t_SL)                1260.1
   u_summary/wire841/Y (BUFx24_ASAP7_75t_SL)     53   55.1 fF    1288.7
   ...
   u_summary/wire832/Y (BUFx24_ASAP7_75t_SL)     58   59.2 fF    2009.7
   u_summary/gen_segment[62].eras[28]_reg/D                      2162.1
   slack (VIOLATED)                                              -573.6

ABC's trees had kept such broadcasts two levels deep. The repairs before
routing still work only on the worst endpoint (``repair_timing_limits``),
and the timing repair resized 127 cells after the tree without rebuilding
any chain.

Trial 014: fanout trees by region
---------------------------------

``repair_design`` builds balanced trees by location (``makeRegionRepeaters``
in the resizer's source, read in a public copy) only for nets over a fanout
limit, and neither the Liberty files nor the SDC set one. Trial ``014``
(scratch folder, two threads, beside the detailed route) placed run 013's
global placement again with ``set_max_fanout 32 [current_design]`` in the
placement session, ahead of ``repair_design``. The limit is a flow setting,
not a constraint, so sign-off does not read it.

The repair found 802 fanout misses and inserted 13,653 buffers (8,393 in
``013b``). The tree stage then stopped twice in ``repair_design`` with
``ORD-2018`` (pin is not ITerm or BTerm or modITerm) on the loads of
``wire5943``. The same database passed ``repair_design`` in a session of
its own, so the fault lies between the tree and the repair. Between them,
the scan reorder destroys the buffers that it leaves without loads
(``remove_unloaded_buffers`` in ``flow/lib/scan.tcl``) through the database
rather than the timer. With that destruction skipped in the trial, the
stages ran through, so it is the likely cause, though how the repair came
to meet the stale pin was not traced:

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - WNS (ns, SS)
     - TNS (ns)
     - hold (ns, FF)
     - cells
     - overflow
     - slew misses
   * - placement
     - ``014``
     - -0.198
     - -59.1
     - -0.009
     - 159,507
     -
     -
   * - clock tree and repair
     - ``014``
     - -0.193
     - -69.4
     - +0.003
     - 180,679
     -
     -
   * - global route
     - ``014``
     - -0.268
     - -141.8
     - -0.063
     - 181,040
     - 0
     - 266 (worst 769 ps)

The era and arrival broadcasts left the worst paths, and the worst path at
the global route is now the lookup's decision logic itself, thirty gates
deep from ``u_lookup/decider_valid[10]_reg`` to
``u_lookup/decided_next_select[28]_reg``. The route is 2,001,160 um long,
13% more than ``013b``'s, with no overflow. The worst slews are on scan
inputs of the summary array (``u_summary/all_valid[349]_reg/SI``, 769 ps),
and the hold slack at FF fell to -0.063 ns. The trial was not routed. Its
two changes (the fanout limit in the placement session, and the scan
reorder leaving unloaded buffers in place or removing them through the
timer) are the next pass.

Detailed routing
----------------

``make build/villena_tmu/5_2_route.odb FLOW_THREADS=14`` ran 24 iterations
in 1 hour 38 minutes (23:12 to 00:50), with trial ``014`` on two threads
beside it, and left 15 markers, against 131 after thirteen iterations in
3 hours 5 minutes in run 011. No antenna violation was found.

.. list-table::
   :header-rows: 1

   * - iteration
     - markers, run 011
     - markers, run 013
     - minutes, run 013
   * - 0
     - 111,869
     - 66,992
     - 17
   * - 1
     - 40,852
     - 17,955
     - 24
   * - 2
     - 39,266
     - 17,280
     - 16
   * - 3
     - 5,449
     - 1,918
     - 9
   * - 4 to 8
     - 1,874 to 368
     - 759, 448, 251, 164, 126
     - 1 to 3 each
   * - 9 to 12
     - 314, 220, 159, 131
     - 109, 80, 63, 52
     - 1 to 4 each
   * - 13 to 23
     -
     - 49, 49, 47, 47, 45, 45, ... 15
     - 1 to 6 each

The peak was 47.6 GB in iterations 0 and 1, with up to 23 GB in swap, and
36.5 GB from iteration 5 on. Memory was not measured at other thread counts.
The markers fell slowly from iteration 13 and then dropped to 15 in the last
ones, so the bound of 24 was reached rather than a plateau. What is left is
on M3, every marker with a supply net, in the summary array between x 124
and 159 um, y 128 and 142 um::

   Viol/Layer          M3
   Metal Spacing        3
   Short               12

The route is 1,435,871 um long (M2 223,700, M3 420,384, M4 366,465, M5
256,084, M6 109,764, M7 59,471).

The repair stage was not run. Its setup repair would meet the chains above
on thousands of endpoints, and its route of run 011's repair did not finish
(run 012). ``5_3_eco.odb`` is a copy of the route, marked up to date with
``make -t``, and ``build/villena_tmu/5_3_eco.txt`` says so.

Sign-off
--------

``make final`` wrote the layout in 7 minutes, and ``make signoff``,
started at commit 459679c, ran the whole sign-off run with ``--record`` on
it (1 hour 26 minutes, eight jobs), with the project's own checks beside
it. Commit 99c96d5, made while the run built its first view, changed only
records and the plan. The own
checks all passed (``fourstate-final``, ``scan-shift``,
``test-scan-broken``, ``check-final`` and ``clock-report``).

The verdict was SIGNOFF FAIL with 24 checks passed. The one failure is the
clocks row of ``signoff/pending``, under which nothing failed any more, and
the row is removed. Routing, LVS, slack and electrical stay open.

.. list-table::
   :header-rows: 1

   * - check
     - run 011
     - run 013
   * - routing
     - 125 markers, 81 shorts
     - 15 markers (12 shorts, 3 spacing, all on M3 with a supply), 12 shorts
   * - LVS
     - 6 shorts
     - 2 shorts, each a supply with signal nets
   * - DRC deck, 99 of 494 windows
     - none judged (120,650 stock markers)
     - none judged (83,037 stock markers)
   * - setup, SS / TT / FF (ns)
     - -0.879 / -0.521 / -0.307
     - -0.564 / -0.343 / -0.254
   * - endpoints missing setup at SS
     - 3,145 (370 ns in all)
     - 2,012 (353.7 ns in all)
   * - hold, FF / TT / SS (ns)
     - -0.095 / -0.090 / -0.080
     - -0.010 / -0.001 / +0.006
   * - slew misses at SS
     - 11,071 (worst 1.873 ns)
     - 108 (worst 0.374 ns)
   * - capacitance misses at SS
     - 134
     - 0
   * - clock-pin slew at TT
     - 79.9 ps, 61 pins over 60 ps
     - 40.0 ps, none over
   * - port register skew at SS
     - 59.0 ps (limit 58.8)
     - 35.0 ps
   * - ``core_clk`` skew at SS (``make clock-report``)
     - 229.3 ps
     - 105.2 ps
   * - static IR drop
     - 1.27% on VSS
     - 1.33% on VDD (9.3 mV)
   * - power on the workload, TT
     - 53.2 mW
     - 52.3 mW
   * - cells placed, utilization
     - 175,449, 65.4%
     - 171,523, 65.3%

The worst setup path at every corner is the one shown at the global route,
from ``u_classifier/arrival_now`` through the chained buffers of the era
broadcast to ``u_summary/gen_segment[62].eras``. The worst hold misses are
scan inputs in the summary array. The slew misses at TT and FF are led by
the loads of one net in the result queue (``u_results/_1265_/A1``, 0.365 ns
at TT and 0.386 ns at FF).

``make handoff`` then built the views from this layout.

Repair trial E7
---------------

Trial ``E7`` ran the repair stage on run 013's route without its setup
repair, so that it changed only what the slew, load and hold misses call
for (scratch folder, six threads, beside the hand-off views and the next
placement). Its own extraction took 1 minute 18 seconds, and its timing
before the repair equalled sign-off's (-0.564 ns and -0.010 ns, 124 slew
misses over the three loaded corners). The repair took 5 minutes: 17 slew
buffers in 20 nets, one resized cell and 1,581 hold buffers for 1,358
endpoints within the 10 ps hold margin, 1,599 cells in all and 3,087 nets
to route again, against 10,200 cells and 18,000 nets in run 012.

The detailed route then stopped three times on a pin without an access
point, each time a different flop that the repair had not touched
(``u_summary/gen_segment[1].gen_slot[7].stamp[7]_reg/D`` and
``u_summary/all_order[2751]_reg/SE`` in the first attempt,
``u_results/entry[140]_reg/SE`` in the third). Each stop cost 5 to 15
minutes. The stage had taken only the first pin of the first attempt, so
``flow/lib/eco_route.tcl`` now takes every pin that an attempt names. The
fourth attempt passed its first iteration in 27 minutes with 16,033
markers, and was stopped in its second iteration at 03:20 to free the
memory for run 014's detailed route. The trial therefore says that a repair
without setup is small, and that its route still costs a first iteration
over the whole die and more than an hour.

In the repaired database, ``u_results/entry[140]_reg`` abuts a new hold
buffer (``u_lookup/hold15405``) with no gap, although the stage pads new
cells by a site and did not fall back to no padding. A new hold buffer sits
one site from ``u_summary/all_order[2751]_reg``. No new cell is in the row
of ``u_summary/gen_segment[1].gen_slot[7].stamp[7]_reg`` within 1 um. Why
the padding did not hold for the first was not traced.

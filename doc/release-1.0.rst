Villena-TMU release 1.0
=======================

Release 1.0 of ``villena_tmu`` is not signed off. Its last whole sign-off
run ended ``SIGNOFF OPEN`` with 24 checks passed, and the items that it left
open are listed below and in ``signoff/pending``. The release gives chip
integration a complete set of views of the layout as it stands, so that
floorplanning, pin planning and power planning of the NIC can go on while the
block's closure continues.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - state
   * - RTL
     - frozen at commit 79ca224, the files listed in ``design.json``
   * - testbench
     - twelve bench runs, the mutant check and the coverage check, all
       passing
   * - layout
     - run 011 (``runs/011-layer-reserves-and-leaf-clocks.rst``), built by
       the committed flow from the frozen RTL, without the repair stage on
       the routed parasitics
   * - sign-off run
     - ``make signoff`` of run 011, at commit 15aa8f3 and again at commit
       c17f474
   * - hand-off views
     - ``make handoff`` from run 011's final database, described in the
       Villena-TMU integration notes
   * - documents
     - block plan, interface, design review, ordering models, integration
       notes, runs table and run records

The release commit is the last one that revises these notes. The layout, the
sign-off run and the views rest on flow scripts that were unchanged from
commit 15aa8f3 up to it, apart from the repair stage, which the layout
does not use.

Sign-off
--------

``make signoff`` ran the whole sign-off command on run 011's final layout in
both modes (``func``, ``shift``) at SS, TT and FF, and the project's own
checks beside it (four-state reset, scan shift, broken-chain test,
``check-final`` and the clock report), which all passed. The first run, at
commit 15aa8f3, read ``SIGNOFF FAIL``. Its one failure was a pending row of
run 010 for the DRC check, under which nothing failed any more, so the row
was removed. The second, at commit c17f474 on the same layout, took 1 hour
47 minutes and read ``SIGNOFF OPEN`` with 24 checks passed and the same
figures. ``signoff run
signoff/villena_tmu.toml --release`` was not run, because the release bars
admit no open item.

Open misses
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - miss
     - reason
   * - routing
     - 125 markers on the routed layout (Short on M3 82 and M2 8, M3
       spacing 21, M2 end-of-line 12 and 3 more) and 81 shorts, no open; 271
       overflowed edges left at the global route
     - wire demand on M2 and M3 in the summary array north of y 100 um,
       where every segment's state runs north to the scoreboard and lookup
       sequencer; 102 of the router's 131 markers are against the supply
       stacks
   * - lvs
     - 6 shorts, two of them from ``VDD`` or ``VSS`` to signal and clock nets
     - the shorts of the routing check
   * - slack
     - setup -0.879 ns at SS (3,145 of 56,908 endpoints), -0.521 ns at TT,
       -0.307 ns at FF; hold -0.095 ns at FF (1,613 endpoints), -0.090 ns at
       TT, -0.080 ns at SS
     - drivers sized for the placement's wire estimate meet the routed
       wire, worst on the lookup's admission of a decided context; the
       repair stage on the routed parasitics was not run
   * - electrical
     - 11,071 pins over the 320 ps slew limit and 134 over their capacitance
       limit at SS, worst 1.873 ns and 142.8 fF
     - the same cause as setup, on nets of the summary array
   * - clocks
     - register clock-pin slew up to 79.9 ps at TT against 60 ps (61 of
       27,617 pins); port register skew 59.0 ps at SS against 58.8 ps on
       ``u_results/res_data[36]_reg``
     - leaf buffers (``BUFx4``) too weak for their groups of up to 16 flops
       after legalization; the leaf level added insertion unevenly

The checks that passed are lock, drc, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
corners, parasitics, sdc, constrained, exceptions, rebuilt and goals. Frozen,
antenna, levels, faults and record had nothing to judge (the kit has no
antenna rules, and the block is one level). The DRC deck found no marker in
the 99 of the die's 494 windows that it ran on, and the other windows were
not checked.

Hand-off views
--------------

``make handoff`` built the views from run 011's final database in 8 minutes
17 seconds on eight threads, and ``make handoff-open`` read them back in a
fresh OpenROAD session for each corner with only the platform's LEF and
Liberty, in 6 minutes 45 seconds. Each session read the abstract (257.742 x
186.570 um, 350 signal pins, supply pins on M9), the timing model of its
corner and the netlist linked against them with the ``func`` SDC and the
SPEF. The worst setup slack read there equals sign-off's: -0.879 ns at SS,
-0.521 ns at TT and -0.307 ns at FF. The timing models' arcs were not
compared with the flat netlist's.

Latency
-------

The idle-block directed test reports the latency of each lookup class with
the match in the first row read. The figures below come from the sign-off
run of run 011 and again from ``signoff run signoff/villena_tmu.toml --only
bench,gatesim`` at commit 3f4e27c, whose RTL, bench and final netlist are
those of this release. Both runs read the same figures, on the RTL and on
the final netlist (four starts each):

.. list-table::
   :header-rows: 1

   * - lookup
     - specification
     - RTL
     - final netlist
   * - specific source
     - at most 6 cycles
     - 6
     - 6
   * - wildcard source
     - at most 10 cycles
     - 10
     - 10

Known weaknesses of the bench
-----------------------------

- Two mutants of the control draw survive: the bank 0 read-valid register
  stuck at 1, and every snapshot loaded into lookup context 0. The README
  gives the reasoning by which neither changes a port. It is not a proof.
- One branch is not reached: the saturation of the error counters at
  0xFFFF (``rtl/tmu_regs.sv``), which needs 65,536 counted events, more than
  the bench's time allows.
- Two coverage points in ``tmu_scoreboard`` are excluded in the sign-off
  configuration, with the reason that no input reaches them.
- The crossings check searched the ``func`` mode only. The ``shift`` mode
  only shifts scan chains.
- Equivalence of the final netlist was proved with ``scan_en`` and
  ``test_mode`` at 0. The scan chains are checked by ``make scan-shift``,
  which shifts a sequence through all sixteen chains.
- Paths through the ``fakeram7_128x64`` macros are timed on their typical
  view only, so those figures are estimates, and the macros' power is the
  1.5 mW each that the configuration states.

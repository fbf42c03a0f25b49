# Villena-TMU

Villena-TMU is the unexpected-message tag match unit of a 400G HPC NIC. It
keeps up to 1,024 message headers that arrived before their receive was
posted, binned by communicator and source rank into 64 queue segments of 16
entries, and matches each posted receive against them in MPI order. A
wildcard-source receive is served by a min-stamp tree over the segments'
oldest entries. The block is one flat ASAP7 layout, `villena_tmu`, for 850 MHz
at SS (0.63 V, 100 C), with eight `fakeram7_128x64` macros in four bank tiles
on its east side. The NIC carries four copies.

![layout after the clock tree](runs/008-clock-tree.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| specific-source latency, match in the first row read | at most 6 cycles | 6 cycles | bench `latency` |
| wildcard-source latency, match in the first row read | at most 10 cycles | 10 cycles | bench `latency` |
| sustained throughput, 64 segments | 5.0 cycles a pair | 5.00 cycles a pair | bench `workload` |
| `core_clk` at SS after placement, 5% OCV, 35 ps uncertainty | 1.176 ns, WNS no worse than -0.059 ns | WNS -0.028 ns, TNS -0.298 ns after timing repair; -0.063 ns after the clock tree and repair; -0.352 ns on the global route with no repair | `runs/place-03-summary-ports.rst`, `runs/008-new-rtl-route.rst` |
| hold at FF | 0 | +0.001 ns after the clock tree and hold repair; -0.118 ns on the global route | `runs/008-new-rtl-route.rst` |
| cell count | about 50,000 (ceiling 100,000) | 151,265 after synthesis, 171,268 after the clock tree | place-03, run 008 |
| outline | 1.4 to 1, 56% starting utilization | core 250.99 x 179.28 um (1.40), 55.9% | place-02 |
| SLVT share | at most 28% of cells | 1.0% after the clock tree, on the RTL of run 005 | `runs/006-layout-checks.rst` |
| static IR drop | 3% per rail | 2.60% on VDD, 2.89% on VSS, estimated by `make drop` at an assumed activity of 0.2 (not the sign-off figure, not the workload's activity) | `runs/005-drop.rst` |
| line and branch coverage, all bench runs together | at least 90% each | lines 100% (744 of 744), branches 99.7% (300 of 301). The one arm not reached is the saturation of the error counters at 0xFFFF, which needs 65,536 counted events, more than the 40 s of bench time allow. Two arms that no input reaches are excluded, with their reasons, in the sign-off configuration. | `signoff run signoff/villena_tmu.toml --only coverage -j 4` at commit efe91bc |
| bench run time, twelve runs together | under 40 s | 32.2 s, and 38.3 s in an earlier run of the same sources on a busier machine | `signoff run signoff/villena_tmu.toml --only bench -j 4` at commit efe91bc |
| routing | no overflow, routed clean | global route overflow 13,567 after five iterations; not detail-routed | `runs/008-new-rtl-route.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the RTL of run 005 with the global route standing in for detailed routing: 13 checks passed, 15 failed | `runs/007-first-pass.rst` |

The cell count is more than three times the estimate. The per-slot arrival
stamps that exact wildcard ordering needs, and the 64-way reads of the
segment state, cost about 40,000 cells each in a library with no multiplexer
cell (`runs/synth-01-cell-count.rst`).

## Using the repository

The project needs the `signoff` command (the project's sign-off tool), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make` rebuilds every
result from the committed files, and `build/` may be a link to a cache
folder.

The test command, which CI runs:

    make ci

It runs the unit benches, the smoke bench at 64 and 32 segments, the
four-state reset check, the sign-off function checks (lock, design, bench,
mutants and coverage), the withdrawn-macro test, and the flow through global
placement with the floorplan check and `signoff run --early` on the placed
database.
`make test` runs the quicker part, and `make model` runs the Murphi ordering
models (outside CI, with the Debian package `rumur`).

The checks of the finished layout run on `6_final.odb`, or on the stage that
`FINAL_STAGE` names. `make scan-shift` traces the sixteen scan chains in the
database and shifts a sequence through all of them in a Verilator simulation
of the netlist, and `make test-scan-broken` shows it rejecting a cut chain
and a scan enable tied low. `make check-final` reports utilization, the SLVT
share, the macros, the pin sides, the wiring layers and the chains, and
`make clock-report` writes insertion delay and skew for each clock at SS, TT
and FF. They use at most four threads (`CHECK_THREADS`).

## Documents

- `doc/plan.rst`: the block plan, with pipelines, ordering rules, clocking and the floorplan.
- `doc/interface.rst`: ports, fields, registers and the outcome of every collision.
- `doc/design_review.rst`: the review findings, the changes to the plan, and the tests that cover them.
- `doc/models.rst`: the Murphi ordering models.
- `runs/`: the runs table and the records of the runs that decided something.

## Status

The RTL passes all twelve bench runs, the mutant check and the coverage
check, and meets the placed timing target (run 008). The flow builds the
clock tree, repairs setup and hold, and routes globally; `make signoff` runs
the flow to GDS, the whole sign-off run and the project's own checks (final
four-state check, scan shift through every chain with its broken-chain test,
final layout check and clock report). The design is not routed: global
routing of the current RTL still overflows, and the power grid's via stacks
overlap the other supply's M8 straps (run 007). The RTL is not frozen, and
the outline is not fixed. Open items stand in `signoff/pending`.

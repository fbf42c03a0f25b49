018: late enables in the lookup unit, judged at the global route
================================================================

Run 018 changes two statements of ``rtl/tmu_lookup.sv`` for the two worst
setup paths of run 016's sign-off run, and takes the RTL through synthesis,
placement, the clock tree and the global route (``make place
FLOW_THREADS=3``, then the global route's database on four threads, in a
scratch checkout with a build folder of its own). It was not routed in
detail.

Cause
-----

Run 016's sign-off timing at SS, grouped by start and end register, had
these worst groups:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst slack (ns)
   * - port ``lkp_valid``
     - ``u_lookup/queue_head_select``, ``head_*``, ``queue_tail``
     - -0.230
   * - ``u_lookup/decider_valid``
     - ``u_lookup/decided_next_select``
     - -0.212
   * - ``u_classifier/append_segment``
     - ``u_scoreboard/decided_snapshot_order``
     - -0.177
   * - ``u_lookup/allocate_pointer``
     - ``u_lookup/stage_state``
     - -0.126

- The lookup queue loaded its two entries (about 250 flops) only on a
  push, so ``lkp_valid``, which arrives 590 ps into the cycle, drove every
  enable of them through five levels of buffers. The port's own path was
  0.698 ns against about 0.47 ns left in the cycle.
- ``decided_next_select`` loads the one-hot of one of two segment numbers,
  chosen by ``decide``, which ends a walk about 20 cells deep. The RTL
  wrote the choice as a multiplexer between two shifts, and synthesis
  shared one decoder behind a 6-bit multiplexer, so that ``decide`` went
  through the multiplexer, a buffer tree and the 6-to-64 decoder (about
  490 ps after ``decide`` in the routed path).

Change
------

- An empty entry of the lookup queue now loads the port's fields in every
  cycle, and the second entry loads whenever ``lkp_ready`` is asserted.
  Which entries hold a lookup is still kept by ``queue_count`` alone, which
  is the only state that ``lkp_valid`` still reaches. What an entry holds
  while it is empty is never read: the stage takes the head only on a pop,
  which needs a count above zero, and the search fields, which load from
  the head in other cycles too, count only while the stage holds a
  wildcard lookup.
- Both one-hot selects are decoded ahead of ``decide``, which then only
  gates them. A first version wrote the gating as a multiplexer of the two
  decoded vectors; synthesis shared the decoder again, and the placed path
  still ran through the decoder after ``decide`` (-0.274 ns, below). The
  choice is therefore written as AND and OR gates.

The ports' behaviour does not change, so ``doc/interface.rst`` stays as it is.

Checks
------

In the scratch checkout, with the final RTL, ``make unit smoke fourstate
function-full JOBS=2`` passed: the unit benches, the smoke bench at 64 and
32 segments, the four-state reset check, and sign-off's design, bench,
mutants and coverage checks (its lock check did not apply there). The same
two mutants as before survive, and the bench figures are unchanged: 6 and
10 cycles of latency, 5 cycles a pair.

Placement
---------

The placement's own timing at SS on placement estimates (``FLW-0040``), and
the worst groups of the same estimate read again in a probe:

.. list-table::
   :header-rows: 1

   * - figure
     - run 015's RTL
     - first version
     - run 018
   * - cells after synthesis
     - 140,865
     - 140,823
     - 140,477
   * - cells placed
     - 154,154
     - 154,242
     - 153,845
   * - WNS at SS (ns)
     - -0.263
     - -0.274
     - -0.242
   * - TNS at SS (ns)
     - -79.5
     - -75.4
     - -37.4
   * - ``lkp_valid`` to the lookup queue
     - -0.137
     - not among the violating groups
     - not among the violating groups
   * - to ``decided_next_select``
     - -0.263
     - -0.274
     - -0.242

The ``lkp_valid`` paths are gone. The ``decided_next_select`` path now has
``decide`` only at its last two gates, but the net of ``decide`` reaches its
loads, spread over the scoreboard's segments, through two chains of six and
nine ``BUFx6f`` that the placement's slew repair laid along the net, about
400 ps in all. That repair builds a net of fewer than 128 loads as a chain
(``runs/015-fanout-128.rst``).

Clock tree and global route
---------------------------

The stages' own timing at SS (``FLW-0040``), against run 015's stages,
which are built from the RTL before the change:

.. list-table::
   :header-rows: 1

   * - stage
     - run 015: WNS, TNS (ns)
     - run 018: WNS, TNS (ns)
   * - clock tree, before the shift-mode hold step
     - -0.260, -56.6
     - -0.270, -53.2
   * - global route
     - -0.354, -117.3
     - -0.360, -107.2

Run 018's global route has no overflow, uses M2 at 55.2%, M3 at 54.6% and
M4 at 45.9% of their capacity, and is 1,784,506 um long (run 015:
1,789,668 um). At the global route the worst path of both runs goes from
``u_lookup/tag_row[4]_reg`` to ``decided_next_select`` (-0.354 ns and
-0.360 ns), through the chains on the net of ``decide``. So the change
takes the lookup queue's paths out and lowers the TNS at every stage, but
the worst slack is set by that net until its buffering or the place of its
registers changes.

What was not done
-----------------

The RTL of run 018 was not routed in detail, so its routed and sign-off
figures are still to come. The next worst
groups at placement (from ``tag_row`` and ``decider_best_slot`` to the
decider's own registers, and ``append_segment`` to the scoreboard's
snapshot) were not changed.

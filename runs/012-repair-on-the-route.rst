012: the repair stage on run 011's route
=========================================

Run 012 is the repair stage (``make eco``) on run 011's ``5_2_route.odb``,
tried five times in scratch folders (``E2`` to ``E6``) on eight threads,
except ``E2`` on 14. Two changes went into the stage first. Clock buffers
and gates whose register clock pins slew over 75 ps at SS are sized up, and
a cell that only changed its threshold voltage keeps the wiring of its
nets.

Clock drivers and threshold voltage
-----------------------------------

``repair_design`` leaves clock nets alone, so the stage sizes the clock
drivers itself. It reads the extracted parasitics with all three corners
loaded, where the slowest (SS) sets each pin's slew, and run 011's worst
clock pin read 117.0 ps at SS against 79.9 ps at TT (``make
clock-report``). A bound of 75 ps at SS therefore stands for about 51 ps at
TT, below sign-off's 60 ps. A buffer or clock gate over it moves two sizes up
its family (``BUFx4`` to ``BUFx5`` to ``BUFx8`` and so on, ``ICGx1`` to
``ICGx3``), for up to three rounds. On run 011 it sized up 16 drivers.

The flavours of an ASAP7 cell share their pin shapes, so a cell whose only
change is the threshold voltage needs no new wiring. The stage compares the
pin shapes of the two masters before it keeps the wiring. Of the 2,634
cells that the setup repair resized, 1,859 were flavour swaps, and 1,070
of those kept their wiring (the others were also resized or moved by a
later step).

Extraction damaged the database
-------------------------------

The first try (scratch folder ``E2``) extracted the routed parasitics in
the session that then repaired and wrote the database. Its detailed route
read 4,527,732 markers after 30% of the first iteration, on 14 threads at
48 GB with 41 GB in swap, and was stopped at 40% after 32 minutes. The
router's check on the written database, in the 30 um square at x 130 to
160 um, y 150 to 180 um (``drt::check_drc -box``), told why:

.. list-table::
   :header-rows: 1

   * - database
     - markers in the square
   * - run 011's route, ``5_2_route.odb``
     - 89
   * - ``E2``, repaired after extraction in the same session
     - 203,625 (shorts, rectangle-only, minimum area, spacing and end-of-line on M2 to M7)
   * - ``E3``, extraction in a session of its own
     - 70

Nets that the repair never touched had lost most of their wire
(``u_summary/_046108_`` held 106 wire records against 558 in the route).
Extraction rewrites the routed wires and drops the router's patches, which
the finish stage already works around by writing its database first. The
stage now runs the extraction in a session of its own
(``flow/lib/extract.tcl``) and reads the SPEF. Run 010's repair trial
(``E1``, run 011's record) had the same fault, so its slow route does not
measure the stage either.

Repairs
-------

The repairs read the same figures in both tries, since the parasitics were
the same. On eight threads the extraction took 2 minutes and the repairs
14:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted parasitics, before
     - WNS -0.879 ns at SS, TNS -364.0 ns, hold -0.095 ns at FF
   * - clock drivers
     - 16 sized up
   * - ``repair_design``
     - 1,892 slew and 37 capacitance misses, 1,668 buffers and 857 resized
   * - ``repair_timing -setup``
     - WNS -518 to -246 ps on the stage's own timing, 1,465 endpoints to 79, 2,634 resized (1,859 flavour swaps), 26 buffers
   * - ``repair_timing -hold``
     - 3,651 buffers, 3,103 endpoints to none
   * - cells changed
     - 10,267, and 18,219 nets to route again

Detailed route of the repaired layout
-------------------------------------

The second try (``E3``, eight threads) read the repaired database with its
wiring intact. The router keeps the wiring of every net that has some: in
its source (``FlexDR::main``, read in a public copy, not in the installed
build) the first three iterations run in an incremental mode that routes
only the nets without wiring. It still visits every window of the layout in
the first iteration, so that iteration costs about as much as a first
route's (10% after 5 minutes 52 seconds, 20% after 12 minutes 35 seconds, at
42 GB). At 20% the router stopped::

   [ERROR DRT-1231] Pin u_summary/gen_segment\[63\].gen_slot\[10\].stamp\[11\]_reg/SE does not have access point

The repairs had legalized the new cells without padding, beside cells
whose pins the router had already reached, and a pin that loses its access
stops the whole route. The stage now legalizes the new and resized cells
with the placement's padding of one site, keeps the flavour swaps in place,
and, if the router still stops on a pin without access, routes that pin's
net again and restarts, up to four times.

The third try (``E4``) put the padding on every cell, and 226 cells could not
be legalized in the full rows. The padding is now on the new and resized
cells only, and where they do not all fit the stage legalizes them without
it. In the fourth try (``E5``) 41 cells did not fit with the padding, so the
stage fell back to legalizing without it. 10,162 cells were changed and
18,043 nets were to be routed again, with 1,175 flavour swaps keeping their
wiring. Its route stopped at the same pin as ``E3`` after 10% of the first
iteration, and routing that pin's own net again would have met the same
fault, since the router is deterministic. It was stopped by hand.

The stage now routes again every signal net of the cells within 1 um of the
pin's cell, and restarts. ``E6`` ran that route from ``E5``'s repaired
database with a trial script (``build/trial/E6/route_only.tcl``, not
committed), which handles the first pin up front as the stage's retry would
and then calls the committed route procedure:

.. list-table::
   :header-rows: 1

   * - attempt
     - pin without access
     - nets routed again around it
     - first iteration reached
     - markers
   * - 1 (``E5``)
     - ``u_summary/gen_segment[63].gen_slot[10].stamp[11]_reg/SE``
     - 93
     - 10%, after 7 min 35 s
     -
   * - 2
     - ``u_min_tree/stage1[15]_reg/SE``
     - 128
     - 50%, after 33 min
     - 139,745 at 30%
   * - 3
     -
     -
     - 40%, after 30 min, stopped by hand
     - 139,399 more at 30%

Both pins are scan-enable inputs of flops that the repairs did not touch.
The retry works, but each costs half an hour or more, and the marker count
is the real limit. After 30% of the first iteration the incremental route
held about 140,000 markers, five times a first route's 26,951 at the same
point (run 011), because the 18,043 rerouted nets, a tenth of all, must find
room among wiring that the router may not move until its fourth iteration.
A route of this kind would take longer than a first route, so the stage is
bounded only in the sense that it ends, and was not finished in this
session. The final layout and the sign-off run therefore stay those of run
011.

Not done
--------

No try finished its route, so the repair stage has no before-and-after
figures on a routed layout, and run 012 has no final layout. The two ways
on are a much smaller change set, or a route of the repaired layout from the
global route's guides with every wire removed, which costs a first route
(3 hours 5 minutes in run 011).

The stage's change set is large (about 10,000 cells), because the repairs
before routing work on the placement's estimate (finding 3 of the closure
work), and that was not worked on. Setup after the repairs reads -246 ps on
the stage's own timing, with the rebuffering of several long nets failing
(``RSZ-0075`` on ``u_summary/_106352_`` and ``u_scoreboard/_5989_`` among
others), so even a clean route would leave setup open.

A probe of run 011's final layout looked at where the routed slew misses
come from (one OpenROAD session with the finish stage's extraction at SS, a
script in ``build/probe/estimate``, not committed). It counted 9,875 input
pins over 320 ps, on 1,902 nets (sign-off counts 11,071 pins, outputs
included). By driver and fanout:

.. list-table::
   :header-rows: 1

   * - driver
     - loads
     - nets
   * - ``BUFx2``
     - 10
     - 780
   * - ``SDFHx1``
     - 2
     - 217
   * - ``INVx1``
     - 3
     - 96
   * - ``OR3x1``
     - 1
     - 65
   * - ``INVx1``
     - 4
     - 59
   * - others
     -
     - 685

Two in five are ``BUFx2`` buffers with exactly ten loads. They look like
the fanout trees of ABC's ``buffer -c`` step in synthesis
(``flow/lib/abc.script``), though where they were made was not traced, and
the repairs before routing kept them because the placement's estimate found
them fast enough. Removing those trees before
placement, so that the placement-aware repairs buffer the nets again, or
building them with fewer loads a buffer, is the first thing to try for
finding 3. It changes the netlist, so it needs a new pass from synthesis.


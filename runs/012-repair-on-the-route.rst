012: the repair stage on run 011's route
=========================================

Run 012 is the repair stage (``make eco``) on run 011's ``5_2_route.odb``,
followed by the finish stage and the whole sign-off run. Two changes went
into the stage first. Clock buffers and gates whose register clock pins
slew over 75 ps at SS are sized up, and a cell that only changed its
threshold voltage keeps the wiring of its nets.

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
stage fell back to legalizing without it, and 10,162 cells were changed and
18,043 nets were to be routed again, with 1,175 flavour swaps keeping their
wiring. Its route was still running when this record was written.

Not done
--------

The stage's change set is large (about 10,000 cells), because the repairs
before routing work on the placement's estimate (finding 3 of the closure
work), and that was not worked on. Setup after the repairs reads -246 ps on
the stage's own timing, with the rebuffering of several long nets failing
(``RSZ-0075`` on ``u_summary/_106352_`` and ``u_scoreboard/_5989_`` among
others), so even a clean route would leave setup open.

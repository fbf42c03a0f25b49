006: checks of the layout before routing
========================================

The layout checks were run on two databases that the flow had written
before any routing existed. Neither is the final layout, so these are
development figures and not sign-off results.

- ``3_place.odb`` after detailed placement, MD5 ``4e9626f116f313a40bce72ce2d69562d``,
  with ``2_floorplan.odb`` MD5 ``0340a16a94e73907a10b9ed1d6016506`` as its floorplan.
- ``4_cts.odb`` after the clock tree and the shift-mode hold repair, MD5
  ``3d1c411f868f41ed4f107006e5e88471``, on the same floorplan.

Each was copied into the build folder and checked with ``FINAL_STAGE`` set
to its stage. The floorplan check ran without ``CHECK_ROUTED``, because
``check-final`` fails on a database with no signal wiring.

Scan shift
----------

``make scan-shift`` traced sixteen chains in both databases: chains 0 to 14
hold 1,728 or 1,729 flops and chain 15 holds the 112 ``ring_clk`` flops,
26,041 in all. No buffer or inverter on a chain inverts, so a chain inverts
when its length is odd. A sequence of 1,745 bits passed through every chain
with no mismatch. The whole check took 282 s on the placed database and 235 s
on the database with the clock tree, and the Verilator build was nearly all
of that time. The simulation itself took under one second.

``make test-scan-broken`` ran on the placed database. The copy with a cut
scan input stopped at the trace::

   [ERROR FLW-0082] chain 4 reaches no scan flop and not scan_out[4] after 16 flops

The copy with a scan enable tied low passed the trace and failed the shift::

   scan-shift: chain 4, 1729 flops, latency 1729, inverting: 1745 bits, 864 mismatches
   FAIL scan-shift: 1 of 16 chains mismatch

Floorplan figures
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``3_place.odb``
     - ``4_cts.odb``
   * - utilization at the floorplan
     - 55.9%
     - 55.9%
   * - utilization
     - 58.2%
     - 62.5%
   * - SLVT share
     - 0.8% (1,336 of 167,096 cells)
     - 1.0% (1,754 of 178,406 cells)

Taps, fillers and decaps count neither as area nor as cells. Both databases
pass the macro, pin, layer and chain checks.

Clock tree
----------

``make clock-report`` on ``4_cts.odb``, with parasitics estimated from the
placement. Latency is the late arrival of the rising clock at each register
and macro clock pin, measured from the clock port.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - pins
     - buffers
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - SS
     - ``core_clk``
     - 25,943
     - 5,904
     - 440.5
     - 481.0
     - 543.4
     - 103.0
   * - SS
     - ``ring_clk``
     - 118
     - 33
     - 118.6
     - 127.0
     - 130.5
     - 11.9
   * - TT
     - ``core_clk``
     - 25,943
     - 5,904
     - 351.2
     - 378.4
     - 429.2
     - 78.0
   * - TT
     - ``ring_clk``
     - 118
     - 33
     - 91.8
     - 100.3
     - 103.6
     - 11.8
   * - FF
     - ``core_clk``
     - 25,943
     - 5,904
     - 294.0
     - 322.4
     - 365.0
     - 71.1
   * - FF
     - ``ring_clk``
     - 118
     - 33
     - 77.1
     - 85.5
     - 88.7
     - 11.6

On ``3_place.odb`` the report stops as intended, because no buffer lies
between ``core_clk`` and its 25,943 register clock pins. The reading of an
extracted SPEF beside the final database has not been run, because no routed
database existed.

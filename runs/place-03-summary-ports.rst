place-03: the summary's ports and the queue-order select
========================================================

After place-02 the RTL was changed in seven steps. Each was synthesized,
floorplanned and globally placed with the flow (``make`` up to
``3_1_global_place.odb``) and read by the evaluation script of place-02:
``repair_design``, then timing at SS with the placement's wire estimate, ideal
clocks, 5% derate and 35 ps of uncertainty, without timing repair. The last
step also ran the flow's placement with timing repair (``make place``). The
base row is the RTL of place-02 step 02d evaluated again in the same way.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - WNS (ns)
     - TNS (ns)
     - cells
     - worst group
   * - base
     - RTL of 02d
     - -0.400
     - -666.0
     - 162,862
     - snapshot segment to the decider's order copy, through the 64-way read
   * - 03a
     - snapshot read over two cycles from a one-hot select and a group register; range and hash select per segment at the decode
     - -1.008
     - -1,762.9
     -
     - lane key through the queue-order select to the decision register, with the select spread by the placement
   * - 03b
     - write registers for both engines with one-hot segment enables, forwarded into the engines' copies; row map of a registered append at the issue
     - -0.574
     - -225.3
     - 161,385
     - the classifier's segment register through the append read port and the reservation into the tag accumulators
   * - 03c
     - one-hot selects for the engines' read ports; the walk worked out from flops up to the row's four lanes
     - -0.497
     - -193.3
     - 151,143
     - the reservation into the tag accumulators
   * - 03d
     - tag accumulators fed from the registered append; decision fields and append word loaded every cycle; registered bitmap test; winner's one-hot for the row map
     - -0.332
     - -137.2
     - 150,773
     - the decision's removal through the select into the decided read select
   * - 03e
     - removal folded into the next context's copy; tree kept out of the stage's leave; stage's row map by a one-hot
     - -0.410
     - -109.2
     - 150,076
     - the stage's kind through the issue's 64-way selects to the bank request row
   * - 03f
     - slot choice from per-row picks and a registered one-hot of the youngest position; removal prefix as a tree
     - -0.348
     - -67.9
     - 151,363
     - the head's communicator through the bin table to the stage's segment
   * - 03g
     - communicator one-hot in the input queue; own copies of the stage's kind and of the registered append's segment for the issue
     - -0.194
     - -51.3
     - 151,265
     - the allocate pointer through the issue and the pop to the decode stage

Cells are those of synthesis. The 03c figures were taken on the RTL before the
rule that only the first position of a slot counts in the walk (positions past
the count repeat slot 0), which adds 64 two-input gates. Step 03a lost more
than it gained: its snapshot and candidate mask groups were gone, but the
placement pulled the select apart, and the later steps took the select back
to a few gates behind the lanes.

The first run of 03g marked the copies with ``keep``, and Yosys still merged
them with the registers they copied. That run placed at -0.075 ns WNS and
-5.0 ns TNS after timing repair, with the registered append's segment to the
bank request row as the worst path. The copies now differ in their reset.

Placement with timing repair
----------------------------

``make place`` on 03g gives, from ``3_place_metrics``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS (func)
     - -0.028 ns
   * - setup TNS at SS
     - -0.301 ns
   * - hold WNS at FF
     - -0.010 ns
   * - cells after placement
     - 158,598
   * - utilization
     - 57.7%, core 249.10 by 177.93 um

The goal of -0.059 ns is met. The worst paths left are the lookup port into
the input queue's head and the held header's flag into the tree's first
stage, each 26 to 28 ps short.

The bench passes all twelve runs after every step with 6 and 10 cycles of
latency and 5.00 cycles a pair.

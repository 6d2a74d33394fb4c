cts_lane_back_4: the eco stage on the routed lane
=================================================

The routed lane meets every scene, so the eco stage has nothing to repair
at its own hold margin of 5 ps. To see the stage work on a real change, it
was run on the filled lane of cts_lane_back_2 with a hold margin of 20 ps,
twice the 10 ps that the lane ends with at the fast corner:

.. code-block:: text

   [INFO RSZ-0046] Found 798 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1276 hold buffers.
   eco: 1276 cells added, 2584 nets routed again
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.

The stage reads the finished database with its extracted parasitics,
removes the fill, repairs, legalizes the new cells with every other cell
locked, drops the wires of each net whose pins were added, resized or
moved, and routes those nets again before it fills the rows anew.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8_finish
     - 9_eco
   * - hold slack, fast (ps)
     - 9.4
     - 20.0
   * - setup slack, func, slow (ps)
     - 100.8
     - 85.9
   * - setup slack, shift, slow (ps)
     - 20.2
     - 20.3
   * - cells
     - 28,712
     - 29,988
   * - cell area (um²)
     - 4,506.1
     - 4,599.6
   * - router violations
     - 0
     - 0

Sign-off's ``slack``, ``electrical`` and ``routing`` checks passed on the
result, with hold at 19.7 ps and setup at 15.9 ps. The stage took 34 s.

Decision
--------

The lane is handed off from the finish stage, and the eco stage stays for
the last misses of a later netlist. A hold margin of 20 ps would cost
1,276 cells for a lane that signs off at 10 ps.

Not checked
-----------

The trial ran on the route with the 0.25 layer adjustment, before the
change of cts_lane_back_3. Its drc and lvs were not run.

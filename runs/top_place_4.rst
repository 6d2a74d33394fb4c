top_place_4: scan chains that end beside their exits
=====================================================

The top missed ``core_clk`` by 133.8 ps after placement (top_place_3 with
the skid buffer of the readout), and every failing endpoint was a scan path.
Seven were half-cycle paths from the lockup latches into the lanes'
``scan_in`` pins, and two were the 700 ps bounds on ``scan_out[0]`` and
``scan_out[1]``:

.. code-block:: text

   u_lane2/scan_in[0] (cts_lane)         584.5  718.3 -133.8 (VIOLATED)
   u_lane3/scan_in[0] (cts_lane)         586.6  661.4  -74.8 (VIOLATED)
   u_lane1/scan_in[0] (cts_lane)         587.6  617.2  -29.6 (VIOLATED)
   scan_out[1] (output)                  700.0  756.4  -56.4 (VIOLATED)
   scan_out[0] (output)                  700.0  742.5  -42.5 (VIOLATED)

Cause
-----

The latch into a lane was placed on the last top flop of its chain, up to
150 um from the lane pin, and it launches on the falling edge. The lane's
chains made it worse at both ends. They were cut from one serpentine that
ran from the south edge to the north edge, so chain 0 entered the lane at a
flop near the south edge (306 ps of setup at ``scan_in[0]`` in the lane's
timing view) and chain 1 ended on the ``rx_clk`` flops at the south edge,
190 um from its ``scan_out`` pin. The top's scan ports had no place of their
own and ended up in the north-west and north-east corners, away from the
lanes that close their chains.

Fix
---

``scan_stitch.tcl`` now gives each chain an equal share of the flops in
order along the bands and orders them by where the chain enters and leaves:

- A lane chain enters and leaves on the north edge. It runs south on one
  half of its ``core_clk`` flops, passes the ``rx_clk`` flops at the south
  edge behind a lockup latch, and comes back north on the other half behind
  a second latch.
- A top chain runs from its ``scan_in`` port towards the lane pin that it
  feeds, band by band from the farthest, and the latch into the lane stands
  at that pin.

The ``scan_in`` and ``scan_out`` ports of chains 2N and 2N+1 are placed on
the north edge above lane N.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_3
     - top_place_4
   * - ``core_clk`` WNS (ps)
     - -133.8
     - -39.9
   * - ``core_clk`` TNS (ps)
     - -277.2
     - -45.5
   * - worst ``scan_out`` slack against 700 ps (ps)
     - -56.4
     - 405.9
   * - lane ``scan_in[0]``, ``scan_in[1]`` setup in the view (ps)
     - 306, 139
     - 55, 57
   * - lane ``scan_out[0]``, ``scan_out[1]`` clock to output (ps)
     - 275, 313
     - 115, 147
   * - lockup latches, top and each lane
     - 17 and 1
     - 21 and 4

No path into a lane ``scan_in`` pin remains among the 20 worst ``core_clk``
ends. The lane met with its new chains, at 22.3 ps on ``core_clk`` and
249.1 ps on ``rx_clk`` (19.3 and 162.3 ps before), and its placement check
passed.

What now misses lies in the readout and is taken up in top_place_5:

.. code-block:: text

   u_readout.ro_data[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  879.9  919.7  -39.9 (VIOLATED)
   u_readout.last_frame$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  871.0  876.6   -5.6 (VIOLATED)

Checks
------

A scan shift simulation of the placed netlists of top_place_5, whose chains
differ from these only in chain 5, passed every chain: both lane chains of
2,561 flops with two latches, and all 16 top chains of 2,672 or 2,673 flops
with three or four latches. The floorplan check traced the same chains but
failed them, because it takes the second chain through a lane for a chain
that meets the lane again (``chain 1 meets u_lane0 a second time``). With
the lanes left out of that test it passes all 16 chains of 111 or 112 top
flops.

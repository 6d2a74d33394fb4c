cts_lane_back_3: the lane routed and filled
===========================================

The lane of lane_place_7 was taken through the clock tree, routing and fill
with the settings of cts_lane_back_2. The first global route overflowed on
one gcell edge of M4, next to the premultiplier:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (18.2, 63.8) (20.5, 66.1) um: 103% of what detailed routing can fill

Cause and fix
-------------

The kit's layer adjustment of 0.25 takes a quarter of every routing layer
away from the global router, which the lane's density does not need. At
0.20 the same placement routes without overflow, and the detailed router
closes in five iterations with no violation. The route stage now stops
before the detailed route when an edge overflows or when any scene misses
setup or hold by more than 30 ps at global route.

Results
-------

Slack is the worst of each mode, in ps. Up to global route it is estimated,
at the finish extracted. The fast corner binds hold and the slow one setup.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func, slow
     - Setup, shift, slow
     - Hold, fast
     - Cells
     - Cell area (um²)
   * - after the tree and its repair
     - 20.7
     - 9.0
     - 10.1
     - 28,450
     - 4,468.2
   * - global route, before repair
     - 17.5
     - 14.2
     - 8.0
     - 28,450
     - 4,468.2
   * - global route, after repair
     - 91.3
     - 14.1
     - 10.8
     - 28,553
     - 4,489.6
   * - filled and extracted
     - 96.5
     - 20.7
     - 10.5
     - 28,553
     - 4,489.6

.. list-table::
   :header-rows: 1

   * - Clock, filled lane
     - Slow
     - Typical
     - Fast
     - Budget
   * - ``core_clk`` latency (ps)
     - 189.8
     - 139.7
     - 113.0
     - 250
   * - ``core_clk`` skew (ps)
     - 13.6
     - 9.8
     - 9.2
     - 60
   * - ``rx_clk`` latency (ps)
     - 145.4
     - 107.8
     - 87.3
     - 550
   * - ``rx_clk`` skew (ps)
     - 2.6
     - 2.0
     - 2.1
     - 80
   * - ``scan_clk`` latency in shift (ps)
     - 198.1
     - 151.1
     - 125.3
     -

Latency is the latest register, skew the spread of the registers. The
largest clock-pin slew is 37.8 ps at the slow corner. The tree builder made
231 buffers for the 4,394 ``core_clk`` sinks and 37 for the 741 ``rx_clk``
sinks. The repairs added 641 hold buffers in all, most of them between
flops with no logic in between, such as the FFT delay lines, and three on
each ``rx_data`` bit for the shift mode.

Sign-off on ``final.def`` and ``final.gds``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, setup 17.3 ps (shift, SS), hold 10.2 ps (FF)
   * - electrical
     - pass
   * - clocks
     - pass, skew 9.3 ps, clock-pin slew 25.8 ps at TT, port skew 3.5 ps
   * - routing
     - pass, 0 router violations, 126,863 um of wire
   * - drc, lvs
     - pass, with the register files as black boxes

Run time on 8 threads was 62 s for the tree and its repair, 31 s for
routing, 16 s for fill and extraction and 26 s for the GDS merge.

Not checked
-----------

The functional setup slack at the slow corner grew from 17.5 to 91.3 ps in
the repair at global route, far more than the margin asked for. The repair
resized most cells for slack and area together, and the gain was not traced
further. The drc check ran on 36 of the die's 120 windows.

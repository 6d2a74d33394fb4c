lane_place_1: scan clock in the functional mode
===============================================

The first placement of the lane missed ``core_clk`` by 4.7 ns. The worst
path ran from the scan lockup latch into the first core flop of chain 0, and
the link registers were timed against ``scan_clk`` as well as ``rx_clk``:

.. code-block:: text

   Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by scan_clk)
   Endpoint: u_link.u_elastic_buffer.read_index[1]$_DFFE_PP_
   ...
                                -4726.62   slack (VIOLATED)

   Startpoint: u_link.u_comma_align.symbol1[4]$_DFF_P_
               (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_link.octet_disparity_error[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by rx_clk)
   ...
                                 -693.65   slack (VIOLATED)

Cause
-----

``cts_clock_mux`` maps to an OA222 cell that keeps the consensus term of
both clock inputs. Case analysis on ``test_mode`` cannot block that term,
so ``scan_clk`` reached every register behind the link's clock mux in the
functional mode. Synthesis read the same constraints, found the link paths
out of reach and relaxed its aim for the whole clock, which left the
premultiplier and spectrum multiplier 450 to 590 ps short after placement.

Fix
---

The functional constraints hold ``scan_clk`` at 0 by case analysis. The
next run (lane_place_2) synthesized and placed against them.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_place_1
     - lane_place_2
   * - ``core_clk`` WNS (ps)
     - -4726.6
     - 11.4
   * - ``rx_clk`` WNS (ps)
     - -693.7
     - 1513.1
   * - TNS (ps)
     - -743226
     - 0
   * - Cells
     - 22,907
     - 23,300
   * - SLVT share
     - 6.8%
     - 10.9%

The RTL moved on between the two runs, so the cell counts differ by the
units that landed in between as well.

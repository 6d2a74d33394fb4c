top_back_3: the top at RTL freeze under a whole sign-off run
=============================================================

The top was rebuilt on the lane of cts_lane_back_6 with its ECO stage doing
a shift-mode hold pass, no routing capacity held back, and M7 supply straps
widened from 0.288 to 1.152 um after an earlier run had measured a static
drop of 3.8% (VDD) and 3.9% (VSS). The whole sign-off command was run on it.

.. code-block:: text

   PASS  bench        25 of 25 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.002046 ns, cd_in_data[28] to u_cd_stage1.out_data[28]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.6499 % (at most 1.5), 25.5 mV at u_lane3 (252.762, 114.48)
         fail drop/VSS: 3.8153 % (at most 1.5), 26.7 mV at u_lane3 (252.522, 114.48)
   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 106 of 'Max. horizontal width of M7 : 640nm'
   SIGNOFF FAIL bissau_cts (not signed off): 25 passed; failed: ir, drc, slack; open: levels, record

Widening M7 fourfold moved the drop only from 3.80% to 3.65%, so most of
the resistance lies below M7, in the M6 straps and their vias to the lanes'
M5 pins. It also broke the deck's maximum width for M7, 0.64 um. The straps
are now 0.544 um, the widest the rule allows; that layout has not been
judged by sign-off. The drop stays open.

The one setup miss is the pass-through's west segment, 180 um from the
``cd_in`` pins to the first stage at a third of the width. The flow's own
extraction showed it with positive slack, so its ECO stage did not touch it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - -2.0 ps, one endpoint of 5,097
   * - hold slack
     - +15.0 ps
   * - static IR drop, VDD and VSS
     - 3.65% and 3.82%
   * - power in the workload
     - 372 mW, the eight lanes included
   * - core_clk skew across the block, flat (slow, fast)
     - 74.4 ps, 55.9 ps (scripts/timing_checks.sh clock)
   * - latest core_clk insertion at a lane flop, flat
     - 536 ps
   * - router violations
     - 0

Flat timing across the hierarchy (``scripts/timing_checks.sh flat``) misses
in five rows, mostly on scan inputs and Gray-pointer synchronizers inside
the lanes, which the lane's own constraints cover with exceptions. Whether
the script carries those exceptions into the flat design correctly is not
proven, so these misses are open and not explained.

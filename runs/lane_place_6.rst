lane_place_6: margin in synthesis for the FFT adders
====================================================

Port buffers were added to the placement step, and the scan chains were
reordered so that chain 0 runs through the ``core_clk`` flops before the
``rx_clk`` ones (lane_place_5). The netlist was the same as in
lane_place_4, but the lane now missed by 44.5 ps:

.. code-block:: text

   u_datapath.u_fft.g_stage[9].u_butterfly.out_re[12]/D                        -44.47
   u_datapath.u_fft.g_stage[9].u_butterfly.out_re[13]/D                        -26.61
   u_datapath.u_fft.g_stage[2].g_twiddle.u_multiplier.im_by_wi_low[21]/D       -23.59
   u_datapath.u_fft.g_stage[4].g_twiddle.u_multiplier.real_scaled[15]/D        -23.57

Cause
-----

Synthesis met the clock by 1 ps in its own estimate, and built the
butterfly sums as chains of 13 full adders wherever that estimate allowed
it. Each chain takes 700 ps of the 871 ps available, so a few picoseconds
of wire from one placement to the next decide which stage fails. In
lane_place_3 it was stage 5, here stage 9.

Fix
---

Synthesis now lengthens every register-to-register path by 5% over the
derate of the constraints. The sums remain chains of full adders, but with
faster cells where they are late, and the stage 9 sum now meets with
93 ps to spare. The link registers that landed between the two runs (two
more flops) do not touch these paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_place_5
     - lane_place_6
   * - ``core_clk`` WNS (ps)
     - -44.5
     - 19.3
   * - ``rx_clk`` WNS (ps)
     - -4.7
     - 9.3
   * - Synthesized cells
     - 26,545
     - 26,363
   * - Cell area after placement (um²)
     - 4,381.7
     - 4,376.8
   * - SLVT share
     - 7.2%
     - 7.0%

The ``rx_clk`` figure is the scan path from the lockup latch into the
first link flop of chain 0. Placing the latch halfway between the two
flops that it joins took it to 162.3 ps in lane_place_7.

Not checked
-----------

The top read the larger margin too, and its SLVT share rose from 11.1% to
24.2% of cells, under the 32% limit.

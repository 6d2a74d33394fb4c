lane_place_3: supply straps over both SRAM columns
=================================================

The lane was synthesized and placed with ``FFT_WIDTH`` at 14. Its timing
met within 7 ps before the clock tree, but the static drop of the grid,
estimated in the placement database, was highest at the two 64x64 delay
lines of the east column:

.. code-block:: text

   Worstcase IR drop: 6.00e-03 V
   Percentage drop  : 0.95 %
   u_datapath.u_fft.g_stage\[2\]...u_delay128.g_ram64.u_ram.u_ram,VDD,...,0.623997
   u_datapath.u_fft.g_stage\[3\]...u_delay64.g_ram64.u_ram.u_ram,VDD,...,0.623997

Cause
-----

The M5 straps started 1.0 um from the west edge of the core at a pitch of
4.32 um. Over the west column that put two pairs of straps on each SRAM,
but the core width (57.08 um) left only one pair over the east column, and
each SRAM there fed its 5.8 mW through half the vias of its west twins.

Fix
---

``power_grid.tcl`` now centres the straps in the core, so that both
columns see the same pattern whatever width synthesis gives the lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Straps from the west edge
     - Straps centred
   * - VDD drop
     - 0.95%
     - 0.70%
   * - VSS drop
     - 0.88%
     - 0.76%
   * - ``core_clk`` WNS, TNS (ps)
     - -6.8, -6.8
     - 1.0, 0
   * - Placed cells
     - 27,685
     - 27,702

The drop was estimated with every net at an activity of 0.2 and with the
SRAM clocks running every cycle (46.7 mW in all). Sign-off adds 1.5 mW to
each two-port, about a quarter more than each SRAM draws here, which puts
the worst drop near 0.9% against the 1.5% share of the lane.

Lane figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (registers)
     - 26,545 (5,120)
   * - Placed cells
     - 27,702
   * - Core
     - 57.08 x 194.13 um
   * - Utilization, cells and SRAMs over the core
     - 53.8%
   * - SLVT share of cells
     - 6.7%
   * - ``rx_clk`` WNS
     - 1428.6 ps
   * - Scan
     - 2 chains of 2,560 flops, 1 lockup latch

The flow runs from a clean build folder in 17 s of wall time on 8 threads,
in 590 MB at most.

Worst paths
-----------

Every path within 20 ps of the clock is an adder in the FFT or a multiplier
stage, and each lies within one pipeline stage. In the run before the fix:

.. code-block:: text

   u_datapath.u_fft.g_stage[5].u_butterfly.out_im[12]/D                        -6.84
   u_datapath.u_fft.g_stage[8].g_twiddle.u_multiplier.imag_scaled[15]/D          4.13
   u_datapath.u_fft.g_stage[6].g_twiddle.u_multiplier.imag_scaled[15]/D          4.68
   u_datapath.u_power.square_re[20]/D                                           13.52
   u_datapath.u_spectrum.low_ri[20]/D                                           14.60

The worst is the 15-bit sum of the stage 5 butterfly, built as a chain of
13 full adders from the delay line output (``g_reg.u_delay.line[15]``).

Not checked
-----------

Hold, clock skew and insertion wait for the clock tree. The drop figures
come from the placement database, not from the sign-off analysis.

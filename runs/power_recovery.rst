Power recovery of release 1.4
=============================

Release 1.4 lowers the running power of both levels with three changes to
the RTL of 1.3, each called for by a figure of the breakdown of 1.3 in the
running window (``runs/power_baseline_1_3.rst``), and lays both levels out
again. The figures of 1.4 below come from the whole sign-off runs of the
layouts that ``make signoff`` builds (``runs/signoff.csv``), in the window
of the configurations, and from ``scripts/power_breakdown.py``
(``runs/power_breakdown_cts_lane_1_4.txt``,
``runs/power_breakdown_bissau_cts_1_4.txt``).

Items
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimated saving
     - Measured, lane
     - Cost
   * - R1, the 256- and 128-sample delay lines write each word once
     - 2.858 mW
     - write ports clocked on 50.0% of the cycles (100.0% in 1.3), units
       of stages 1 and 2 -1.416 and -1.452 mW
     - 56 flops for the held samples
   * - R2, the 64-sample delay line packed two to a word
     - 2.858 mW
     - both ports clocked on 50.0% (100.0%), unit of stage 3 -2.765 mW
     - 29 flops, a 28-bit output select
   * - R3, bit-reversal words paired at the ordered port
     - 0.713 mW
     - each port clocked on 18.9% of the cycles (25.0%), unit -0.670 mW
     - 28 flops, a write-word select
   * - own cost of the three
     - +0.16 mW
     - register clock pins +0.140 mW, combinational logic +0.081 mW
     - 390 logic cells more (26,930 against 26,540)

In the lane the SRAMs' Liberty power fell from 19.057 to 12.712 mW
(-6.345 mW, estimate -6.429 mW), and the lane from 46.101 to 39.824 mW
(-13.6%, estimate -13.6%), against the goal of 41.49 mW.

Lane, 1.3 and 1.4
-----------------

.. list-table::
   :header-rows: 1

   * - Group, running window
     - 1.3
     - 1.4
   * - SRAM macros, Liberty power
     - 19.057 mW
     - 12.712 mW
   * - SRAM charge
     - 9.000 mW
     - 9.000 mW
   * - register clock pins (estimate)
     - 5.633 mW
     - 5.773 mW
   * - combinational logic
     - 4.393 mW
     - 4.474 mW
   * - registers without their clock pins
     - 2.818 mW
     - 2.811 mW
   * - clock tree, gates and muxes
     - 2.614 mW
     - 2.589 mW
   * - buffers and inverters
     - 2.587 mW
     - 2.466 mW
   * - total
     - 46.101 mW
     - 39.824 mW

Over the whole run (the check without its window, ``scripts/power_breakdown.py``
on each run) the lane draws 43.562 mW in 1.3 and 37.437 mW in 1.4
(-14.1%): SRAM Liberty power 18.068 and 11.886 mW, register clock pins
5.682 and 5.823 mW, combinational logic 3.810 and 3.875 mW, clock tree
2.606 and 2.582 mW, registers 2.215 and 2.205 mW, buffers 2.181 and
2.065 mW, and the SRAM charge 9.000 mW in both. The whole-run figures of
1.4 come from ``signoff run`` with ``--only power`` on a copy of each
configuration without ``power.from_ns`` (the top's with each lane at the
lane's whole-run figure), run by hand on the layouts of the release.

Block, 1.3 and 1.4
------------------

.. list-table::
   :header-rows: 1

   * - Part, running window
     - 1.3
     - 1.4
   * - eight lanes
     - 368.810 mW
     - 318.595 mW
   * - the top's SRAM charge
     - 10.000 mW
     - 10.000 mW
   * - the top's SRAM ports
     - 6.572 mW
     - 6.586 mW
   * - the top's buffers and inverters
     - 3.762 mW
     - 3.788 mW
   * - the top's register clock pins (estimate)
     - 2.128 mW
     - 2.127 mW
   * - the top's clock tree, gates and muxes
     - 1.789 mW
     - 1.724 mW
   * - the top's registers and logic
     - 1.179 mW
     - 1.186 mW
   * - total
     - 394.240 mW
     - 344.007 mW

The block falls by 12.7% against the goal of 10% (354.81 mW), and by 13.1%
over the whole run (372.857 to 323.84 mW). The top's own cells and SRAMs
stay as they were (15.43 and 15.41 mW): the held tree has 126 ``core_clk``
tree cells against 221 and draws 0.06 mW less, and its pad and far-sink
buffer add two cells.

Other figures, 1.3 and 1.4
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.3
     - Lane 1.4
     - Top 1.3
     - Top 1.4
   * - setup at SS / hold at FF (sign-off)
     - +39.7 / +10.2 ps
     - +46.2 / +9.6 ps
     - +77.7 / +19.3 ps
     - +85.8 / +14.9 ps
   * - static IR drop in the window, VDD / VSS
     - 0.60% / 0.61%
     - 0.40% / 0.38%
     - 0.955% / 0.707%
     - 0.825% / 0.611%
   * - mean clock arrival, every register, SS / FF
     - core_clk 176.7 / 108.2, rx_clk 143.6 / 86.2 ps
     - core_clk 180.9 / 110.2, rx_clk 147.1 / 88.5 ps
     - core_clk 357.1 / 211.8, axi_clk 348.5 / 197.8 ps
     - core_clk 347.7 / 208.8, axi_clk 341.9 / 195.8 ps
   * - mean clock arrival at the port registers against 1.3, SS / FF
     -
     - rx_clkN +3.6 to +4.0 / +2.4 to +2.6 ps
     -
     - core_clk -7.6 / -2.1 ps, axi_clk -7.0 / -2.0 ps
   * - logic cells, placed cells with spares
     - 26,540, 29,376
     - 26,930, 30,280
     - 8,153, 15,437
     - 8,047, 15,560
   * - wire length
     - 127,290 um
     - 134,398 um
     - 358,096 um
     - 360,763 um
   * - SLVT share of cells
     - 7.3%
     - 6.6%
     - 5.8%
     - 9.0%

Flat timing of the block (``scripts/timing_checks.sh``, both modes, every
lane's parasitics) gives setup +37.2 ps and hold +10.2 ps in 1.4 (1.3: +34.2
and +10.5 ps), above the floors of +15 and +5 ps. The lane's ``core_clk``
skew is 11.2 ps and its insertion 201.2 ps (1.3: 12.3 and 197.5 ps), and
the block's skew 68.4 ps and insertion 422.6 ps at SS (1.3: 53.5 and
420.7 ps), against 100 and 600 ps. ``axi_clk`` lies 3.5 ps (SS) and
11.1 ps (FF) before the top's ``core_clk`` registers, against 30 ps. All
figures are from the release run at 392f259.

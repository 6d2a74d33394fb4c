Power baseline of release 1.4: release 1.3 in the running window
================================================================

The goals of release 1.4 are 10% below the power of release 1.3 while the
block runs. That power was measured by the sign-off command's power and IR
checks on the layouts of 1.3 (commit 33edcf1, built from a clean checkout
by its own ``make signoff``), with the window that both configurations of
1.4 set: from 8,624.937 ns, the core clock edge at which the last lane takes
its first ``bc_block``, to the end of the workload run at 34,697.630 ns
(27,702 core cycles). Mode and corner are the check's defaults (``func``,
typical). ``scripts/power_baseline.sh`` writes the two windowed
configurations into the 1.3 tree and runs ``--only power,ir`` for each
level.

The window start comes from ``scripts/power_window.sh``, which runs the
locked bench's workload on the RTL with a probe bound into each lane's
control and prints each lane's first block start. All eight lanes start on
the same edge, in the RTL of 1.3 and of 1.4. With ``--check`` it compares
the configurations' ``from_ns``; it was seen to fail on a copy with the
window one cycle late (8,625.878 ns).

.. list-table::
   :header-rows: 1

   * - Level
     - Running window
     - Whole run (1.3 release run)
     - Goal of 1.4
     - Static IR drop in the window, VDD / VSS
   * - ``cts_lane``
     - 46.101 mW
     - 43.562 mW
     - 41.49 mW
     - 0.60% / 0.61%
   * - ``bissau_cts``
     - 394.240 mW
     - 372.857 mW
     - 354.81 mW
     - 0.955% / 0.707%

The block's figure is the top's own cells and SRAMs (15.43 mW), its ten
SRAM charges (10.00 mW) and eight lanes at the lane's window figure
(368.81 mW), which the command adds for each copy. The first top run took
each lane's power from the lane's run, which was a partial run
(``--only power,ir``), and the command does not take a partial run's
figure: it gave 25.43 mW and a drop of 0.41% with the lanes left out. The
script therefore names the lane's window figure as ``power.macro_mw`` of
``cts_lane`` in the top's configuration, and the run was repeated.

The lane draws more in the window than over the whole run because its
datapath switches only once the blocks start; the FFT's SRAM delay lines
are clocked all the time, before the start too.

Breakdown
---------

``scripts/power_breakdown.py`` splits each run by group and by design unit
from the per-instance table, the macro Liberty and the workload's activity
(``runs/power_breakdown_cts_lane_1_3.txt`` and
``runs/power_breakdown_bissau_cts_1_3.txt``, with CSV beside them). Its
rows add up to the report's ``power_mw``, and its internal, switching,
leakage, clock, sequential, combinational and macro figures equal the
report's to 0.0001 mW. A register's clock-pin power is an estimate from the
Liberty energy of its clock pin at a 20 ps slew times the pin's toggles;
it was checked once against a power run with every non-clock toggle set to
zero (-0.09% on the lane, -0.14% on the top). The script fails, writing
nothing, on a truncated per-instance table, a missing column, a missing
activity file, an unreadable activity value and a block figure that does
not match the totals.

Lane, running window:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - SRAM macros, Liberty power
     - 19.057
     - 41.3%
   * - SRAM charge, six two-ports at 1.5 mW
     - 9.000
     - 19.5%
   * - register clock pins (estimate)
     - 5.633
     - 12.2%
   * - combinational logic
     - 4.393
     - 9.5%
   * - registers without their clock pins
     - 2.818
     - 6.1%
   * - clock tree, gates and muxes
     - 2.614
     - 5.7%
   * - buffers and inverters
     - 2.587
     - 5.6%

SRAM ports in the window, at 1.345 pJ a clock edge (2.858 mW for a port
clocked every cycle):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read port clocked
     - Write port clocked
   * - 256-sample delay line (stage 1)
     - 50.0%
     - 100.0%
   * - 128-sample delay line (stage 2)
     - 50.0%
     - 100.0%
   * - 64-sample delay line (stage 3)
     - 100.0%
     - 100.0%
   * - bit-reversal buffer, each of two
     - 25.0%
     - 25.0%
   * - overlap buffer
     - 12.5%
     - 25.0%

Block, running window: the lanes take 368.81 mW (93.6%), the top's SRAM
charges 10.00 mW, its SRAM ports 6.57 mW, buffers and inverters 3.76 mW,
register clock pins 2.13 mW, clock tree 1.79 mW and the rest 1.18 mW.

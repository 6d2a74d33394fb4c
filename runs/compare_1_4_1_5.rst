Release 1.4 against 1.5 at both grades
======================================

Release 1.4 (commit 3d2b76a) was built and repaired for the mission's grade
alone; release 1.5 is one layout of each level built to the fast grade's
constraints and judged at both. The 1.4 figures at the mission's grade come
from its release run (``runs/release_1_4.rst``, ``runs/power_recovery.rst``),
and at the fast grade from the baseline (``runs/speed_baseline_1_4.rst``),
which timed the 1.4 release run's netlists and extraction against the fast
constraints. No power of 1.4 was measured at the fast grade. The 1.5
figures come from the development build of 27 December at commit 9854893:
the four sign-off runs, the project's own checks on sign-off's netlists and
extraction (``scripts/timing_checks.sh``, ``scripts/clock_arrival.py``) and
the class listings below.

Slack by class
--------------

The class listings take every endpoint under a bound wider than the floor,
so that each class shows its worst slack (``PATHS_LIST_SETUP_PS`` and
``PATHS_LIST_HOLD_PS`` of ``scripts/timing_checks.sh``; 60 and 25 ps at the
fast grade, 200 and 25 ps at the mission's), and sort them into the
baseline's classes. The generated tables are
``runs/speed_classes_1_5_fast.tsv`` and ``runs/speed_classes_1_5_mission.tsv``.
Setup at SS in ps; a dash is a class with no endpoint under the bound.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - 1.4 at the fast grade (endpoints under +10 ps)
     - 1.5, fast
     - 1.5, mission
   * - lane
     - FFT butterflies and twiddle multipliers
     - -94.1 (641)
     - +43.2
     - +180.4
   * - lane
     - spectrum multiplier
     - -85.1 (135)
     - +43.0
     - +180.1
   * - lane
     - premultiplier
     - -80.6 (79)
     - +54.5
     - +191.7
   * - lane
     - other (power detector)
     - -76.9 (44)
     - +44.7
     - +181.9
   * - lane
     - broadcast and lane boundary
     - above +10
     - -
     - +193.7
   * - lane, shift
     - scan shift through the lockup latches
     - -19.0 (2)
     - +32.6
     - +103.2
   * - top
     - integrators' read-modify-write
     - -45.0 (222)
     - +25.7
     - +162.9
   * - top
     - SRAM setup
     - -38.6 (33)
     - +36.9
     - +174.0
   * - top
     - SRAM clock-to-output
     - -29.6 (33)
     - -
     - -
   * - top
     - ``axi_clk`` to ``core_clk``
     - -34.9 (8)
     - +58.7
     - +195.9
   * - top
     - ``core_clk`` to ``axi_clk``
     - above +10
     - +53.1
     - -
   * - top
     - ports
     - -32.5 (37)
     - +17.0
     - +78.2
   * - top
     - other
     - -27.4 (5)
     - -
     - -
   * - flat
     - worst of every class
     - -94.1 (7,530)
     - +17.0
     - +78.2

In 1.5 no endpoint of any class is under its grade's floor. Hold at FF:
the lane's worst is +9.7 ps (scan inputs of the FFT's counters, as in 1.4's
+9.6 ps), the top's +20.1 ps, flat +9.7 ps, the same at both grades. The
top's worst setup paths are the pass-through inputs (``cd_in_data`` into
``u_cd_stage1``), whose five hold buffers follow from the zero minimum
budget. The SRAM classes rest on typical-only views with a 10% derate and
are estimates.

Every level, mode and corner
----------------------------

Worst slack of each sign-off run's sessions and of flat timing (sign-off's
netlists and extraction, every lane's parasitics), in ps. 1.4 at the fast
grade is the baseline's timing of the 1.4 layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - 1.4, mission
     - 1.4, fast
     - 1.5, mission
     - 1.5, fast
   * - lane
     - setup, func, SS
     - +46.2
     - -94.1
     - +180.4
     - +43.3
   * - lane
     - setup, shift, SS
     - +45.7
     - -91.4
     - +103.2
     - +32.6
   * - lane
     - hold, FF
     - +9.6
     - +9.6
     - +9.7
     - +9.7
   * - top
     - setup, func, SS
     - +85.8
     - -45.0
     - +78.1
     - +16.9
   * - top
     - hold, FF
     - +14.9
     - +15.4
     - +20.1
     - +20.1
   * - flat
     - setup, func, SS
     - +37.2
     - -94.1
     - +78.2
     - +17.0
   * - flat
     - hold, FF
     - +10.2
     - +9.6
     - +9.7
     - +9.7

The floors are +15 ps setup at the mission's grade and +10 ps at the fast
one, +5 ps hold at both. The lane's shift-mode setup is the lockup latches'
path, whose budget is half a core period less the 300 ps ``scan_clk``
uncertainty, so it gains about 70 ps from the fast grade to the mission's
where the datapath gains 137 ps. The top's mission figure fell from +85.8 to
+78.1 ps because its worst path is now a pass-through input with hold
buffers for the zero minimum budget, which the mission's 510 ps budget
leaves 61 ps more room than the fast one's 434 ps.

Clocks, power and cells
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - ``core_clk`` skew, lane / block, SS
     - 11.2 / 68.4 ps
     - 7.4 / 54.5 ps (targets 60 / 100)
   * - ``core_clk`` insertion, lane / block, SS
     - 201.2 / 422.6 ps
     - 190.9 / 408.1 ps (target 600)
   * - ``axi_clk`` against the top's ``core_clk`` registers, SS / FF
     - -3.5 / -11.1 ps
     - -4.2 / -12.4 ps (target 30)
   * - mean arrival at the port registers against 1.3, SS / FF
     - ``core_clk`` -7.6 / -2.1, ``axi_clk`` -7.0 / -2.0, ``rx_clkN`` +3.6
       to +4.0 / +2.4 to +2.6 ps
     - ``core_clk`` -3.2 / -2.4, ``axi_clk`` +1.5 / +1.0, ``rx_clkN`` +5.8
       to +5.9 / +3.6 to +3.7 ps (within 10)
   * - ``core_clk`` / ``axi_clk`` window, setup core to axi / axi to core
       at SS, mission
     - +162.2 / +102.3 ps
     - +177.4 / +195.2 ps
   * - the same at the fast grade
     - +29.0 / -34.9 ps
     - +44.2 / +58.1 ps
   * - window hold, core to axi / axi to core at FF, both grades
     - +79.4 / +42.8 ps
     - +128.0 / +30.6 ps
   * - tolerated ``axi_clk`` offset keeping 20 ps, mission / fast
     - -22.8 to +59.4 ps / none
     - -10.6 to +108.0 ps / -10.6 to +38.1 ps
   * - lane power, window, mission / fast
     - 39.824 mW / -
     - 40.576 / 47.594 mW
   * - block power, window, mission / fast
     - 344.007 mW / -
     - 350.502 / 410.988 mW
   * - top's own part, window, mission / fast
     - 25.415 mW / -
     - 25.893 / 30.234 mW
   * - lane / block power, whole run, mission
     - 37.437 / 323.84 mW
     - 38.134 / 329.85 mW
   * - IR drop VDD / VSS, lane, mission / fast
     - 0.40 / 0.38%
     - 0.58 / 0.38%, 0.69 / 0.45% (limit 1.0%)
   * - IR drop VDD / VSS, top, mission / fast
     - 0.82 / 0.61%
     - 0.84 / 0.62%, 0.99 / 0.73% (limit 2.0%)
   * - SLVT share, lane / top
     - 6.6 / 9.0%
     - 11.3 / 17.4% (limit 32%)
   * - placed cells, lane / top
     - 30,280 / 15,560
     - 32,669 / 16,667
   * - lane cell area, utilization
     - 4,692.8 um², 56.7%
     - 4,886.3 um², 58.4%
   * - wire length, lane / top
     - 134,398 / 360,763 um
     - 139,111 / 356,704 um

The 1.4 window figures are those of the baseline (sign-off's extraction of
the 1.4 release run). The window's hold figure of axi to core fell from
+42.8 to +30.6 ps: in 1.4 the worst was a scan lockup latch into an SI pin,
in 1.5 it is ``u_axi_slave.wr_data[1]`` into ``u_registers.lane_enable[1]``;
it keeps 10.6 ps above the 20 ps the window needs. Power by group is in
``runs/power_breakdown_*_1_5.txt`` beside 1.4's ``runs/power_breakdown_*_1_4.txt``.

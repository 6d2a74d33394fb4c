Speed record of release 1.5
===========================

The speed plan (``doc/plan.rst``, Faster speed grade) gave each item an
estimated gain and cost before the first changed layout. This record sets
the measured figures beside them. The measured figures come from the
development build of 27 December at commit 9854893 (the layouts of the
release candidate), judged by the four sign-off runs (``cts_lane``,
``cts_lane_1250``, ``bissau_cts``, ``bissau_cts_1250``, each run whole with
``--record``) and by the project's own checks on sign-off's netlists and
extraction. Figures of S1 alone come from the trial build of the same day
(commit c3c5986 with the flow's via resistances), whose lane sign-off ran
at the fast grade.

Items
-----

.. list-table::
   :header-rows: 1
   :widths: 6 24 35 35

   * - Item
     - Estimate
     - Measured
     - Cost, measured
   * - S1, synthesis and layout at 800 ps
     - lane from -94 to at least +20 ps, top from -45 to at least +10 ps;
       lane about 10% more cells, 4 to 5% more cell area, SLVT up to about
       15%, about 1 mW more at the mission's grade
     - S1 alone (trial): lane +58.1 ps func, +10.0 ps shift (SS), hold
       +9.6 ps; top +9.8 ps in sign-off against +27.1 ps in the flow's
       report, which missed the +10 ps floor (see E1). Release candidate:
       lane +43.3 ps func, top +16.9 ps
     - lane 32,669 placed cells (1.4: 30,280, +7.9%), 4,886.3 um² of cells
       (1.4: 4,692.8, +4.1%), utilization 58.4% (56.7%), SLVT 11.3% (6.6%);
       lane power at the mission's grade 40.576 mW (1.4: 39.824, +1.9%);
       hold unchanged in kind (+9.7 ps lane)
   * - S2, the ``core_clk`` and ``axi_clk`` window
     - axi to core from -34.9 to at least +20 ps, no change of its own
     - S1 alone left the window at +21.7 ps (core to axi setup) and +24.9 ps
       (axi to core hold) in the flow's extraction, too close to 20 ps, so
       E2 was added. Release candidate, in sign-off's extraction at the fast grade: +44.2 ps
       (core to axi setup), +58.1 ps (axi to core setup), +128.0 and
       +30.6 ps (hold, core to axi and axi to core, FF)
     - see E2
   * - S3, SLVT lockup latches in the lane
     - about 15 ps
     - lane shift setup at SS from +10.0 to +32.6 ps in sign-off (+22.6 ps);
       +11.3 to +33.6 ps in the flow's timing
     - four latches in SLVT; no cell or area
   * - S4, clock arrivals
     - a pad change expected from the trial's flow latency
     - no change needed: at the port registers in sign-off's extraction,
       ``core_clk`` -3.2 / -2.4 ps, ``axi_clk`` +1.5 / +1.0 ps, ``rx_clkN``
       +5.8 to +5.9 / +3.6 to +3.7 ps against 1.3 (SS / FF)
     - none
   * - S5, mission-grade power
     - none expected
     - lane 40.576 mW (goal 41.10); top's own part 25.893 mW (goal 26.0), block 350.502 mW (goal
       354.81);
       the fallback was not used
     - none

Two items came from the measurements and were not in the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Item
     - Cause
     - Change and result
   * - E1, the ECO stage's port budgets
     - The top's ECO stage read its constraints before its SPEF, so the
       port budgets' reference register was taken on clock arrivals without
       wires (360.4 ps at SS, sign-off's 377.3 ps), and the flow read the
       pass-through inputs 17 ps better than sign-off
     - The SPEF is read first (reference at 373.0 ps). The top's worst setup
       in sign-off went from +9.8 to +16.9 ps at the fast grade; the flow's
       own figure from +27.1 to +21.1 ps
   * - E2, a margin of the repair for the window
     - The repair aimed every path at its 20 ps margin, and the window's
       paths came out at +21.7 and +24.9 ps in the flow's extraction
     - The top's ECO repair takes 15 ps more setup and hold uncertainty
       between ``core_clk`` and ``axi_clk`` and sets the constraints' values
       back after it. The window at the fast grade in the flow's extraction
       went to +43.3 ps (core to axi setup), +46.0 ps (axi to core setup),
       +126.7 and +35.4 ps (hold)

Three attempts
--------------

The top's setup floor at the fast grade (+10 ps) was missed once: S1 alone
gave +9.8 ps. The second attempt (E1, E2) gave +16.9 ps. No target is left
missed after two attempts.

Power at both grades
--------------------

Power in each grade's running window (from the first block start of every
lane: 8,624.937 ns at the mission's grade, 7,331.200 ns at the fast one) and
over the whole run. The lane's and the top's window figures are those of the
sign-off runs; the whole-run figures come from ``scripts/power_whole_run.sh``
(the power check with ``--only power`` on copies of the configurations
without the window). With ``--only`` the lane's run is no whole sign-off, so
the top's whole-run check counted no lane power, and the block's whole-run
figure below is the top's own part plus eight times the lane's. The group
split of each window figure is in ``runs/power_breakdown_*_1_5.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, mission
     - 1.5, mission (goal)
     - 1.5, fast
   * - lane, running window
     - 39.824 mW
     - 40.576 mW (41.10)
     - 47.594 mW
   * - top's own cells and SRAMs, running window
     - 25.415 mW
     - 25.893 mW (26.0)
     - 30.234 mW
   * - block, running window
     - 344.007 mW
     - 350.502 mW (354.81)
     - 410.988 mW (1.3: 394.24 at the mission's grade)
   * - lane, whole run
     - 37.437 mW
     - 38.134 mW
     - 44.721 mW
   * - top's own part, whole run
     -
     - 24.774 mW
     - 28.917 mW
   * - block, whole run
     - 323.84 mW
     - 329.85 mW
     - 386.69 mW

At the mission's grade the lane's rise of 0.752 mW is in the logic that S1
resized: combinational logic +0.404 mW, the clock tree +0.217 mW, buffers
and inverters +0.128 mW; the SRAMs and registers are unchanged. The top's
own part rose 0.478 mW, mostly in buffers and inverters (+0.522 mW), where
the hold buffers of the port paths and the window's margin sit. The top
keeps 0.107 mW of its 26.0 mW goal and the block 4.3 mW of its 354.81 mW.
At the fast grade the block draws 410.99 mW, 4.2% above 1.3's 394.24 mW
budget of the first instrument, and the estimate of the plan (about
414 mW) was 0.7% high.

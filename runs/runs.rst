Runs
====

Each row is one run of the flow on the RTL of its time. Slack is the worst
of all clocks at the slow corner: with ideal clocks and estimated parasitics
up to placement, and with the tree and extracted parasitics after routing.
Hold is the worst over the corners. Overflow and DRC stay empty until the
router has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um²)
   * - lane_place_1
     - ``cts_lane``
     - placement
     - -4726.6
     - -743226
     - -10.4
     -
     -
     - 22,907
     - 3,649.8
   * - lane_place_2
     - ``cts_lane``
     - placement
     - 11.4
     - 0
     - -6.5
     -
     -
     - 23,300
     - 3,753.0
   * - lane_place_3
     - ``cts_lane``
     - placement
     - -6.8
     - -6.8
     - -6.3
     -
     -
     - 27,685
     - 4,371.1
   * - lane_place_4
     - ``cts_lane``
     - placement
     - 1.0
     - 0
     - -6.2
     -
     -
     - 27,702
     - 4,370.1
   * - lane_place_5
     - ``cts_lane``
     - placement
     - -44.5
     - -365.5
     - 12.7
     -
     -
     - 27,834
     - 4,381.7
   * - lane_place_6
     - ``cts_lane``
     - placement
     - 9.3
     - 0
     - 12.4
     -
     -
     - 27,650
     - 4,376.8
   * - lane_place_7
     - ``cts_lane``
     - placement
     - 19.3
     - 0
     - 12.5
     -
     -
     - 27,651
     - 4,376.8
   * - top_place_1
     - ``bissau_cts``
     - placement
     - -375.2
     - -62781
     - 7.3
     -
     -
     - 10,842
     - 1,454.2
   * - top_place_2
     - ``bissau_cts``
     - placement
     - -448.2
     - -50941
     - -5.7
     -
     -
     - 10,602
     - 1,420.0
   * - top_place_3
     - ``bissau_cts``
     - placement
     - -226.0
     - -33609
     - 17.8
     -
     -
     - 10,697
     - 1,422.4
   * - top_place_4
     - ``bissau_cts``
     - placement
     - -39.9
     - -45.5
     - 16.9
     -
     -
     - 11,452
     - 1,551.0
   * - top_place_5
     - ``bissau_cts``
     - placement
     - 58.9
     - 0
     - 16.8
     -
     -
     - 10,773
     - 1,476.6
   * - top_place_6
     - ``bissau_cts``
     - placement
     - 17.7
     - 0
     - 23.4
     -
     -
     - 10,785
     - 1,468.2
   * - top_place_7
     - ``bissau_cts``
     - placement
     - 49.8
     - 0
     - 23.6
     -
     -
     - 10,876
     - 1,484.3
   * - top_back_1
     - ``bissau_cts``
     - GDS
     - 34.9
     - 0
     - 30.9
     - 494
     - 0
     - 14,903
     - 1,877.7
   * - top_place_8
     - ``bissau_cts``
     - placement
     - 51.8
     - 0
     - 28.6
     -
     -
     - 10,746
     - 1,473.9
   * - top_back_2
     - ``bissau_cts``
     - GDS
     - 9.8
     - 0
     - 30.9
     - 0
     - 0
     - 15,170
     - 1,884.9
   * - top_place_9
     - ``bissau_cts``
     - placement
     - 8.7
     - 0
     - 16.1
     -
     -
     - 10,810
     - 1,479.1
   * - cts_lane_back_1
     - ``cts_lane``
     - clock tree
     - 31.8
     - 0
     - 10.0
     - -
     - -
     - 28,478
     - -
   * - cts_lane_back_2
     - ``cts_lane``
     - fill and extraction
     - 30.4
     - 0
     - -28.1 (sign-off, shift FF)
     - -
     - 0
     - 28,622
     - -
   * - cts_lane_back_3
     - ``cts_lane``
     - fill and extraction
     - 96.5
     - 0
     - 10.5
     - 0
     - 0
     - 28,553
     - 4,489.6
   * - cts_lane_back_4
     - ``cts_lane``
     - eco
     - 85.9
     - 0
     - 20.0
     - -
     - 0
     - 29,988
     - 4,599.6
   * - cts_lane_back_5
     - ``cts_lane``
     - GDS
     - 29.6
     - 0
     - 9.4
     - 0
     - 4 (sign-off)
     - 28,407
     - 4,474.7
   * - cts_lane_back_6
     - ``cts_lane``
     - sign-off
     - 35.3
     - 0
     - 9.6
     - 0
     - 4 (sign-off)
     - 28,407
     - 4,474.7
   * - top_back_3
     - ``bissau_cts``
     - sign-off
     - -2.0
     - -2.0
     - 15.0
     - 0
     - 106 M7.W.2 (sign-off)
     - 16,913
     - 2,010.9
   * - cts_lane_back_7
     - ``cts_lane``
     - sign-off, PASS
     - 38.5
     - 0
     - 9.9
     - 0
     - 0 (sign-off)
     - 28,581
     - 4,489.9
   * - top_back_4
     - ``bissau_cts``
     - sign-off, PASS
     - 48.1
     - 0
     - 19.5
     - 0
     - 0 (sign-off)
     - 14,851
     - 1,860.5
   * - eco_late_lane
     - ``cts_lane``
     - functional ECO on the released lane, GDS
     - 38.5
     - 0
     - 9.9
     - 0
     - 0 (sign-off)
     - 28,696
     - 4,502.6
   * - eco_late_lane_top
     - ``bissau_cts``
     - released top around the ECO'd lane, GDS
     - 48.1
     - 0
     - 19.5
     - 0
     - 0 (sign-off)
     - 14,851
     - 1,860.5
   * - layout_1_2
     - ``cts_lane``
     - sign-off, PASS (with 720 spares)
     - 39.7
     - 0
     - 10.2
     - 0
     - 0 (sign-off)
     - 29,376
     - 4,593.0
   * - layout_1_2_top
     - ``bissau_cts``
     - sign-off, PASS (with 435 spares)
     - 77.7
     - 0
     - 19.3
     - 0
     - 0 (sign-off)
     - 15,437
     - 1,941.7
   * - eco_self_relink
     - ``cts_lane``
     - metal-only change on the 1.2 lane, sign-off
     - 39.7
     - 0
     - 10.2
     - 0
     - 0 (sign-off)
     - 29,376 (9 spares used)
     - 4,593.0
   * - layout_1_4_lane
     - ``cts_lane``
     - sign-off, FAIL on mutants alone (release bars)
     - 46.2
     - 0
     - 9.6
     - 0
     - 0 (sign-off)
     - 30,280 (720 spares)
     - 4,692.8
   * - layout_1_4_top
     - ``bissau_cts``
     - sign-off, FAIL on levels alone (release bars)
     - 85.8
     - 0
     - 14.9
     - 0
     - 0 (sign-off)
     - 15,560 (435 spares)
     - 1,934.1
   * - layout_1_5_lane
     - ``cts_lane``
     - sign-off at both grades, development build 9854893, OPEN on mutants alone; fast grade figures
     - 32.6
     - 0
     - 9.7
     - 0
     - 0 (sign-off)
     - 32,669 (720 spares)
     - 4,886.3
   * - layout_1_5_top
     - ``bissau_cts``
     - sign-off at both grades, development build 9854893, OPEN on levels alone; fast grade figures
     - 16.9
     - 0
     - 20.1
     - 0
     - 0 (sign-off)
     - 16,667 (435 spares)
     - 1,990.7
   * - layout_1_5_lane_mend_1
     - ``cts_lane``
     - global route after repair, stopped on one overflowing gcell edge
     -
     -
     -
     - 1 edge
     -
     -
     -
   * - layout_1_5_lane_mend
     - ``cts_lane``
     - sign-off at both grades, development build eea84f6, OPEN on mutants alone; fast grade figures
     - 13.6
     - 0
     - 9.6
     - 0
     - 0 (sign-off)
     - 32,351 (720 spares)
     - 4,866.6
   * - layout_1_5_top_mend
     - ``bissau_cts``
     - sign-off at both grades, development build eea84f6, OPEN on levels alone; fast grade figures
     - 19.2
     - 0
     - 10.7
     - 0
     - 0 (sign-off)
     - 17,971 (435 spares)
     - 2,086.8
   * - layout_1_5_arrival_1
     - ``bissau_cts``
     - tree step with a 30 ps skew bound and the lane's rx_clk chain; the top's tree form failed 1 of 3 moved placements (3 of 11), ``core_clk`` -12.8 ps against 1.3 in the build's extraction
     -
     -
     -
     - 0
     -
     -
     -
   * - layout_1_5_arrival_2
     - ``bissau_cts``
     - leaves of 16 and targets at the clock roots (``core_clk`` 424.7 ps, ``axi_clk`` 404.6 ps); ``axi_clk`` +34.8 ps against 1.3 in the build's extraction
     -
     -
     -
     - 0
     -
     -
     -
   * - layout_1_5_arrival_3
     - ``bissau_cts``
     - ``axi_clk`` target 369.8 ps; both top sign-off runs: ``core_clk`` +9.9 ps against 1.3 and the clock report's ``axi_clk`` against ``core_clk`` -30.3 ps (limit 30); the mission run read the fast lane run
     - 18.1
     - 0
     - 13.7
     - 0
     - 0 (sign-off)
     - 17,324 (435 spares)
     - 2,034.6
   * - layout_1_5_lane_arrival
     - ``cts_lane``
     - rx_clk target 165.0 ps (one stage); sign-off at both grades, development build 9379e1d, OPEN on mutants alone; fast grade figures
     - 18.3
     - 0
     - 9.9
     - 0
     - 0 (sign-off)
     - 32,438 (720 spares)
     - 4,866.0
   * - layout_1_5_top_arrival
     - ``bissau_cts``
     - ``core_clk`` target 408.1 ps (one stage); sign-off at both grades, development build 9379e1d, OPEN on levels alone; fast grade figures
     - 15.2
     - 0
     - 14.0
     - 0
     - 0 (sign-off)
     - 17,283 (435 spares)
     - 2,026.6

Records
-------

- ``lane_place_1.rst``: the scan clock in the functional mode
- ``lane_place_3.rst``: supply straps over both SRAM columns
- ``lane_place_6.rst``: margin in synthesis for the FFT adders
- ``top_place_2.rst``: register stages held in place, and the long paths
  of the top's RTL
- ``top_place_4.rst``: scan chains that end beside their exits
- ``top_place_5.rst``: setup repair after the top's placement
- ``top_place_6.rst``: the floorplan held to the plan
- ``top_back_1.rst``: the top from clock tree to GDS, placed against the
  lane's routed views (top_place_7)
- ``top_back_2.rst``: global routing over the north strip's SRAMs, and the
  top to GDS on the lane's final views (top_place_8)
- ``cts_lane_back_1.rst`` to ``cts_lane_back_4.rst``: the lane's clock
  tree, the link clock mux moved onto its pin, repairs in both modes, and
  the ECO stage
- ``cts_lane_back_5.rst``: the lane rebuilt after the SYNC~ change, judged
  by a whole sign-off run
- ``cts_lane_back_6.rst``: the lane at RTL freeze, judged by a whole
  sign-off run (open on routing and record)
- ``top_back_3.rst``: the top at RTL freeze, judged by a whole sign-off run
  (static drop, one setup miss, M7 width)
- ``cts_lane_back_7.rst``: SRAM pin access, the outline goals and the lane's
  drop run fed at the top's crossings; the lane's first passing whole run
- ``top_back_4.rst``: the top's grid sized from the current map, the
  ``axi_clk`` delay stage, the pass-through stages and the flow's correlation
  with sign-off; the top's first passing whole run
- ``flat_timing.rst``: the lanes' exceptions carried into the flat design, and
  the cause of each flat miss
- ``gray_pointers.rst``: the Gray-pointer report of the routed lane
- ``deskew.rst``: the deskew simulation on the RTL and both netlists
- ``release_1_0.rst``: release 1.0, ``make signoff`` with the release bars
  and ``make handoff`` from a clean checkout
- ``eco_late_lane.rst``: the late-lane ECO of release 1.1, its failing
  trials before, the ECO stage on the released lane and the top, the frozen
  check, and each level's figures before and after
- ``release_1_1.rst``: release 1.1, ``make signoff`` with the release bars
  from a clean checkout
- ``layout_1_2.rst``: both levels laid out again for release 1.2 with the
  spare pool, the dies of 1.0 held and per-corner port budgets; figures of
  1.1 and 1.2 side by side, and the worst paths
- ``release_1_2.rst``: release 1.2, ``make signoff`` with the release bars
  and ``make handoff`` from a clean checkout
- ``spare_checks.rst``: the spare report, the floorplan, placement and scan
  checks and the hand-off read-backs of the spare pool, each on the 1.2
  layouts and on corrupted copies
- ``top_tree_1_2.rst``: why the top's clock tree of 1.2 came out about 80 ps
  shorter than that of 1.1, traced from the two routed layouts
- ``eco_self_relink.rst``: the self-relink change of release 1.3 on the 1.2
  lane's spare pool, its trials failing on 1.2, the spare map, the wires
  and masks touched, the frozen check, and the lane's figures before and
  after
- ``release_1_3.rst``: release 1.3, ``make signoff`` with the release bars,
  ``make signoff-1.2`` and ``make handoff`` from a clean checkout
- ``deskew_eco.rst``: the deskew simulation of the 1.1 ECO on its patched
  RTL and netlists
- ``power_baseline_1_3.rst``: the power of release 1.3 in the running
  window, the baseline of 1.4, with its breakdown
  (``power_breakdown_cts_lane_1_3.txt``, ``power_breakdown_bissau_cts_1_3.txt``)
- ``top_tree_form.rst``: why the top's clock tree switched form, the setting
  that holds it, and the root pad sized on the routed 1.4 top
- ``power_recovery.rst``: the recovery items of 1.4, each estimate beside
  its measured saving, and 1.3 and 1.4 side by side
  (``power_breakdown_cts_lane_1_4.txt``, ``power_breakdown_bissau_cts_1_4.txt``)
- ``release_1_4.rst``: release 1.4, ``make signoff`` with the release bars
  and ``make handoff`` from a clean checkout
- ``compare_1_3_1_4.rst``: the RTL of 1.3 and 1.4 run side by side through
  the design and lane benches, every output compared at each ``core_clk``
  edge
- ``speed_baseline_1_4.rst``: the 1.4 layouts timed at the fast grade,
  every endpoint under the floor in its class (``speed_baseline_1_4.tsv``),
  the baseline of release 1.5
- ``flow_correlation.rst``: the flow's slack against sign-off's on the same
  endpoints, before and after the via resistances, and the ECO stage's
  reference register
- ``speed_record_1_5.rst``: the speed items of 1.5, each estimate beside its
  measured gain and cost, and power at both grades
  (``power_breakdown_*_1_5.txt``)
- ``compare_1_4_1_5.rst``: 1.4 against 1.5 at both grades, slack by class
  (``speed_classes_1_5_fast.tsv``, ``speed_classes_1_5_mission.tsv``),
  flat timing, clocks, the window, power, IR, SLVT and cells
- ``clock_arrival_1_5.rst``: the top's tree form and the clock arrivals on
  the layout of the ``RELEASE_DELAY`` 6 mend, the trials of the tree's
  settings on eleven moved placements, the targets at the clock roots, and
  both levels laid out again and judged by the four sign-off runs and every
  own step
- ``release_delay_6.rst``: the ``RELEASE_DELAY`` 6 relink, its mend and unit
  test, the lane's route stage, both levels laid out again and judged by
  the four sign-off runs and every own step, and the three own checks that
  the new layout misses

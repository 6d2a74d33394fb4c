release_1_1: make signoff with the release bars from a clean checkout
=====================================================================

A fresh clone of commit c0704c1, with an empty build folder, ran
``make signoff SIGNOFF_RUN_OPTIONS=--release SIGNOFF_JOBS=12``. Both levels
of 1.0 were built from RTL (their databases equal those of the development
build byte for byte), the ECO was applied to the lane and the top, and both
ECO configurations were judged by the sign-off command with its release bars
(no open item allowed) and compared with the figures in ``runs/signoff.csv``
(record check, within 2%). The whole run took 65 minutes.

A first attempt at commit 48cc1a1 stopped at the top's ECO step: that step
ran from a make of the top's level, so the lane's synthesis checksum took the
top's libraries and synthesis was started again with them. ``signoff.mk``
now runs the ECO's layout steps with the lane's settings (c0704c1), and the
whole of ``make signoff`` was run again.

.. code-block:: text

   == layout:cts_lane                  PASS
   == layout:bissau_cts                PASS
   == eco_layout:cts_lane              PASS
   == eco_layout:bissau_cts            PASS
   == eco_top_held:bissau_cts
   eco_top_held: the top's layout and netlist equal those of release 1.0
   == command:cts_lane_eco
   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        13 of 13 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cts_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == early:bissau_cts_eco             PASS
   == ir_sources:cts_lane              PASS
   == command:bissau_cts_eco
   PASS  frozen       4 of 4 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bissau_cts_eco: 31 passed; not applicable: antenna, rebuilt, faults
   == eco_scan_shift:cts_lane          2 passed, 0 failed
   == eco_scan_shift:bissau_cts        16 passed, 0 failed
   == eco_timing_checks:all            timing checks pass
   == eco_gray_report:cts_lane         PASS
   == eco_reset_check:all              39 passed, 0 failed
   == eco_deskew:all                   99 passed, 0 failed (RTL, lane netlist, both netlists)
   == eco_slvt:cts_lane                slvt_pct 7.9
   == eco_slvt:bissau_cts              slvt_pct 7.9
   == eco_utilization:cts_lane         utilization_pct 54.9
   18 passed, 0 failed

Figures of the two sign-off runs:

.. code-block:: text

   cts_lane_eco:   setup_slack_ns=0.038535 hold_slack_ns=0.009945 power_mw=43.558 ir_drop_pct=0.61
                   cells_added=228 cells_removed=113 cells_resized=0 cells_moved=0 nets_rerouted=479
                   mutants 86.7% / control 100% (survivors #0, #8, #15, #23), lines 99.7%, branches 99.4%
   bissau_cts_eco: setup_slack_ns=0.048056 hold_slack_ns=0.019462 power_mw=373.07 ir_drop_pct=0.90
                   cells_added=0 cells_removed=0 cells_resized=0, all_levels_cells=219828
                   mutants 96.7% / control 100% (survivor #22), lines 99.8%, branches 99.4%

Flat timing of the ECO'd block (``scripts/timing_checks.sh clock flat``),
worst over both modes: setup +32.1 ps at SS and hold +10.5 ps in shift mode
at FF; block ``core_clk`` skew 67.5 ps at SS and 56.3 ps at FF; ``axi_clk``
against the top's ``core_clk`` registers -2.0 ps (SS) and -15.0 ps (FF).
Gray pointers at SS: write pointer 140.7 ps, spread 20.9 ps; read pointer
237.6 ps, spread 6.8 ps.

In the same clone, after this run, ``make signoff-1.0
SIGNOFF_RUN_OPTIONS=--release SIGNOFF_JOBS=12`` judged the layouts of 1.0
with their own configurations: SIGNOFF PASS for ``cts_lane`` (29 passed) and
``bissau_cts`` (30 passed), and 15 passed, 0 failed in its tally, so the
configurations of 1.0 still build and pass from this tree.

Not run here: ``make handoff``, which still packages the views of 1.0.

release_1_3: make signoff with the release bars from a clean checkout
=====================================================================

A fresh clone of commit 33edcf1, with an empty build folder, ran ``make
signoff SIGNOFF_RUN_OPTIONS=--release SIGNOFF_JOBS=10 THREADS=8`` and then
``make handoff THREADS=8``. It built both levels of 1.2, applied the
self-relink change to the lane and timed the 1.2 top around it. The final
DEF of the 1.2 lane, and the changed lane's DEF and netlist and the top's
DEF, equal those of the development build that renewed
``runs/signoff.csv`` byte for byte, and the final DEF of both 1.2 levels, in
this clone and in the clone of ``make signoff-1.2`` below, equals that of the
release run of 1.2 (commit 4f633ad). Both changed levels were judged by the
sign-off command with its release bars (no open item allowed, only the
design's own bench counting for mutants) and compared with the record
(within 2%).

.. code-block:: text

   == layout:cts_lane                  PASS
   == layout:bissau_cts                PASS
   == eco_layout:cts_lane              PASS (map, spares, branches on M2/M3, finish, views, GDS, pictures)
   == eco_layout:bissau_cts            PASS (1.2 top timed with the changed lane's views, GDS merged)
   == eco_map_check:cts_lane           PASS (the committed map equals the one written from the 1.2 lane)
   == eco_top_held:bissau_cts          PASS (the top's layout and netlist equal those of release 1.2)
   == eco_masks:cts_lane               MASKS PASS (M1, V1, M2, V2, M3 changed; V3, M4, V4, M5, cells unchanged)
   == command:cts_lane_eco
   PASS  frozen       11 of 11 items passed   (ports, pins, pin order, outline, placement, base layers, clock tree, M4, M5, V3, V4)
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed     (90% of 30, 100% of 20 control)
   PASS  coverage     3 of 3 items passed     (lines 99.73%, branches 99.41%)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed   (no cell added, removed, moved or resized; 26 nets, at most 26)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cts_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == early:bissau_cts                 PASS (placed top, 5 checks)
   == ir_sources:cts_lane              PASS
   == command:bissau_cts_eco
   PASS  frozen       4 of 4 items passed     (ports, netlist, clock tree, logic)
   PASS  mutants      2 of 2 items passed     (96.7% of 30, 100% of 20 control)
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bissau_cts_eco: 31 passed; not applicable: antenna, rebuilt, faults
   == eco_scan_shift:cts_lane          2 passed, 0 failed
   == eco_scan_shift:bissau_cts        16 passed, 0 failed
   == eco_timing_checks:all            timing checks pass (changed lane's netlist and parasitics)
   == eco_gray_report:cts_lane         PASS (28 rows)
   == eco_reset_check:all              39 passed, 0 failed (patched RTL)
   == eco_deskew:all                   168 passed (patched RTL, 20 resets), 136 and 136 (changed lane netlist, both netlists, 4 resets)
   == eco_slvt:cts_lane                slvt_pct 7.3
   == eco_slvt:bissau_cts              slvt_pct 5.8
   == eco_utilization:cts_lane         utilization_pct 55.8
   == eco_spare_report:cts_lane        SPARES PASS (spare map 9 spares in 3 clusters; 711 of 720 left)
   == eco_spare_report:bissau_cts      SPARES PASS (435 spares)
   22 passed, 0 failed

Figures of the two sign-off runs, each equal to release 1.2's but the
lane's wire length:

.. code-block:: text

   cts_lane_eco:   setup_slack_ns=0.039676 hold_slack_ns=0.010154 power_mw=43.562 ir_drop_pct=0.61
                   cell_area_um2=4593.0 wire_length_um=127290 (1.2: 127137)
   bissau_cts_eco: setup_slack_ns=0.077663 hold_slack_ns=0.019282 power_mw=372.86 ir_drop_pct=0.90
                   cell_area_um2=1941.7 wire_length_um=358096

``make handoff`` then wrote both packages with manifests at commit 33edcf1:
the lane's 14 files (GDS, LEF, netlist, three Liberty and three SPEF files,
two SDC files, the spare list of the pool left, the spare map and the note
of the masks) and the top's 12, and 12 read-back reports a level, all
passing:

.. code-block:: text

   spare list cts_lane_spares.csv: 711 spares in 48 clusters, 720 instances named spare_* in cts_lane.v
   map cts_lane_spare_map.csv: 9 used spares, none listed, 33 pins on their nets of the map, each spare FIXED in final.def
   spares in cts_lane.gds: 711 of 711 listed spares placed in cts_lane under their own name, with the listed cell,
     location and orientation; 720 placements named spare_*, 9 of them used by the change
   masks to make again: M1, V1, M2, V2, M3

The whole run took 123 minutes on a machine shared with the runs below,
``make handoff`` 2 more.

``make signoff-1.2`` in a second fresh clone of 33edcf1 (``SIGNOFF_JOBS=6
THREADS=8``) built the layouts of 1.2 and judged them with their own
configurations and release bars: SIGNOFF PASS for ``cts_lane`` (29 checks
passed) and ``bissau_cts`` (30 passed), and 17 of 17 steps, the deskew
simulation 99 of 99 trials on the RTL and both netlist views, in 135
minutes. CI (``.ci/run`` from a third fresh clone with an empty HOME, commit
33edcf1) passed 12 of 12 steps in 22 minutes.

A first release attempt at 6fe9992 stopped at the step that builds the top
around the changed lane: the spare map's check named the 1.2 lane's final
DEF as a prerequisite, and the inner make took the top's exported settings,
so it synthesized the lane anew and failed at its floorplan. 33edcf1 reads
the 1.2 lane by checksum only there and unsets the outer settings; the whole
run was then started again from a fresh clone.

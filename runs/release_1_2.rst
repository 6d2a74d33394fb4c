release_1_2: make signoff with the release bars from a clean checkout
=====================================================================

A fresh clone of commit 4f633ad, with an empty build folder, ran ``make
signoff SIGNOFF_RUN_OPTIONS=--release SIGNOFF_JOBS=12 THREADS=8`` and then
``make handoff THREADS=8``. Both levels were built from the folded RTL with
the spare step; their final DEF and netlist equal those of the development
build that renewed ``runs/signoff.csv`` byte for byte. Both were judged by the
sign-off command with its release bars (no open item allowed, only the
design's own bench counting for mutants) and compared with the record
(within 2%).

.. code-block:: text

   == layout:cts_lane                  PASS
   == command:cts_lane
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed     (90% of 30, 100% of 20 control)
   PASS  coverage     3 of 3 items passed     (lines 99.73%, branches 99.41%)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == layout:bissau_cts                PASS
   == early:bissau_cts                 PASS (placed top, 5 checks)
   == ir_sources:cts_lane              PASS
   == command:bissau_cts
   PASS  mutants      2 of 2 items passed     (96.7% of 30, 100% of 20 control)
   PASS  slack        36 of 36 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bissau_cts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == scan_shift:cts_lane              2 passed, 0 failed
   == scan_shift:bissau_cts            16 passed, 0 failed
   == timing_checks:all                timing checks pass
   == gray_report:cts_lane             PASS (28 rows)
   == reset_check:all                  39 passed, 0 failed
   == deskew:all                       99 passed, 0 failed (RTL, lane netlist, both netlists)
   == slvt:cts_lane                    slvt_pct 7.3
   == slvt:bissau_cts                  slvt_pct 5.8
   == utilization:cts_lane             utilization_pct 55.8
   == spare_report:cts_lane            SPARES PASS (48 clusters, 720 cells, 2.51%, 12.7 um, link 48 flops / 264 gates)
   == spare_report:bissau_cts          SPARES PASS (29 clusters, 435 cells, 2.90%, 36.1 um)
   17 passed, 0 failed

Figures of the two sign-off runs:

.. code-block:: text

   cts_lane:   setup_slack_ns=0.039676 hold_slack_ns=0.010154 power_mw=43.562 ir_drop_pct=0.61
               placed_cells=29376 (720 spares) cell_area_um2=4593.0 wire_length_um=127137
   bissau_cts: setup_slack_ns=0.077663 hold_slack_ns=0.019282 power_mw=372.86 ir_drop_pct=0.90
               placed_cells=15437 (435 spares) cell_area_um2=1941.7 wire_length_um=358096

Flat timing (``scripts/timing_checks.sh clock flat``), worst over both
modes: setup +34.2 ps at SS and hold +10.5 ps in shift mode at FF; block
``core_clk`` skew 53.5 ps at SS and 41.7 ps at FF; ``axi_clk`` against the
top's ``core_clk`` registers -7.1 ps (SS) and -13.2 ps (FF). Gray pointers
at SS: write pointer 124.8 ps, spread 4.6 ps; read pointer 217.1 ps, spread
21.6 ps.

``make handoff`` then wrote both packages with manifests at commit
4f633ad: 12 files a level (GDS, LEF, netlist, three Liberty and three SPEF
files, two SDC files and the spare list) and 12 read-back reports a level,
all passing. The spare lists read back as:

.. code-block:: text

   spare list cts_lane_spares.csv: 720 spares in 48 clusters, 720 instances named spare_* in cts_lane.v
   inputs: 1440 on their listed tie nets, 96 tie nets each driven by its own cluster's tie cell alone
   outputs: 624 outputs of spare gates and flops, every one open
   spares in bissau_cts.gds: 435 of 435 listed spares placed in bissau_cts with the listed cell, location and orientation

The whole run took 90 minutes, ``make handoff`` 3 more. CI (``.ci/run``
from a fresh clone with an empty HOME, commit fb922e5) passed 8 of 8 steps
in 20 minutes; the commits after it change records and documents only.

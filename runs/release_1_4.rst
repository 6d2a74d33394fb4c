release_1_4: make signoff with the release bars from a clean checkout
=====================================================================

A fresh clone of commit 3d2b76a, with an empty build folder, ran ``make
signoff SIGNOFF_RUN_OPTIONS=--release SIGNOFF_JOBS=10 THREADS=8`` and then
``make handoff THREADS=8`` (26 to 27 December, started 23:42 UTC). It built
both levels from the RTL, whose final DEF and netlist equal those of the
development build byte for byte, and judged them with the sign-off
command's release bars (no open item allowed, only the design's own bench
counting for mutants, the figures within 2% of ``runs/signoff.csv``) and
with the project's own checks. 3d2b76a differs from the earlier candidate
392f259 only in records, documents and the wording of the pending list;
the layouts and figures are the same.

.. code-block:: text

   == layout:cts_lane                  PASS
   == command:cts_lane
   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   FAIL  mutants      1 of 2 items passed     (all: 25 of 30, 83.3%; control 20 of 20)
   PASS  coverage     3 of 3 items passed     (lines 99.7%, branches 99.4%)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed   (setup +46.2 ps, hold +9.6 ps)
   PASS  power        4 of 4 items passed     (39.824 mW in the window)
   PASS  ir           2 of 2 items passed     (0.40% / 0.38%)
   PASS  goals        6 of 6 items passed     (power at most 41.49 mW, setup 15 ps, hold 5 ps, outline)
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL cts_lane: 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   == layout:bissau_cts                PASS
   == early:bissau_cts                 PASS
   == ir_sources:cts_lane              PASS
   == command:bissau_cts
   PASS  mutants      2 of 2 items passed     (all: 29 of 30, 96.7%; control 20 of 20)
   PASS  power        12 of 12 items passed   (344.007 mW in the window)
   PASS  ir           2 of 2 items passed     (0.82% / 0.61%)
   FAIL  levels       0 of 1 items passed     (build/signoff/cts_lane/report.json says FAIL)
   PASS  goals        7 of 7 items passed     (power at most 354.81 mW, setup 15 ps, hold 5 ps, outline)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL bissau_cts: 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   == clock_arrival:all                PASS (20 clock and corner pairs within 10 ps of 1.3)
   == power_window:all                 PASS (every lane's first block start at 8,624.937 ns)
   == tree_form:cts_lane               PASS (6 of 6 comparisons)
   == tree_form:bissau_cts             PASS (3 of 3 comparisons)
   == scan_shift:cts_lane              2 passed, 0 failed
   == scan_shift:bissau_cts            16 passed, 0 failed
   == timing_checks:all                timing checks pass (floors +15 / +5 ps; flat setup +37.2, hold +10.2 ps)
   == gray_report:cts_lane             PASS (28 rows)
   == reset_check:all                  39 passed, 0 failed
   == deskew:all                       168 passed (RTL, 20 resets), 136 passed (lane netlist, 4 resets, 87 min),
                                       136 passed (both netlists, 4 resets, about 2 hours)
   == slvt:cts_lane                    PASS (6.6%)
   == slvt:bissau_cts                  PASS (9.0%)
   == utilization:cts_lane             PASS (56.7%)
   == spare_report:cts_lane            SPARES PASS (96 of 96 tie nets on M1 to M3)
   == spare_report:bissau_cts          SPARES PASS (58 of 58 tie nets on M1 to M3)
   19 passed, 2 failed                 (the two sign-off runs; 297 minutes in all)

``make handoff`` then built both packages in the same clone and read back
every view, the SDC of each mode, the spare lists (against the netlist and
the GDS) and the GDS (exit 0, 1.5 minutes). It was first started while the
deskew step still ran, with the two spare reports run ahead of it, since
the spare lists come from them; the chain's own ``make handoff`` after the
tally built and read back both again (exit 0).

The lane's run fails only its mutant check: the draw on the changed RTL
takes two enables that change power and not function (#2, #29), which the
check would set aside for a RAM with fakeram, OpenRAM or IHP pin names but
not for ASAP7's fakeregfile, so 25 of 30 are caught on the design's bench
against the bar of 26. The item is a 'tool:' row of ``signoff/pending``,
which a run with the release bars does not accept, and the unit tests
catch the three power-only survivors (``tests/unit/run_mutants.sh``). Two
more tries with the check alone, in copies of the configuration, changed
nothing: ``patience = 4`` left the proof that would set #2 aside at its
limit of 12 s (undecided), and holding every ICG's ``SE`` at 0 under
``[[inserted]]`` set #23 aside no more than ``scan_en = 0`` does. The top's
run fails only its levels check, which needs the lane's run to pass. Every
other check of both runs passes. Without the release bars the lane's run is
SIGNOFF OPEN on that row, and the top's with it.

Figures of the two sign-off runs (1.3 in the same window beside them; the
whole comparison is in ``power_recovery.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts_lane``
     - ``bissau_cts``
   * - power in the running window (goal)
     - 39.824 mW (41.49; 1.3: 46.101)
     - 344.007 mW (354.81; 1.3: 394.240)
   * - setup at SS / hold at FF
     - +46.2 / +9.6 ps
     - +85.8 / +14.9 ps
   * - static IR drop, VDD / VSS
     - 0.40% / 0.38%
     - 0.82% / 0.61%
   * - mean clock arrival at the port registers against 1.3, SS / FF
     - rx_clkN +3.6 to +4.0 / +2.3 to +2.5 ps
     - core_clk -7.6 / -2.1 ps, axi_clk -7.0 / -2.0 ps

``runs/signoff.csv`` holds both levels' figures of this layout: the top's
rows were renewed by ``--record`` runs of the sign-off command with
``--only`` on the development build (same DEF), after they had come from a
development layout with a two-stage root pad. The release run's record
checks, against the rows at 3d2b76a before that renewal, found every figure
within 2% (16 of 16 and 17 of 17).

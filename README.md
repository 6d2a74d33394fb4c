# Bissau-CTS

Bissau-CTS is the eight-channel chirp-transform spectrometer back end of a
planetary submillimeter sounder ASIC. Each of eight JESD204B subclass 1
links carries complex 8-bit samples from one pixel's ADC at 265.6 MS/s. A
lane partition (`cts_lane`, hardened once and placed eight times) receives
its link, premultiplies each 512-sample window by a chirp, convolves it with
the conjugate chirp by a 512-point FFT run forward and inverse back to back,
and gives 256 channel powers every 1,024 core cycles. The top
(`bissau_cts`) broadcasts the chirp and spectrum tables to all lanes,
integrates the powers into ON and OFF sums for frequency switching, and
streams them out. The block is built in ASAP7 at a core clock of
1.0625 GHz.

![Routed top with its eight lanes](doc/images/bissau_cts_routed.png)

The ports, registers and arithmetic are specified in `doc/interface.rst`,
the plan with its floorplan, clocking and derived budgets is in
`doc/plan.rst`, and the review table is in `doc/design_review.rst`.

## Release 1.5 (in progress)

Release 1.5 takes the block to a second speed grade, `core_clk` at
1.25 GHz (`axi_clk` 625 MHz, links at 6.25 Gb/s with `rx_clkN` at
312.5 MHz), on the same dies and pins: one layout of each level, built to
the fast grade's constraints and judged at both grades, as one die sorted
into two bins. It also mends a fault of the lane's release logic, so its
function is that of 1.4 but for a `RELEASE_DELAY` of 6. It is not released:
the whole release run (`make signoff SIGNOFF_RUN_OPTIONS=--release` from a
clean checkout) has not been made. The figures come from the development
build of 28 December of commit 9379e1d (the RTL and flow of this state;
later commits change documents, records and the pending list), judged by
the four sign-off runs without the release bars and by every own step of
`make signoff`, run one by one (`runs/clock_arrival_1_5.rst`).

- With `RELEASE_DELAY` 6 written before alignment, every lane relinked once
  after each link-up and started one release late, with no flag: the
  lane's registered `bc_release` met the rise of `bc_link`, where the
  lane's multiframe count still held its old value. The release-phase logic
  now takes that cycle as phase 0 (`rtl/cts_lane_link.sv`). The link unit
  test's new case fails on the RTL before the mend (one `SYNC~` assertion,
  start 512 cycles late) and passes after it at both grades; the design and
  lane benches give the same outputs on every `core_clk` edge before and
  after (19 runs, `tests/compare`), and the mutant draw and its five
  survivors are unchanged.
- Both levels were laid out again for the mend. The lane's incremental
  route after repair left one gcell edge over by one track, so the route
  stage now routes every net again where that happens
  (`runs/release_delay_6.rst`).
- The top's clock tree keeps one form: its leaves drive at most 16
  registers. With leaves of up to 64, one register moved by two sites
  regrouped the leaves and the tree builder balanced the upper levels anew
  against the lanes' latency, one buffer deeper or shallower and up to
  25 ps apart; leaves of 16 give the same tree on the placement and eleven
  moved ones. Each of `core_clk`, `axi_clk` and the lane's `rx_clk` is
  delayed at its functional mux input by the tree's own buffers until its
  mean insertion is nearest a target, for `core_clk` and `axi_clk` at the
  registers that face the ports, so the chain follows the length the tree
  takes, where a chain of fixed length held the arrivals only for the tree
  it was sized on. The targets are the 1.3 arrivals plus what the flow's
  estimate read above sign-off's extraction on this layout's trees
  (`runs/clock_arrival_1_5.rst`, `doc/plan.rst` Clock distribution).
- The interface document's due-release ranges (631 + delay for 7 to 127,
  759 + delay for 0 to 6) and `SYNC~` cycle (9 cycles after the block's
  multiframe boundary, now defined) are corrected, and ten open points are
  settled (block 0, the readout's port cycles, `PERIODS` and `DROPPED` at a
  start or stop, unlisted bits, the fill behind 30 or 31 entries, a write
  across a core reset, the stop after a lane's own `SYNC~`, `STATUS` bit 3,
  the converters' lead).
- One table of both grades' periods, uncertainties and port budgets,
  `constraints/grades.tcl`, feeds every SDC (by `GRADE`) and the design
  files (`scripts/grade_files.py`); the fast grade has its own
  configurations, `signoff/cts_lane_1250.toml` and
  `signoff/bissau_cts_1250.toml`, with the locked fast limits.
- The speed work (`runs/speed_record_1_5.rst`, review T1 to T14): both
  levels are synthesized and laid out at 800 ps, the lane's lockup latches
  take the SLVT form, the top's ECO stage reads its extracted wires before
  its constraints and repairs the paths between `core_clk` and `axi_clk`
  with 15 ps of extra margin, and the flow's extraction sets the via
  resistances that sign-off sets. Those records, and the 1.4 against 1.5
  comparison, are of the development build at 9854893, before the mend.
- `make handoff` packages one set of views with a self-contained SDC for
  each grade and mode; `doc/integration.rst` gives both grades and what a
  chip running the fast grade must change.

| Figure | Target | Mission's grade, 1.0625 GHz | Fast grade, 1.25 GHz |
|---|---|---|---|
| lane setup (SS) / hold (FF) | floors +15 / +5 ps mission, +10 / +5 ps fast | +88.9 / +9.9 ps (func setup +175.3) | +18.3 / +9.9 ps (func setup +38.1) |
| top setup (SS) / hold (FF) | as above | +76.4 / +14.0 ps | +15.2 / +14.0 ps |
| flat timing, setup / hold | as above | +76.8 / +9.9 ps | +15.6 / +9.9 ps |
| `core_clk` and `axi_clk` window, worst of setup and hold, SS and FF | 20 ps | +51.8 ps | +37.1 ps |
| tolerated `axi_clk` offset keeping 20 ps | | -31.8 to +120.2 ps | -17.1 to +25.4 ps |
| lane power, running window | 41.10 mW at the mission's grade | 40.375 mW | 47.355 mW |
| top's own cells and SRAMs, running window | 26.0 mW at the mission's grade | 25.974 mW | 30.33 mW |
| block power, running window | 354.81 mW at the mission's grade | 348.97 mW | 409.17 mW |
| static IR drop VDD, lane / top | 1.0% / 2.0% at the fast grade's power | 0.37% / 0.84% | 0.43% / 0.98% |
| clock arrival at the port registers against 1.3, SS / FF | 10 ps | `core_clk` -4.4 / -1.2 ps, `axi_clk` -6.4 / -2.7 ps, `rx_clkN` +5.8 to +6.2 / +2.1 to +2.3 ps | the same tree |
| `axi_clk` against `core_clk`, mean insertion of the top's registers, SS / FF | 30 ps | -13.7 / -16.6 ps | the same tree |
| lane / block `core_clk` skew (SS) | 60 / 100 ps | 12.7 / 75.6 ps | the same tree |
| SLVT share, lane / top | 32% | 15.6% / 14.8% | the same cells |
| lanes released on one core cycle at equal latency, slips included | 20 resets | 168 of 168 trials on the RTL | 168 of 168 on the RTL; 136 of 136 on the lane netlist and on both netlists, 4 resets |

Verdicts of the development runs (no release bars): `cts_lane` and
`cts_lane_1250` SIGNOFF OPEN, 27 checks passed and only the mutant row open
(25 of 30 on the design's bench, the 'tool:' row of 1.4, which covers both
lane configurations); `bissau_cts` and `bissau_cts_1250` SIGNOFF OPEN, 28
checks passed and only levels open, which needs the lane's run to pass.
With the release bars the mutant row is not accepted, so no run of 1.5 can
sign off either grade while it stands. Every own step of `make signoff`,
run one by one on the development build, passed: grade table, early check
of the placed top, lane IR feed points, the top's own power share at the
mission's grade, clock arrival against 1.3, power window at both grades,
tree form of both levels, scan shift of 2 and 16 chains at both grades,
unit tests at both grades, timing checks at both grades (skew, insertion,
flat timing, window), Gray pointers, four-state reset at both grades (39 of
39), deskew on the RTL at both periods (168 of 168) and at 800 ps on the
lane netlist and on both netlists of this build (136 of 136 each, 4
resets), SLVT, utilization (58.2%) and both spare reports.

Thin margins on this build: the top's own cells and SRAMs draw 25.974 mW
against their 26.0 mW share; `core_clk` and `axi_clk` reach their port
registers 4.4 and 6.4 ps early at SS and the lanes' `rx_clkN` 6.2 ps late,
one stage of 15 to 17 ps apart from the next choice; the top's tree form
holds on eleven moved placements of this placement, and its targets were
set on this tree (`runs/clock_arrival_1_5.rst`), so a new tree must be
measured again. `make handoff` built and read back both packages from this build,
with the SDC of each grade and mode (3 min 42 s). CI (`.ci/run` from a fresh clone with an empty
HOME): 14 of 14 steps passed at commit 9379e1d, beside the development
runs; later commits change documents, records and the pending list only.

## Release 1.4

Release 1.4 is a new tape-out base of both levels, built from the RTL of
1.3, that draws less power while the block runs, at the same clock, with
the same function and as a drop-in for the chip: the same dies, pins, port
budgets, constraints and clock arrivals.

- Fold: the self-relink patches of 1.3 are folded into `rtl/`, `tb/` and
  `tests/unit/` (commit 8af5c4a, the RTL freeze), the bench of 1.3 is locked
  (`signoff lock`), and the build of 1.3 left the tree.
- Power is judged by the sign-off power check in the running part of the
  workload, from the first block start of every lane (8,624.937 ns) to the
  end of the run. Release 1.3 measured in that window is the baseline:
  46.101 mW a lane and 394.240 mW for the block (`runs/power_baseline_1_3.rst`,
  broken down by group and unit in `runs/power_breakdown_*_1_3.txt`). The
  goals are 10% below it: 41.49 and 354.81 mW.
- Three RTL changes, each called for by a figure of the breakdown
  (`doc/plan.rst`, Power recovery): the FFT's 256- and 128-sample delay lines
  write each 64-bit word once instead of twice, the 64-sample line keeps
  two samples to a word as the longer ones do, and the bit-reversal buffer
  pairs samples at whichever port runs through the addresses in order. The
  SRAM ports those lines clocked on every cycle are now clocked on half.
- The top's clock tree is held in one form: the two sysref registers in the
  south strip get a buffer of their own, and `core_clk` is padded at its
  root by one tree buffer, so its arrival at the port registers stays within
  10 ps of 1.3's (`runs/top_tree_form.rst`, `scripts/tree_form.sh`).
- Spare tie nets are routed first, on M1 to M3 alone, so that a metal-only
  change can use any spare kind; the spare report checks it.
- Setup is repaired 5 ps above the floors of +15 ps setup and +5 ps hold,
  which the configurations and the flat timing check hold each level to.

| Figure, running window unless named | 1.3 | 1.4 | Goal |
|---|---|---|---|
| lane power | 46.101 mW | 39.824 mW (-13.6%) | 41.49 mW |
| block power | 394.240 mW | 344.01 mW (-12.7%) | 354.81 mW |
| lane / block power, whole run | 43.562 / 372.857 mW | 37.437 / 323.84 mW | |

The plan's reading found Q1 to Q9 and the first form of the plan P1 to P5
(`doc/design_review.rst`); the recovery record sets each item's estimate
beside its measured saving (`runs/power_recovery.rst`).

Release 1.4 is commit 3d2b76a (the same layouts as the earlier candidate
392f259; later commits add records, documents, a comparison test and a
unit-test schedule). It is not signed off. From a clean checkout of it,
`make signoff SIGNOFF_RUN_OPTIONS=--release` builds both levels and runs
both sign-off runs with the release bars: the lane's run passes 28 checks
and fails only its mutant check (25 of 30 on the design's bench against 26;
a 'tool:' row of `signoff/pending`, see Open items), and the top's run
passes 29 and fails only its levels check, which needs the lane's run to
pass. Neither level is therefore signed off. Both power goals are met in
the running window, the timing floors and the clock arrivals hold, and
each of the project's own steps passes: the early check, the IR feed
points, the clock arrival, the power window, the tree form of both levels,
the scan shift of all 2 and 16 chains, skew, insertion, the axi_clk balance
and flat timing, the Gray pointers, the four-state reset, the deskew
simulation on the RTL (168 of 168, 20 resets), on the lane netlist (136 of
136, 4 resets) and on both netlists (136 of 136, 4 resets), the SLVT share (6.6% and
9.0%), the utilization (56.7%) and both spare reports (tie nets on M1 to
M3), and `make handoff` built and read back both packages in the same clone
(`runs/release_1_4.rst`). CI (`.ci/run` from a fresh clone with an empty
HOME) passed 9 of 9 steps at commit 2d0e491.

Releases 1.0 to 1.3 are built from their own commits (a0bceb3, c0704c1,
4f633ad, 33edcf1): `git checkout COMMIT`, an empty `build/`, then `make
signoff SIGNOFF_RUN_OPTIONS=--release`, as each section below says. Against
the present lock, whose bench is that of 1.3 folded, each of these commits
fails `signoff lock` on four files of `tb/` (`bissau_cts_tb.sv`,
`cts_lane_tb.sv`, `deskew_probe.sv`, `deskew_tb.sv`; 1.3 kept its bench
changes as patches), so a rebuild there now ends in SIGNOFF FAIL on the
lock check, whatever its other checks give. This was checked with `signoff
lock` at each commit; the whole runs were not repeated.

## Release 1.3

Release 1.3 is the first change made on the 1.2 base in the metal layers
alone, as a fix found after the base masks are made would be. It closes
review item L5. In 1.2 a running lane that lost or gained samples on its
line kept reading at the common slot, so its samples sat that many slots
from the other lanes: a small slip flagged only a code error and the lane
ran on misaligned, and a larger one stopped the lane, which restarted at any
later release, again misaligned. In 1.3 such a lane relinks by itself
(`doc/interface.rst`, Self-relink): an underflow or overflow of a running
lane, or a misplaced K28.3 or K28.7 in the data phase once the lane is
watched, gives an `st_eb_error` pulse, `SYNC~` is asserted and held as for a
lost link and released at the lane's link-up phase once the link has left
the data phase, and the lane starts again at the due release of the 1.1
rule, at the same latency as the lanes that kept running. A lane starts only
at its due release, and a missed lane's errors do not relink it.

- The change needs no flip-flop: nine spare gates of the lane's link region
  (clusters 06, 07 and 12), tied high in the pool, so no tie-low net with M4
  wiring is cut (`doc/plan.rst`, Self-relink, a metal-only change). 711
  spares are left in the lane.
- Masks: M1, V1, M2, V2 and M3 of the lane change; V3, M4, V4, M5, every
  cell (fill included) and the whole top are as in 1.2 (the note of the
  masks in the hand-off of 33edcf1, `scripts/mask_note.py`).
- At 33edcf1 the RTL, bench, deskew and unit-test changes were patches in
  `eco/self_relink/` that `make eco_src` applied to a copy of the tree, so
  the RTL and scripts of 1.2 stayed unchanged and `make signoff-1.2` built
  and judged 1.2. The patched RTL was synthesized with the settings of 1.2,
  and that netlist was the reference of the changed lane's equivalence
  check. Release 1.4 folded the patches into the RTL.
- `make eco_lane` (at 33edcf1) mapped the gates onto spares, joined them on
  the routed 1.2 lane, routed only the new wires on M2 and M3 with every
  other wire held (a tapped net kept its wires and gained a branch),
  extracted and wrote the views. `make eco_top` timed the 1.2 top with the
  changed lane's views and merged its GDS again.
- The deskew simulation models a slip on the line and gained 69 trials, of
  which the 68 that slip or relink a lane each fail on the 1.2 RTL; the lane
  bench gains `+test=self_relink` and the
  design bench runs the self-relink scenario after `+test=rejoin`
  (`runs/eco_self_relink.rst`).
- The spare report reads the spare map and now checks each input's tie
  polarity, and the hand-off spare list, which holds only the pool left, is
  read back spare by spare against the DEF and the GDS.

The review of the plan found E1 to E4, the first trials E5, and a second
reading of the rule against the specification H1 to H4
(`doc/design_review.rst`).

Release 1.3 is commit 33edcf1. From a clean checkout of it, `make signoff
SIGNOFF_RUN_OPTIONS=--release` builds both levels of 1.2, applies the change
and gives SIGNOFF PASS for `cts_lane_eco` (30 checks passed, frozen, goals
and record included) and then for `bissau_cts_eco` (31 passed, frozen,
levels, goals and record included), with the sign-off command's release
bars, and all 22 steps of its tally pass: the layouts of 1.2, the change on
both levels, the spare map written again and compared, the top's DEF and
netlist equal to 1.2's, the note of the masks, both sign-off runs, the early
check of the placed top, the lane's IR feed points, the scan shift of all 2
and 16 chains, skew, insertion, the axi_clk balance and flat timing, the
Gray-pointer report, the four-state reset simulation, the deskew simulation
on the patched RTL and the changed netlists, SLVT, utilization and the
spare report of each level. `make handoff` then builds and reads back both
packages (`runs/release_1_3.rst`). `make signoff-1.2` in another clean
checkout of the same commit judged the 1.2 layouts with their own
configurations and passed 17 of 17 steps. CI (`.ci/run` from a fresh clone
with an empty HOME) passed 12 of 12 steps at commit 33edcf1; the commits
after it change records and documents only.

| Change target (own goal) | Lane `cts_lane_eco` | Top `bissau_cts_eco` |
|---|---|---|
| cells added / removed / resized / moved | 0 / 0 / 0 / 0 (goal 0) | 0 / 0 / 0 (netlist held) |
| nets with new wires | 26 (bound 26, the spare map's count) | 0 (DEF equal to 1.2's) |
| frozen check | 11 of 11 items, M4, M5, V3, V4 held, no exception | 4 of 4 items, and the DEF and netlist equal 1.2's byte for byte |
| setup / hold | +39.676 / +10.154 ps (1.2: the same) | +77.663 / +19.282 ps (1.2: the same) |
| flat timing, setup / hold | | +34.2 / +10.5 ps (1.2: the same) |
| skew / insertion, core_clk | 12.3 / 197.5 ps (1.2: the same) | 53.5 / 420.7 ps, block (1.2: the same) |
| power in the workload | 43.562 mW (1.2: 43.562) | 372.86 mW (1.2: 372.856) |
| spares used / left | 9 / 711 | 0 / 435 |

## Release 1.2

Release 1.2 is the base for tape-out. Releases 1.0 and 1.1 had no spare
cells, so a fix found after the base layers were committed would have
needed new masks, and 1.1 lived as patches on a copy of the frozen RTL.

- The late-lane change of 1.1 is folded into the design's own RTL, benches
  and unit tests (commit b7827c6, the RTL freeze). The folded files equal
  the patched copy of 1.1 file for file (`doc/plan.rst`, Fold). The patches,
  the ECO's make include, stage scripts, configurations and CI steps left
  the tree with it.
- Both levels hold a pool of spare cells for a metal-only change: clusters
  of two scan flops, eleven gates (NAND2, NOR2, inverters, AOI22, OAI22,
  XOR2, a strong buffer and the hold buffer) and two tie cells, on a grid
  over the rows, denser over the lane's link and elastic-buffer band
  (`doc/plan.rst`, Spare pool). Every input is tied, every output open,
  and the spares are FIRM and join no chain or clock tree.
- Both levels are laid out again from the folded RTL on the floorplans,
  dies, budgets, grids and clock plans of 1.0. The port budgets now take
  their reference register per corner, and the scan chains are stitched
  again in balance (lane 2 x 2,572 flops, top 16 chains of 112 or 111 own
  flops through the lanes' chains).
- `make handoff` packages the layouts of 1.2 with each level's spare list,
  read back against the netlist and the GDS.

The review of the plan's 1.2 section found S1 to S5 (`doc/design_review.rst`).

Release 1.2 is commit 4f633ad, and it is built from a checkout of that
commit (`git checkout 4f633ad`, an empty `build/`, then `make signoff
SIGNOFF_RUN_OPTIONS=--release`). The tree of 1.3 builds the same layouts of
1.2, byte for byte, and judges them with their own configurations by `make
signoff-1.2`: from a clean checkout of 33edcf1 it gave SIGNOFF PASS for
`cts_lane` (29 checks passed) and `bissau_cts` (30 passed) with the release
bars and 17 of 17 steps (`runs/release_1_3.rst`). From a clean checkout of
4f633ad, `make signoff
SIGNOFF_RUN_OPTIONS=--release` builds both levels and gives SIGNOFF PASS for
`cts_lane` (29 checks passed, record included) and then for `bissau_cts`
(30 passed, levels and record included), with the sign-off command's release
bars, and all 17 steps of its tally pass: both layouts, both sign-off runs,
the early check of the placed top, the lane's IR feed points, the scan shift
of all 2 and 16 chains, skew, insertion, the axi_clk balance and flat
timing, the Gray-pointer report, the four-state reset simulation, the deskew
simulation on the RTL, the lane netlist and both netlists, SLVT,
utilization, and the spare report of each level. `make handoff` then builds
and reads back every view and spare list of both levels
(`runs/release_1_2.rst`, `runs/layout_1_2.rst`). CI (`.ci/run` from a fresh
clone with an empty HOME) passed 8 of 8 steps at commit fb922e5, whose
later commits change records and documents only.

| Spare pool | Lane `cts_lane` (each copy) | Top `bissau_cts` |
|---|---|---|
| clusters, cells | 48, 720 (96 flops, 528 gates, 96 tie cells) | 29, 435 (58 flops, 319 gates, 58 tie cells) |
| share of the level's own cells (at least 1%) | 2.51% of 28,656 | 2.90% of 15,002 |
| farthest design cell from a cluster centre | 12.7 um (reach 15 um) | 36.1 um (reach 40 um) |
| link and elastic-buffer region | 24 clusters: 48 flops, 264 gates (at least 16 and about 250) | |
| area, utilization | 1.95 um² a cluster; lane 55.8% with the spares | |

Block total: 8 x 28,656 + 15,002 = 244,250 cells of the design (the
specification estimates about 245,000) and 8 x 720 + 435 = 6,195 spares,
250,445 placed cells in all.

## Release 1.1

Release 1.1 is release 1.0 with the late-lane ECO. In 1.0 a lane whose first
entry came after the common release started one multiframe later, with a
latency 128 cycles longer and no error, and a write of `RELEASE_DELAY` while
links were up left lanes at different latencies. In 1.1 the release at which
a lane starts is fixed by its link-up: a lane that misses it flags an
elastic buffer error at every release and stays stopped until it relinks, a
`RELEASE_DELAY` write relinks every lane together at the new delay, and the
descrambler starts from the scrambler's initial state, so the first sample
after the start of data is right (`doc/interface.rst`, Elastic buffer and
release, Link format). The rule and its review are in `doc/plan.rst`
(Late-lane ECO) and `doc/design_review.rst` (V1 to V5, L1 to L6).

The RTL and the flow scripts of 1.0 were not changed in 1.1. The RTL change
and the test changes were patches, which `make eco_src` applied to a copy of
the tree, and `make eco_lane` was a scripted ECO on the released routed
lane: it copied the fan-in cones of the 14 added and 37 changed registers
into the released database, placed only the new cells and routed only the
changed nets. The top's layout of 1.0 was kept and merged again with the
ECO'd lane (`runs/eco_late_lane.rst`). Release 1.2 folded the change into
the RTL and took this build out of the tree.

Release 1.1 is commit c0704c1, and it is built from a checkout of that
commit (`git checkout c0704c1`, an empty `build/`, then `make signoff
SIGNOFF_RUN_OPTIONS=--release`). From a clean checkout of it,
`make signoff SIGNOFF_RUN_OPTIONS=--release` builds both levels of 1.0,
applies the ECO and gives SIGNOFF PASS for `cts_lane_eco` (30 checks
passed, frozen, goals and record included) and then for `bissau_cts_eco`
(31 passed, levels included), with the sign-off command's release bars, and
all 18 steps of its tally pass: the layouts of 1.0, both ECO layouts, the
top held to 1.0, both sign-off runs, the early check of the placed top, the
lane's IR feed points, the scan shift of all 2 and 16 chains, skew,
insertion, the axi_clk balance and flat timing, the Gray-pointer report, the
four-state reset simulation, the deskew simulation on the patched RTL and
both ECO'd netlists, SLVT and utilization (`runs/release_1_1.rst`).

| ECO target (own goal) | Lane `cts_lane_eco` | Top `bissau_cts_eco` |
|---|---|---|
| cells added / removed / resized / moved | 228 (at most 250) / 113 (130) / 0 / 0 | 0 / 0 / 0 (netlist held) |
| nets routed again | 479 (at most 520) | 0 (DEF equal to 1.0's) |
| clock tree cells touched | 0 (`clock_tree` held) | 0 |
| frozen check | 17 of 17 items | 4 of 4 items, and the DEF and netlist equal 1.0's byte for byte |
| setup / hold slack kept | +38.5 / +9.9 ps (1.0: +38.5 / +9.9) | +48.1 / +19.5 ps (1.0: the same) |
| clock latency / skew | 198.8 / 11.7 ps (1.0: 198.8 / 9.8) | |
| power in the workload | 43.6 mW (1.0: 43.5) | 373.1 mW (1.0: 372.7) |

## Release 1.0

Release 1.0 is commit a0bceb3, and it is built from a checkout of that
commit in the same way (`git checkout a0bceb3`, an empty `build/`, then
`make signoff SIGNOFF_RUN_OPTIONS=--release`); the tree of 1.1 also built its
layouts unchanged and judged them with `make signoff-1.0`, which gave SIGNOFF
PASS for both and 15 of 15 steps (`runs/release_1_1.rst`). From a clean
checkout of a0bceb3,
`make signoff SIGNOFF_RUN_OPTIONS=--release` gives SIGNOFF PASS for
`cts_lane` (29 checks passed) and then for `bissau_cts` (30 passed, levels
and record included), with the sign-off command's release bars, and all 15
steps of its tally pass: both layouts, both sign-off runs, the early check
of the placed top, the lane's IR feed points against the top's grid, the
scan shift of all 2 and 16 chains, skew, insertion, the axi_clk balance and
flat timing, the Gray-pointer report, the four-state reset simulation, the
deskew simulation on the RTL and both netlists, SLVT and utilization.
`make handoff` then builds and reads back every view of both levels
(`runs/release_1_0.rst`). Its open items are listed below; none of them
keeps either level from sign-off.

## Status

Release 1.3 (commit 33edcf1) is the last release that passed the release
bars at both levels: `make signoff SIGNOFF_RUN_OPTIONS=--release` from a
clean checkout gave SIGNOFF PASS for both levels of its metal-only change
(`cts_lane_eco`, `bissau_cts_eco`). Release 1.4
(commit 3d2b76a) lacks one thing: with its new RTL the lane's mutant check
catches 25 of 30 mutants on the design's bench against the bar of 26 (a
'tool:' row of `signoff/pending`, see Open items), so the lane's run fails
with the release bars and the top's levels check with it; every other
check of both runs and every own check passed. Release 1.5 lacks the same
row at both grades, and its release run has not been made (section
Release 1.5). Its development build with the `RELEASE_DELAY` 6 mend and the
held clock trees (commit 9379e1d) passes every other check of the four
sign-off runs and every own check of `make signoff`, the deskew step on
its final netlists included.

The table below is release 1.4's, at the mission's grade. It was built at
commit 3d2b76a (`runs/release_1_4.rst`). The figures
come from the whole sign-off runs of `make signoff
SIGNOFF_RUN_OPTIONS=--release` from a clean checkout of 3d2b76a and from the
project's own checks of the same run; the RTL is frozen at commit 8af5c4a
(the fold) plus the three recovery changes, and release 1.5 changes no RTL.

| Target (specification) | Limit | Lane `cts_lane` | Top `bissau_cts` |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0625 GHz | >= 0, release 1.4 floor +15 ps | +46.2 ps (1.3: +39.7) | +85.8 ps (1.3: +77.7) |
| hold at FF | >= 0, floor +5 ps | +9.6 ps (1.3: +10.2) | +14.9 ps (1.3: +19.3) |
| flat timing, both modes, SS and FF, each lane's parasitics | floors +15 / +5 ps | | setup +37.2 ps, hold +10.2 ps (1.3: +34.2, +10.5) |
| core_clk skew in a lane / across the block | 80 / 100 ps | 11.2 ps (1.3: 12.3) | 68.4 ps flat, lanes included (1.3: 53.5) |
| core_clk insertion delay | 600 ps | 201.2 ps (1.3: 197.5) | 422.6 ps flat, to the lanes' flops (1.3: 420.7) |
| axi_clk against the top's core_clk registers (mean) | 30 ps | | -3.5 ps (SS), -11.1 ps (FF) |
| mean clock arrival at the port registers against 1.3 (SS / FF) | 10 ps | rx_clkN +3.6 to +4.0 / +2.4 to +2.6 ps | core_clk -7.6 / -2.1 ps, axi_clk -7.0 / -2.0 ps |
| rx_clk skew / insertion | 80 / 600 ps | 14.3 / 161.5 ps | |
| Gray pointer spread / launch to first synchronizer | 120 / 700 ps | 21.3 / 212.1 ps, SS (1.3: 21.6 / 217.1) | |
| lanes released on one core cycle at equal latency, slips included | 20 resets | 168 of 168 trials on the RTL; 136 of 136 on the lane netlist, 4 resets; both netlists 136 of 136, 4 resets | |
| SLVT share of cells | 32% | 6.6% (1.3: 7.3%) | 9.0% (1.3: 5.8%) |
| static IR drop in the running window, VDD / VSS | 1.0% lane, 2.0% top | 0.40% / 0.38% (1.3: 0.60% / 0.61%) | 0.82% / 0.61% (1.3: 0.95% / 0.71%) |
| outline (goals) | lane 59.30 x 196.40 um, 11,650 um²; top 166,000 um², ratio 1.99 to 2.01 | 59.292 x 196.29 um, 11,638 um² | 574.668 x 287.28 um, 165,091 um², 2.0004 |
| core cycles per 256-channel block | 1024 | 1024 (testbench workload) | |
| coverage, lines / branches | 90% | 99.7% / 99.4% | 99.8% / 99.4% |
| mutants caught, all / control | 85% / 70% | 83.3% / 100% on the design's bench (pending, 'tool:'); the unit tests catch the three power-only survivors | 96.7% / 100% (#22 survives, as in 1.3) |
| power in the running window (goal) | 10% below 1.3 | 39.824 mW (41.49; 1.3: 46.101) | 344.01 mW, lanes included (354.81; 1.3: 394.240) |
| power over the whole workload | | 37.437 mW (1.3: 43.562) | 323.84 mW (1.3: 372.857) |
| placed cells (specification: about 245,000 in all) | | 29,560 own and 720 spares | 15,125 own and 435 spares; 251,605 own and 6,195 spares with the eight lanes |

Skew, insertion and the axi_clk balance come from
`scripts/timing_checks.sh clock flat`, the Gray-pointer figures from
`scripts/gray_report.sh`, the release figures from
`scripts/run_deskew.sh`, the arrivals from `scripts/clock_arrival.py`, the
spare figures from `make spare_report`, and the rest from the sign-off
command. Own cells are the sign-off figure `placed_cells` of each level
less its spares (8 x 29,560 + 15,125 = 251,605).

Closed in 1.5 (development builds, not yet in a release run): with
`RELEASE_DELAY` 6 every lane starts at its due release with no relink; both
levels close at 800 ps at SS with the fast grade's floors and at 941 ps with
the mission's, in each level's sign-off and in flat timing; the paths
between `core_clk` and `axi_clk` keep at least 26.9 ps at both grades and
corners; the block and each lane meet their mission-grade power goals; the
flow's extraction sets the via resistances, and the top's ECO stage takes
its port budgets' reference as sign-off does; the hand-off carries the SDC
of each grade and mode; the interface document's due-release ranges and
`SYNC~` cycle are corrected.

Closed in 1.4: both levels draw at least 10% less while the block runs
(-13.6% and -12.7%); the top's clock tree keeps one form on small changes of
placement, and the block's clock arrivals stay within 10 ps of 1.3's at the
port registers; every spare tie net lies on M1 to M3, so a metal-only change
can use any spare kind; the self-relink change is the design's own RTL and
its bench is locked; the top's outputs of 1.4 equal 1.3's on every
`core_clk` edge of the design bench's runs (review Q9).

Closed in 1.3: a running lane that slips on its line relinks by itself and
rejoins at equal latency (review L5, E1 to E5); the first metal-only change
was made on the pool, judged by a frozen check with `base_layers` and the
held layers; the spare report checks each input's tie polarity and reads the
change's spare map; the hand-off read-backs compare each spare by name, so
swapped spares fail; the top's shorter tree of 1.2 is traced
(`runs/top_tree_1_2.rst`).

Closed in 1.2: the late-lane change is the design's own RTL; both levels
hold a spare pool sized by the plan and checked by the spare report; the
dies of 1.0 are fixed figures; the port budgets take their reference
register per corner; lane mutants #8 and #98 (seed 7) are caught by the
design's own bench, and the interface document gives the entry at which an
overflow is flagged; `make handoff` packages the layouts with their spare
lists.

Open items and known weaknesses:

- A slip that keeps a lane's fill in range is caught only by a misplaced
  K28.3 or K28.7, which random or scrambled data give in about one
  multiframe in 128; data that never repeat the quadrature octet give none,
  and a slip of one octet moves the characters where they give code errors
  alone. Such a lane runs on misaligned (review H1). A fill check at each
  release would need flops, which the metal-only change avoided.
- One bit error that turns a data octet into K28.3 or K28.7 at a misplaced
  position now relinks the lane for about 800 cycles, where 1.2 flagged a
  code error alone (review H2); JESD204B's rule of two successive
  characters needs a flop.
- The lane's mutant check gives 25 of 30 on the design's bench, one short
  of the bar, so with the release bars neither level is signed off (the
  top's levels check needs the lane's run to pass). Two survivors, #2 and
  #29, change only an SRAM's pins while its port is idle or make reads that
  no output uses; the check sets such survivors aside for RAMs with
  fakeram, OpenRAM or IHP pin names but not for ASAP7's fakeregfile, so the
  item is a 'tool:' row of `signoff/pending`. The unit tests catch #2, #29
  and #23 (`tests/unit/run_mutants.sh`), which stands in. The draw and the
  design were not changed to remove them. Two further tries with the check
  alone changed nothing and were not kept: `patience = 4` does not lift the
  12 s limit of the proof that would set #2 aside, and holding every ICG's
  `SE` at 0 under `[[inserted]]` does not set #23 aside. The locked bench
  cannot be given a better test, and an extra bench does not count at a
  release, so the item waits on the check.
- Release 1.5's whole release run from a clean checkout has not been made;
  its figures are those of the development build.
- The clock arrivals of release 1.5 are held by targets at the clock roots
  that were set on this layout's trees (`runs/clock_arrival_1_5.rst`): the
  flow's estimate after the tree reads the top's `core_clk` registers 51 to
  68 ps later than the extracted layout, by the form of the tree, so a new
  tree form needs the arrivals read again in sign-off's extraction and the
  targets set anew. The top's tree keeps one form on eleven moved
  placements of this placement; lane views with their latency moved on
  purpose were not tried.
- The top's flow reads its worst setup endpoints (the pass-through inputs)
  up to 9.6 ps better than sign-off with the same constraints; the cause
  was not found (`runs/flow_correlation.rst`). The repair margin of 20 ps
  covers it at the fast grade (+15.2 ps in sign-off against the +10 ps
  floor).
- The lane's layout stages, like the top's before release 1.5's ECO
  change, read their constraints before any extracted wires, so the flow's
  port budgets there count from a reference register chosen on arrivals
  without wire delay. The lane's last stage repairs nothing and its port
  paths keep more than 60 ps at the fast grade in sign-off.
- The lane's shift constraints give a lockup latch from the `core_clk` tree
  half a core period less the 300 ps `scan_clk` uncertainty (the
  architecture's rule, G5); at the chip the lane's `core_clk` pin carries
  the tester's clock while shifting, so the lane's +13.6 ps at the fast grade
  is a bound, and flat shift timing reads +628.9 ps. On this layout the
  lane's worst is +18.3 ps at the fast grade (latch `scan_lockup_2` into
  `u_link.u_descrambler.history[6]`).
- The window's worst figure is +37.1 ps at the fast grade (setup from `core_clk` to `axi_clk` at SS, `u_clock_control.u_core_reset/stage2` into `u_axi_slave.s_axi_arready`), 17.1 ps
  above the 20 ps the clock window needs; the tolerated `axi_clk` offset
  at the fast grade is -17.1 to +25.4 ps.
- On the RTL of 1.3 and 1.4 the plain pass of the design bench's buffer run
  loses every lane to the alignment monitor, so the overflow entry is judged
  only in its scrambled pass (5 of 8 lanes).
- Release 1.4's RTL gives the outputs of 1.3's on every `core_clk` edge at
  the top's ports in all 12 runs of the design bench, but a lane's
  `pw_data` differs in the 5 runs that reset or stop running lanes, only
  while `pw_valid` is 0 (stale words of a frame cut off in the bit-reversal
  buffer; `runs/compare_1_3_1_4.rst`, review Q9). A lane-level comparison
  with 1.3 must leave `pw_data` unread while `pw_valid` is 0. Netlists were
  not compared this way.
- The converters' multiframe boundary must not fall in the few cycles after
  `SYNC~` deasserts, or converters can start a multiframe apart, which no
  lane can tell from skew (review L1). The interface document gives the
  leads to avoid; a programmable `SYNC~` phase was not built.
- The window of leads at the reset `RELEASE_DELAY` (41 to 85) was checked at
  its edges on 16 seeds, with little margin there (review L4).
- The interface document gives an underflow as a read slot that finds no
  entry written. The read side sees the write pointer three core cycles
  late, so from one unread entry a lane underflows after losing one or two
  samples, by its `rx_clk` phase; the document does not say so.
- Mutant survivors: lane #0, #2, #15, #23 and #29 and top #22 of the
  default draws, and the seed-7 survivors listed in the review, each with
  its reason.
- The scrambler's initial state (the seven most recent bits 0, the eight
  before them 1) is taken from the scrambling clause of JESD204B as the
  bench's transmitter and the receiver both use it; the standard's text was
  not available here to check it against.
- The spare report holds its own copy of the cluster's kinds and counts,
  which must change with `flow/spares.tcl`, and a whole cluster moved
  together would pass its slot check.
- The top's farthest design cell lies 36.6 um from a cluster centre, 3.4 um
  inside the reach (development build of 9379e1d).
- CI's early check of the synthesized top stays open on one pending row: its
  four scan-port bounds match no path until the chains are stitched. `make
  signoff` judges the placed top, where they match.
- The SRAMs have no layout in the kit and typical-only timing views, so the
  GDS holds empty cells for them and their power and timing are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks for both levels at the mission's grade and the lock, design and bench
checks of both fast-grade configurations, the check of the grade table
against the design files and configurations (`scripts/grade_files.py`), the
unit benches of `tests/unit` at both grades (the mutant script among them),
the deskew simulation on the RTL at both grades, the lane's flow through
placement with the placement check, the equivalence check of the placed
netlist against the RTL, the early checks on both levels (the top's
synthesized netlist as the variant `bissau_cts-synth`) and the floorplan
check (`scripts/check_floorplan.py`). Its steps run in chains side by side
(`scripts/run_steps.sh`). `.ci/run` installs what a fresh machine lacks
(Debian and Python packages) and runs with an empty HOME.

`make signoff` builds both levels from a clean checkout to GDS, once, to
the fast grade's constraints, and runs the sign-off command on each level at
both grades (`signoff/cts_lane.toml`, `signoff/bissau_cts.toml` for the
mission's grade, `signoff/cts_lane_1250.toml`, `signoff/bissau_cts_1250.toml`
for the fast one; `SIGNOFF_RUN_OPTIONS=--release` for a release, `--record`
to renew `runs/signoff.csv`), then the project's own checks: the grade table,
the early check of the placed top, the lane's IR feed points, the top's own
power at the mission's grade (`scripts/power_breakdown.py --own-max 26.0`),
the clock arrival against release 1.3 (`scripts/clock_arrival.py`), the
power window of both grades (`scripts/power_window.sh`), the tree-form check
of both levels (`scripts/tree_form.sh`), the scan shift simulation of every
chain, the unit tests at both grades, skew, insertion, the axi_clk balance,
flat timing and the `core_clk` and `axi_clk` window at each grade with its
floors (`scripts/timing_checks.sh`), the Gray-pointer report, the four-state
reset simulation at both grades, the deskew simulation on the RTL at both
grades (20 resets) and on the lane netlist and both netlists at the fast one
(4 resets, started in the background after the layouts), the SLVT and
utilization checks and the spare report of each level, and prints a tally.
`make handoff` then writes each level's GDS, abstract, Liberty at three
corners, netlist, SPEF, the SDC of each grade and mode and the spare list to
`build/handoff/LEVEL` with a manifest, after reading each back;
`doc/integration.rst` is the chip team's guide to them. The layouts are
built with `GRADE=fast`, the make default; `GRADE=mission` gives the
mission's constraints to the flow's own timing. Other targets take `LEVEL=cts_lane` or `LEVEL=bissau_cts`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/LEVEL/1_synth.v` |
| `make floorplan`, `power_grid`, `scan`, `place` | one database and DEF per stage; placement adds the spare pool |
| `make cts`, `route`, `finish`, `eco` | clock tree, routing (spare tie nets first, on M1 to M3), fill and extraction, ECO |
| `make gds`, `views` | `build/LEVEL/final.gds`, LEF and Liberty for each corner |
| `make spare_report`, `spare_faults` | the spare report and list, `build/LEVEL/reports/spare_report.txt`; the report's failure cases |
| `make picture`, `routed_picture`, `spare_picture` | layout pictures in `doc/images/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make ir_estimate` | static drop of the grid stage (`LEVEL=bissau_cts`) |

Both levels take about fifteen minutes from RTL to GDS on eight threads.
Unit tests are in `tests/unit/` (`run_fft.sh`, `run_datapath.sh`,
`run_link.sh`, `run_top_units.sh`, `run_delay_ram.sh`, `run_bitrev.sh`,
`run_mutants.sh`), and the simulator command is taken from `SIM`, which
`tools/tools.mk` sets. `scripts/power_breakdown.py` splits a sign-off power
run by group and unit, and `scripts/power_baseline.sh` measures a build of
release 1.3 in the running window. `tests/compare/run_compare.sh` runs the design and lane
benches on the RTL of 1.3 (commit 8af5c4a) and of the working tree and
compares every output port at each `core_clk` edge (about 26 minutes on
four threads, `runs/compare_1_3_1_4.rst`); it is not part of CI.

## Required tools

- The sign-off command `signoff` (version 1.6d), which judges each level
  against `signoff/NAME.toml`. Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools, with their
  versions and the steps each runs, listed in `tools/README.rst`.
- OpenROAD and KLayout for pictures, the GDS merge and the hand-off GDS
  read-back, Verilator, Python 3 with NumPy, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

`build/` is made by the flow. On a development machine it may be a link to
a cache folder.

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

The RTL and the flow scripts of 1.0 are not changed. The RTL change and the
test changes are patches in `eco/late_lane/`, which `make eco_src` applies to
a copy of the tree in `build/eco/src`. `make eco_lane` is a scripted ECO on
the released routed lane: it synthesizes the patched RTL, copies the fan-in
cones of the 14 added and 37 changed registers into the released database,
places only the new cells, routes only the changed nets with every other
wire held, and then fills, extracts and writes the GDS and views. The lane's
ports are unchanged, so `make eco_top` times the released top with the
ECO'd lane's views, finds no change needed, and merges its GDS again
(`runs/eco_late_lane.rst`; `doc/images/cts_lane_eco.png` shows where the
new cells lie in the lane). Each level has its own configuration,
`signoff/cts_lane_eco.toml` and `signoff/bissau_cts_eco.toml`, with the
same locked limits and a `[frozen]` table.

Release 1.1 is commit c0704c1. From a clean checkout of it,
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

Release 1.0 is commit a0bceb3, and its layouts are still built unchanged by
`make views gds LEVEL=cts_lane` and `LEVEL=bissau_cts` in this tree;
`make signoff-1.0` judges them with the configurations of 1.0
(`signoff/cts_lane.toml`, `signoff/bissau_cts.toml`). With the release bars
it gave SIGNOFF PASS for both and 15 of 15 steps in the clone of the 1.1
release run (`runs/release_1_1.rst`). From a clean checkout of a0bceb3,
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

Both levels of release 1.1 are signed off (commit c0704c1,
`runs/release_1_1.rst`). The figures below come from the whole sign-off runs of the ECO configurations on the
ECO'd layouts (`runs/eco_late_lane.rst`) and from the project's own checks
run on the same layouts; those of 1.0 are from its release run of commit
a0bceb3 where they differ. The RTL of 1.0 is frozen at commit f04d320, and
the ECO's RTL change is `eco/late_lane/rtl.patch`.

| Target (specification) | Limit | Lane `cts_lane` | Top `bissau_cts` |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0625 GHz | >= 0 | +38.5 ps | +48.1 ps |
| hold at FF | >= 0 | +9.9 ps | +19.5 ps |
| flat timing, both modes, SS and FF, each lane's parasitics | >= 0 | | setup +32.1 ps, hold +10.5 ps (1.0: +34.1, +10.5) |
| core_clk skew in a lane / across the block | 80 / 100 ps | 11.4 ps (1.0: 8.9) | 67.5 ps flat, lanes included (1.0: 65.2) |
| core_clk insertion delay | 600 ps | 200.5 ps (1.0: 198) | 511 ps flat, to the lanes' flops (1.0: 509) |
| axi_clk against the top's core_clk registers (mean) | 30 ps | | -2.0 ps (SS), -15.0 ps (FF) |
| rx_clk skew / insertion | 80 / 600 ps | 16.0 / 162 ps | |
| Gray pointer spread / launch to first synchronizer | 120 / 700 ps | 20.9 / 237.6 ps, SS (1.0: 20.9 / 233.5) | |
| lanes released on one core cycle at equal latency | 20 resets | 99 of 99 trials on RTL and both netlists (1.0: 44 of 44 of its bench) | |
| SLVT share of cells | 32% | 7.9% | 7.9% |
| static IR drop, VDD / VSS | 1.0% lane, 2.0% top | 0.60% / 0.61% | 0.90% / 0.67% |
| outline (goals) | lane 59.30 x 196.40 um, 11,650 um²; top 166,000 um², ratio 1.99 to 2.01 | 59.292 x 196.29 um, 11,638 um² | 574.668 x 287.28 um, 165,091 um², 2.0004 |
| core cycles per 256-channel block | 1024 | 1024 (testbench workload) | |
| coverage, lines / branches | 90% | 99.7% / 99.4% | 99.8% / 99.4% |
| mutants caught, all / control | 85% / 70% | 86.7% / 100% by the design's bench (90.0% / 100% with the lane bench); 1.0: 86.7% / 95.0% | 96.7% / 100% |
| power in the workload | | 43.6 mW | 373.1 mW, lanes included |
| placed cells (specification: about 245,000 in all) | | 28,696 (1.0: 28,581) | 14,851 own; 244,419 with the eight lanes (1.0: 243,499) |

Skew, insertion and the axi_clk balance come from
`scripts/timing_checks.sh clock flat`, the Gray-pointer figures from
`scripts/gray_report.sh`, the release figures from
`scripts/run_deskew.sh all` of the patched tree (`runs/deskew_eco.rst`), and
the rest from the
sign-off command. Placed cells are the sign-off figure `placed_cells` of
each level (8 x 28,696 + 14,851 = 244,419). The
synthesized logic cells without buffers, ties and taps are fewer: the
sign-off figure `all_levels_cells` was 8 x 26,454 + 8,044 = 219,676 in 1.0,
which the README of 1.0 gave in this row by mistake. Its mutant row gave
90% / 100% for the lane, from an earlier run; the release run of 1.0 caught
86.7% of all and 95.0% of control mutants, with survivors #0, #1, #15 and #23
and control #107.

Closed in 1.1: a lane that misses its start never starts a multiframe late
(flagged and held stopped until it relinks), a `RELEASE_DELAY` write relinks
every lane together, a restart after an ordinary error keeps the rule of
1.0, the first scrambled sample is descrambled right and checked, lane
mutants #1 and #107 of 1.0 are caught by the design's own bench, and the
seed-7 survivors have tests or listed reasons (`doc/design_review.rst`).

Open items and known weaknesses:

- The converters' multiframe boundary must not fall in the few cycles after
  `SYNC~` deasserts, or converters can start a multiframe apart, which no
  lane can tell from skew (review L1). The interface document gives the
  leads to avoid; a programmable `SYNC~` phase was not built.
- The window of leads at the reset `RELEASE_DELAY` (41 to 85) was checked at
  its edges on 16 seeds, with little margin there (review L4). Beyond the
  window each lane is judged alone, and a lane with 30 or 31 entries starts
  and overflows at every release rather than being held.
- A restart after an ordinary underflow keeps the rule of 1.0, so a lane that
  loses many entries can come back a multiframe away from the others after
  one flagged error, until it is relinked (review L5).
- Mutant survivors: lane #0, #15 and #23 and top #22 as in 1.0, lane #8 of
  the default draw with the design's bench alone, and the seed-7 survivors
  listed in the review; lane #98 of seed 7 has no test that pins the entry at
  which an overflow is flagged.
- The scrambler's initial state (the seven most recent bits 0, the eight
  before them 1) is taken from the scrambling clause of JESD204B as the
  bench's transmitter and the receiver now both use it; the standard's text
  was not available here to check it against.
- CI's early check of the synthesized top stays open on one pending row: its
  four scan-port bounds match no path until the chains are stitched. `make
  signoff` judges the placed top, where they match.
- The flow loads three corners at once, so the reference register of the
  port budgets is chosen across them and sits 6.1 ps from sign-off's slow
  choice on the top (`runs/top_back_4.rst`). The ECO's 10 ps setup margin
  covers it; the flow was not changed to choose per corner.
- The frozen check refuses a start layout equal to the final one, so the
  top's configuration holds its netlist only, and `make signoff` compares
  its DEF and netlist with those of 1.0 byte for byte.
- `make handoff` writes the views of 1.0; the ECO'd lane's LEF and Liberty
  are in `build/cts_lane_eco/views`, but no hand-off package of 1.1 was made.
- The SRAMs have no layout in the kit and typical-only timing views, so the
  GDS holds empty cells for them and their power and timing are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks for both levels, in the configurations of 1.0 and, on the patched
copy that `make eco_src` writes, of 1.1, the lane's flow through global
placement, the
equivalence check of the placed netlist against the RTL, the early checks on
both levels (the top's synthesized netlist as the variant
`bissau_cts-synth`), and the floorplan check (`scripts/check_floorplan.py`).
`.ci/run` installs what a fresh machine lacks (Debian and Python packages)
and runs with an empty HOME.

`make signoff` builds both levels of 1.0 from a clean checkout to GDS,
applies the ECO (`make eco_lane`, `make eco_top`), holds the top to its
layout of 1.0, and runs the sign-off command on the ECO configurations
(`SIGNOFF_RUN_OPTIONS=--release` for a release), the early check of the
placed top and the check that the lane's IR feed points match the top's
grid, then the scan shift simulation of every chain, the skew, insertion,
axi_clk balance and flat timing checks, the Gray-pointer report, the
four-state reset simulation, the deskew simulation on the patched RTL and
both ECO'd netlists, and the SLVT and utilization checks, and prints a
tally. `make signoff-1.0` runs the same on the layouts of 1.0 with their own
configurations.
`make handoff` then writes each level's GDS, abstract, Liberty at three
corners, netlist, SPEF and the SDC of each mode to `build/handoff/LEVEL`
with a manifest, after reading each view back; `doc/integration.rst` is the
chip team's guide to them. Other targets take `LEVEL=cts_lane` or
`LEVEL=bissau_cts`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/LEVEL/1_synth.v` |
| `make floorplan`, `power_grid`, `scan`, `place` | one database and DEF per stage |
| `make cts`, `route`, `finish`, `eco` | clock tree, routing, fill and extraction, ECO |
| `make gds`, `views` | `build/LEVEL/final.gds`, LEF and Liberty for each corner |
| `make picture`, `routed_picture` | layout pictures in `doc/images/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make ir_estimate` | static drop of the grid stage (`LEVEL=bissau_cts`) |
| `make eco_src` | the tree with the ECO's patches, `build/eco/src` |
| `make eco_lane`, `eco_top` | the ECO'd lane and top, `build/cts_lane_eco`, `build/bissau_cts_eco` |
| `make eco_picture` | the ECO'd lane with its new cells, `doc/images/cts_lane_eco.png` |

Both levels take about ten minutes from RTL to GDS on eight threads. Unit
tests are in `tests/unit/` (`run_fft.sh`, `run_datapath.sh`, `run_link.sh`,
`run_top_units.sh`), and the simulator command is taken from `SIM`, which
`tools/tools.mk` sets.

## Required tools

- The sign-off command `signoff` (version 1.6d), which judges each level
  against `signoff/NAME.toml`. Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools, with their
  versions and the steps each runs, listed in `tools/README.rst`.
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3
  with NumPy, `patch` and `rsync` for `make eco_src`, and the ASAP7 platform
  of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

`build/` is made by the flow. On a development machine it may be a link to
a cache folder.

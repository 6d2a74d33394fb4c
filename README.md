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

## Release 1.0

Release 1.0 is commit a0bceb3. From a clean checkout of it,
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

Both levels are signed off. The whole sign-off runs of commit d823f84 gave
SIGNOFF PASS for `cts_lane` (28 checks passed) and then for `bissau_cts`
(29 passed, the levels check included) and wrote `runs/signoff.csv`; the
release build of a0bceb3 reproduced the same layouts, within the record
check's 2%. The figures below come from those runs
(`runs/cts_lane_back_7.rst`, `runs/top_back_4.rst`) and from the own checks
run on the same layouts. The RTL is frozen at commit f04d320.

| Target (specification) | Limit | Lane `cts_lane` | Top `bissau_cts` |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0625 GHz | >= 0 | +38.5 ps | +48.1 ps |
| hold at FF | >= 0 | +9.9 ps | +19.5 ps |
| flat timing, both modes, SS and FF, each lane's parasitics | >= 0 | | setup +34.1 ps, hold +10.5 ps |
| core_clk skew in a lane / across the block | 80 / 100 ps | 8.9 ps | 65.2 ps (flat, lanes included) |
| core_clk insertion delay | 600 ps | 198 ps | 509 ps (flat, to the lanes' flops) |
| axi_clk against the top's core_clk registers (mean) | 30 ps | | -2.0 ps (SS), -15.0 ps (FF) |
| rx_clk skew / insertion | 80 / 600 ps | 15.8 / 162 ps | |
| Gray pointer spread / launch to first synchronizer | 120 / 700 ps | 20.9 / 233.5 ps (SS) | |
| lanes released on one core cycle at equal latency | 20 resets | 44 of 44 trials on RTL and both netlists | |
| SLVT share of cells | 32% | 7.9% | 7.9% |
| static IR drop, VDD / VSS | 1.0% lane, 2.0% top | 0.60% / 0.61% | 0.90% / 0.67% |
| outline (goals) | lane 59.30 x 196.40 um, 11,650 um²; top 166,000 um², ratio 1.99 to 2.01 | 59.292 x 196.29 um, 11,638 um² | 574.668 x 287.28 um, 165,091 um², 2.0004 |
| core cycles per 256-channel block | 1024 | 1024 (testbench workload) | |
| coverage, lines / branches | 90% | 99.9% / 99.5% | 99.9% / 99.4% |
| mutants caught, all / control | 85% / 70% | 90% / 100% | 96.7% / 100% |
| power in the workload | | 43.5 mW | 372.7 mW, lanes included |
| cells placed (plan 29,000 / 13,000) | | 28,581 | 14,851 (219,676 over both levels) |

Skew, insertion and the axi_clk balance come from
`scripts/timing_checks.sh clock flat`, the Gray-pointer figures from
`scripts/gray_report.sh` (`runs/gray_pointers.rst`), the release figures
from `scripts/run_deskew.sh all` (`runs/deskew.rst`), and the rest from the
sign-off command.

Closed: every item of the closure work. The lane's SRAM pin markers (V4 kept
off the pins' strip), the top's static drop (M6 placed on the rows where the
lanes' current enters, wider lane straps, full via arrays), the top's M7
width and M4.W.3 markers, the pass-through setup (stages a fifth in from each
edge), the axi_clk balance (a delay chain at its root, rebalanced at the
ECO), flat timing (every lane exception carried into every lane, the
remaining misses shown false by the held scan enables), the early check of
the placed top, and the record of figures. The review findings F1 to F3 are
in `doc/design_review.rst`.

Open items and known weaknesses:

- CI's early check of the synthesized top stays open on one pending row: its
  four scan-port bounds match no path until the chains are stitched. `make
  signoff` judges the placed top, where they match.
- Mutant survivors: lane #0 (framer resync term), #15 (premultiplier
  negative limit) and #23 (a clock gate's test pin on an SRAM that writes
  every cycle), and the top's #22 (a lane's `st_link_up` reset, caught by
  the lane bench), each compared with the unmutated design over the benches
  with no output differing (`doc/design_review.rst`, Surviving mutants). The
  survivors of a second draw (seed 7) have no test of their own yet, and a
  probe found the framer missing an ILAS after only six K28.5 at one bit
  slip, which a transmitter that follows SYNC~ never sends.
- The flow loads three corners at once, so the reference register of the
  port budgets is chosen across them and sits 6.1 ps from sign-off's slow
  choice on the top (`runs/top_back_4.rst`). The ECO's 10 ps setup margin
  covers it; the flow was not changed to choose per corner.
- The deskew simulation was not run with the converters leading the block's
  multiframe clock by more than 85 cycles, where a probe saw a lane overflow
  at 100 cycles and a lane read one multiframe late without an error at 120.
  On scrambled links the first sample after the start of data differs
  between the bench's transmitter and the receiver, whose descrambler starts
  from zero; the bench leaves that sample out.
- The SRAMs have no layout in the kit and typical-only timing views, so the
  GDS holds empty cells for them and their power and timing are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks for both levels, the lane's flow through global placement, the
equivalence check of the placed netlist against the RTL, the early checks on
both levels (the top's synthesized netlist as the variant
`bissau_cts-synth`), and the floorplan check (`scripts/check_floorplan.py`).
`.ci/run` installs what a fresh machine lacks (Debian and Python packages)
and runs with an empty HOME.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each (`SIGNOFF_RUN_OPTIONS=--release` for a release), the
early check of the placed top and the check that the lane's IR feed points
match the top's grid, then the scan shift simulation of every chain, the
skew, insertion, axi_clk balance and flat timing checks, the Gray-pointer
report, the four-state reset simulation, the deskew simulation on the RTL
and both netlists, and the SLVT and utilization checks, and prints a tally.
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
  with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`.

`build/` is made by the flow. On a development machine it may be a link to
a cache folder.

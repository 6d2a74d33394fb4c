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

## Status

Neither level is signed off. The figures below come from the whole sign-off
runs of commits e8b3665 (lane, `runs/cts_lane_back_6.rst`) and 0b42cf4 (top,
`runs/top_back_3.rst`), and from the project's own checks run on the same
layouts. The RTL is frozen at commit f04d320: from there on an RTL change
needs a reason from a report, a review or a failing test.

| Target (specification) | Limit | Lane `cts_lane` | Top `bissau_cts` |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 1.0625 GHz | >= 0 | +35.3 ps | -2.0 ps (1 endpoint) |
| hold at FF | >= 0 | +9.6 ps | +15.0 ps |
| core_clk skew in a lane / across the block | 80 / 100 ps | 10.2 ps | 74.4 ps (flat, lanes included) |
| core_clk insertion delay | 600 ps | 198 ps | 536 ps (flat, to the lanes' flops) |
| rx_clk skew / insertion | 80 / 600 ps | 12.4 / 158 ps | |
| Gray pointer spread / launch to first synchronizer | 120 / 700 ps | 12.0 / 218.5 ps (slow) | |
| lanes released on one core cycle, 20 resets | all | 20 of 20 on eight seeds | |
| SLVT share of cells | 32% | 9.4% | 11.0% |
| static IR drop (1.5% per level) | 1.5% | 0.60% | 3.65% (VDD), 3.82% (VSS) |
| core cycles per 256-channel block | 1024 | 1024 (testbench workload) | |
| coverage, lines / branches | 90% | 99.7% / 99.4% | passed |
| mutants caught, all / control | 85% / 70% | 90% / 90% | passed |
| cells placed (plan 29,000 / 13,000) | | 28,407 | 16,913 |

Skew, insertion and Gray-pointer figures come from
`scripts/timing_checks.sh clock gray` on the parasitics of those runs; the
others from the sign-off command. The top's judged layout had M7 straps of
1.152 um, which broke the deck's 0.64 um width limit; the committed flow now
draws them 0.544 um wide. That layout routes with no router violations in
the flow's own check and reads -4.8 ps of setup at the slow corner in the
flow's extraction, on the core_clk to axi_clk paths that the unbalanced
axi_clk tree shortens; it has not been judged by sign-off yet.

Closed: both levels go from RTL to GDS with `make`. In the lane's whole run
26 checks pass, timing, clocks, crossings, equivalence, gate-level
simulation, power, IR drop, DRC and LVS among them. In the top's whole run 25
pass, routing, LVS, crossings and the testbench among them. The testbench's
twelve runs, the lane bench's three, the unit tests, the four-state reset
check, the scan shift of every chain at both levels (2 and 16 chains), the
deskew simulation and CI all pass.

Open items, each with its figure, stand in `signoff/pending`:

- Lane routing: four router markers at one pin of a bit-reversal buffer SRAM
  on M4, which the flow's own router check does not count.
- The record of figures (`runs/signoff.csv`), written with the first run
  that passes every other check, and the top's levels check, which waits for
  a lane that passes.
- Top static IR drop: 3.65% (VDD) and 3.82% (VSS) against 1.5%, with most
  of the resistance below M7.
- Top setup: -2.0 ps on one pass-through input (`cd_in_data[28]`).
- Top DRC: 106 M7 width markers on the judged layout, from the straps since
  narrowed.
- Flat timing across the hierarchy (`scripts/timing_checks.sh flat`) misses
  in seven rows, among them hold on lane-internal paths that the lane's own
  exceptions cover. The script's handling of those exceptions in the flat
  design is not yet proven, so the misses are open and not explained.
- `axi_clk` is built to 122 ps of insertion against 472 ps at the top's
  core_clk registers, not to the same insertion as the plan asks. The
  core_clk to axi_clk paths pay for it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks for both levels, the lane's flow through global placement, the
equivalence check of the placed netlist against the RTL, the early checks on
both levels, and the floorplan check (`scripts/check_floorplan.py`). It
took 16 minutes on this machine.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each, then the scan shift simulation of every chain,
the skew, insertion, Gray-pointer and flat timing checks, the four-state
reset simulation, the deskew simulation, and the SLVT and utilization
checks, and prints a tally. Other targets take `LEVEL=cts_lane` or
`LEVEL=bissau_cts`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/LEVEL/1_synth.v` |
| `make floorplan`, `power_grid`, `scan`, `place` | one database and DEF per stage |
| `make cts`, `route`, `finish`, `eco` | clock tree, routing, fill and extraction, ECO |
| `make gds`, `views` | `build/LEVEL/final.gds`, LEF and Liberty for each corner |
| `make picture`, `routed_picture` | layout pictures in `doc/images/` |
| `make equiv` | equivalence of the placed netlist with the RTL |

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

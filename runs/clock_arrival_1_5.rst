clock_arrival_1_5: the top's tree form and the clock arrivals held on the RELEASE_DELAY 6 layout
===============================================================================================

The layout of the ``RELEASE_DELAY`` 6 mend (``runs/release_delay_6.rst``,
RTL and flow of commit eea84f6) missed three of the project's own checks
that the layout before it (9854893) had met: the clock arrival at the port
registers against 1.3 (``core_clk`` -19.6 ps and ``axi_clk`` -20.7 ps at SS,
``axi_clk`` -11.1 ps at FF, ``rx_clk4`` -10.4 ps), the top's tree form (one
of three moved placements one buffer deeper to every top flop) and the top's
own power (26.038 mW against 26.0 mW). This record gives the cause, the
trials that found the settings, and the layout that was then made once for
both levels from the RTL of the mend. Commit of the settings: see
``runs.rst`` (layout_1_5_arrival).

Method
------

The tree step was run from the placed top in scratch folders with
``scripts/tree_form.sh`` (4 threads each), as the check runs it, and with
copies of the script that move eleven registers in place of three: the
check's three, ``u_registers.lane_enable[0]`` two sites west,
``u_registers.lane_enable[1]``, ``u_bc_stage0.chirp_out[5]``,
``u_cd_stage1.out_data[70]``, ``u_sysref_capture.captured``,
``u_axi_slave.s_axi_rdata[3]``, ``u_bc_stage5.spec_out[27]`` two sites west
and ``u_bc_stage3.spec_out[10]``. Figures are the flow's estimate at the
slow corner after the tree, before the chains at the clock roots, as the
check reads them. Clock arrivals were read with ``scripts/clock_arrival.py``
on the build's own extraction (``build/``, ``GRADE=mission``), which needs
no sign-off run; the sign-off figures are further below.

Cause of the tree's form
------------------------

The lanes' ``core_clk`` pins are reached about 230 ps after the port, and
each lane adds about 210 ps of its own, so the top's 1,694 flops must be
about 200 ps later than the lane pins. The builder pads them inside the
top's tree and balances the upper levels against the lanes' latency. Its
leaves drove up to 64 registers. A register moved by two sites changed how
the registers of a fenced stage fell into leaves, and the builder then
balanced the upper levels anew: the whole top side of the tree moved
together, every group of flops by about the same time, with the flops one
buffer shallower or deeper or the same depth 16 to 25 ps later. A dump of
each flop's path on the eea84f6 placement with ``u_cd_stage1.out_data[70]``
moved showed every module's flops 22 to 33 ps later and the lane pins 7 to
11 ps later, with different buffer sizes in the third and fourth levels.

The builder reported a routing reserve of 48 to 51 ps against the skew
bound of 40 ps, which it takes up whole, and a skew of 62 to 72 ps between
the top's flops and the lanes' own registers.

Trials
------

On the eea84f6 placement (synthesis on the eea84f6 lane views), three moved
placements unless the row says eleven:

.. list-table::
   :header-rows: 1

   * - Setting
     - Comparisons failed
     - Flop depth, unmoved
     - Flop mean, unmoved and range
   * - as built (bound 40 ps, leaves of 64)
     - 1 of 3
     - 10 to 13
     - 391.7 ps, 391.5 to 407.6
   * - no skew spent on timing, or no limit on skew on purpose
     - 1 of 3, the same trees
     - 10 to 13
     - 391.7 ps
   * - tree built without timing
     - 1 of 3
     - 10 to 12
     - 431.1 ps, 403.9 to 431.1
   * - bound 60 ps
     - 1 of 3 (another root)
     - 9 to 11
     - 398.3 ps
   * - bound 30 ps, eleven
     - 1 of 11 (+25.3 ps)
     - 11 to 13
     - 412.3 ps, 412.3 to 437.6
   * - bound 25 ps, eleven
     - 1 of 11 (+27.4 ps)
     - 11 to 13
     - 410.2 ps, 410.2 to 437.6
   * - bound 35 ps, eleven
     - 3 of 11
     - 9 to 12
     - 392.0 ps, 392.0 to 432.4
   * - leaves of 24
     - 1 of 3 (+20.6 ps)
     - 11 to 12
     - 396.4 ps
   * - the tree evened out after it is built, eleven
     - 1 or 2 of 11
     - 10 to 13
     - 391.7 ps

Bound 30 ps looked held on the check's three placements. The top was then
laid out with it and its synthesis read the lane views of the rx_clk chain
(below), which gave 8,742 cells and another placement; there bound 30 ps
failed 3 of 11. The trials were run again on that placement, which is the
one of the final layout:

.. list-table::
   :header-rows: 1

   * - Setting
     - Comparisons failed, of 11
     - Flop depth, unmoved
     - Flop mean, unmoved and range
   * - bound 40 ps, leaves of 64 (the flow before)
     - 3
     - 10 to 12
     - 393.2 ps, 384.8 to 396.9
   * - bound 30 ps
     - 3
     - 10 to 12
     - 412.3 ps, 392.8 to 421.7
   * - bound 0 (no skew on purpose)
     - 2
     - 10 to 12
     - 410.5 ps, 394.2 to 410.8
   * - tree built without timing, bound 40 or 0
     - 2
     - 10 to 12
     - 421.2 ps, 412.6 to 433.3
   * - the top's own registers behind one buffer at their centre
     - 3
     - 10 to 12
     - 395.1 ps, 386.6 to 410.5
   * - the same, with the sinks' insertion delays ignored
     - 4
     - 11 to 16
     - 455.4 ps, 455.4 to 540.8
   * - leaves of 32, bound 40 ps
     - 1
     - 9 to 10
     - 428.2 ps, 411.1 to 444.5
   * - leaves of 16, bound 30 ps
     - 2
     - 10 to 11
     - 410.1 ps, 404.8 to 415.7
   * - leaves of 16, bound 40 ps
     - 0
     - 9 to 11
     - 385.0 ps, 384.8 to 385.0

With leaves of 16 registers at most, a fenced stage of 67 registers falls
into about five leaves, a two-site move keeps each register in its leaf, and
the builder gives the same tree on all eleven moved placements: 174 cells,
a BUFx16f root of fanout 2, 5 cells to each lane pin, 9 to 11 to a flop.
The bound stays at 40 ps. The lane's tree keeps its leaves of 64: its own
check passes on its three moved placements.

Not tried: lane views with their latency moved on purpose, which the 1.4
record of the top's tree did with a shifted slow view.

Cause of the arrivals and the targets
-------------------------------------

``core_clk`` had a fixed chain of one BUFx4f at its functional mux input,
sized on the tree of 1.4, and ``axi_clk`` was balanced at its mux input to
``core_clk``'s mean in the flow's estimate. Both hold only for the tree
they were sized on. The flow's estimate after the tree reads the top's
``core_clk`` registers 55 to 68 ps later than the extracted layout, by how
the tree came out (391.7 against 337.2 ps at the port registers on
eea84f6, 412.3 against 343.9 ps on the first layout of this round), and
the ``axi_clk`` chain, a row of buffers beside its pin, far less, so a
balance in the estimate left ``axi_clk`` 17 ps later than ``core_clk`` in
the extraction, where 1.3 had it 9 ps earlier.

Each of the three clocks now has a target at its root
(``clock_root_targets``): the tree's own BUFx4f are added one at a time at
the functional mux input, beside the pin, while each brings the mean
insertion nearer the target, in the flow's estimate at SS after the tree.
For ``core_clk`` and ``axi_clk`` the mean is over the registers that face
the ports, found by the timer from the ports as the arrival check finds
them (412 and 112 registers in the flow, against 393 and 111 in the flat
check, which leaves out the paths into the lanes). Each target is the 1.3
figure plus what the estimate read above an extraction of a layout of the
same tree. The figures below are the arrival check on the build's own
extraction (``build/``) and on sign-off's (the whole sign-off runs of the
third layout; for the final one a sign-off run of the parasitics alone,
``--only parasitics``, before its whole runs, which read the same):

.. list-table::
   :header-rows: 1

   * - Layout, clock
     - Target
     - Stages
     - Estimate after them
     - Build's extraction, SS / FF against 1.3
     - Sign-off's extraction, SS / FF against 1.3
   * - first, ``core_clk`` over all registers, bound 30 ps
     - 412.0 ps
     - 0
     - 412.3 ps
     - -12.8 / -6.8 ps
     -
   * - first, ``axi_clk`` balanced to ``core_clk``
     -
     - 13
     - 408.5 ps
     - +3.8 / +2.6 ps
     -
   * - second and third, ``core_clk`` (leaves of 16)
     - 424.7 ps
     - 2
     - 417.9 ps
     - +0.7 / -0.1 ps
     - +9.9 / +7.6 ps
   * - second, ``axi_clk``
     - 404.6 ps
     - 14
     - 402.5 ps
     - +34.8 / +21.4 ps
     -
   * - third, ``axi_clk`` (sign-off with two ``core_clk`` stages)
     - 369.8 ps
     - 12
     - 367.6 ps
     - -4.7 / -2.1 ps
     - -6.8 / -2.9 ps
   * - final, ``core_clk``
     - 408.1 ps
     - 1
     - 400.5 ps
     - -15.8 / -9.6 ps
     - -4.4 / -1.2 ps
   * - final, ``axi_clk``
     - 369.8 ps
     - 12
     - 367.6 ps
     - -4.7 / -2.0 ps
     - -6.4 / -2.7 ps
   * - final, lane's ``rx_clk`` over its 743 registers
     - 165.0 ps
     - 1
     - 172.0 ps (155.0 without)
     - +7.1 to +7.7 / +2.7 to +3.0 ps
     - +5.8 to +6.2 / +2.1 to +2.3 ps

The first ``core_clk`` and ``axi_clk`` targets were read against the
build's extraction, which reads the top's ``core_clk`` tree 9 ps earlier at
SS than sign-off's (the ``axi_clk`` chain 2 ps later). The third layout was
judged by the two top sign-off runs: ``core_clk`` read +9.9 ps against 1.3
at SS, and the clock report of ``make signoff`` (``scripts/timing_checks.sh
clock``) found the mean insertion of the top's ``axi_clk`` registers 30.3 ps
before that of its ``core_clk`` registers at SS, over its 30 ps. The final
``core_clk`` target is the 1.3 figure plus what the estimate read above
sign-off's extraction on the third layout (417.9 against 366.6 ps, 51.3 ps),
which gives one stage. ``axi_clk``'s target is the second one less the 34.8 ps that the build's
extraction read above 1.3 (347.6 + 22.2 ps). The ``rx_clk`` target is the 1.3 figure
plus what the estimate read above sign-off's extraction on the lane of
9854893 (168.0 ps against about 164.7 ps).

A stage is 14 to 17 ps at SS in the estimate. For ``rx_clk`` no cell gives
less: the fastest of ten tried (BUFx6f of the SLVT flavour) gave 168.6 ps
against 172.0 ps, so the lane keeps the tree's own BUFx4f and reads about
7 ps late.

The targets are calibrated on this layout. A tree of another form moves the
estimate against the extraction by up to about 13 ps, so a later change of
the tree must read the arrivals again and set the targets anew.

Layout
------

Both levels were laid out from the RTL of the mend with the flow of commit
9379e1d at eight threads. The lane changed from its tree step on (the
``rx_clk`` stage); its synthesis and placement are those of eea84f6. The
top was synthesized again on the new lane views (8,742 cells against 8,633;
sign-off counts 8,724 after its own reading) and laid out from there; the
tree settings and targets then changed only its tree step and the stages
after it. Lane: 0 overflow, 0 DRC, 32,438 cells. Top: 0 overflow, 0 DRC,
17,283 cells; the tree step added 909 hold buffers (1,253 on eea84f6).

Sign-off runs
-------------

Whole runs with ``--record`` on the development build, one after the other
(``-j 8`` for the lanes, ``-j 12`` for the tops). The first mission run of
the top read the fast lane run for its lanes (the configuration named no
lane run, and the check took the one that had come last), so the mission
configuration now names its lane run and the top was run again.

.. code-block:: text

   cts_lane         SIGNOFF OPEN (not signed off): 27 passed; open: mutants
   cts_lane_1250    SIGNOFF OPEN (not signed off): 27 passed; open: mutants
   bissau_cts       SIGNOFF OPEN (not signed off): 28 passed; open: levels
   bissau_cts_1250  SIGNOFF OPEN (not signed off): 28 passed; open: levels
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - eea84f6
     - 9379e1d
   * - lane setup at SS, fast grade / mission's grade
     - +13.6 / +84.2 ps (shift)
     - +18.3 / +88.9 ps (shift; functional +38.1 / +175.3 ps)
   * - lane hold at FF
     - +9.6 ps
     - +9.9 ps
   * - top setup at SS, fast / mission
     - +19.2 / +83.1 ps
     - +15.2 / +76.4 ps
   * - top hold at FF
     - +10.7 ps
     - +14.0 ps at both grades (shift mode, ``scan_in[0]``; functional +20.1 ps)
   * - flat timing, setup fast / mission, hold
     - +22.2 / +83.4, +9.5 ps
     - +15.6 / +76.8, +9.9 ps
   * - ``core_clk`` and ``axi_clk`` window, worst
     - +26.9 ps
     - +37.1 ps (fast grade, ``core_clk`` to ``axi_clk`` setup at SS)
   * - tolerated ``axi_clk`` offset keeping 20 ps, mission / fast
     - -21.5..+99.2 / -6.9..+58.8 ps
     - -31.8..+120.2 / -17.1..+25.4 ps
   * - clock arrival against 1.3, SS / FF
     - ``core_clk`` -19.6 / -7.0, ``axi_clk`` -20.7 / -11.1, ``rx_clkN`` to -10.4 / -7.0 ps
     - ``core_clk`` -4.4 / -1.2, ``axi_clk`` -6.4 / -2.7, ``rx_clkN`` +5.8 to +6.2 / +2.1 to +2.3 ps
   * - ``axi_clk`` against ``core_clk``, the top's registers, SS / FF
     -
     - -13.7 / -16.6 ps (limit 30)
   * - lane power in the running window, mission / fast
     - 40.298 / 47.267 mW
     - 40.375 / 47.355 mW
   * - block power in the running window, mission / fast
     - 348.424 / 408.537 mW
     - 348.971 / 409.17 mW
   * - top's own cells and SRAMs, mission (share 26.0 mW)
     - 26.038 mW
     - 25.974 mW
   * - whole run, lane / top's own part, mission / fast
     - 37.872 / 24.908, 44.412 / 29.073 mW
     - 37.939 / 24.839, 44.489 / 28.993 mW
   * - static IR drop VDD, lane / top, fast grade
     - 0.43% / 0.98%
     - 0.43% / 0.98%
   * - lane / block ``core_clk`` skew at SS
     - 12.7 / 86.6 ps
     - 12.7 / 75.6 ps
   * - SLVT share, lane / top
     - 12.3% / 19.7%
     - 15.6% / 14.8%

The top's own part passes its share by 0.026 mW. Against eea84f6 its
buffers and inverters draw 4.426 mW (4.468 mW) and its clock tree 1.689 mW
(1.675 mW).

Own steps
---------

The steps of ``make signoff`` ran one by one with ``make signoff-step`` on
the same build (those that read the top again after the final layout were
run again on it) and all passed: grade table, early check of the placed top,
lane IR feed points, tree form of both levels (6 of 6 and 3 of 3), SLVT,
utilization (58.2%), Gray pointers (28 rows), both spare reports (96 of 96
and 58 of 58 tie nets on M1 to M3; the top's farthest design cell 36.6 um
from a cluster centre, lane 12.9 um), scan shift of 2 and 16 chains at both
grades, unit tests at both grades, four-state reset at both grades (39 of
39), power window at both grades, power breakdown of the top (25.974 mW),
clock arrival (20 of 20 pairs), timing checks at both grades, and deskew
(below).

The deskew step ran whole on the same build: ``make signoff-step
STEP=deskew_start`` started both netlist runs at 800 ps with 4 resets in
the background, and ``make signoff-step STEP=deskew`` ran the RTL at both
periods and waited for them (exit 0). The runs read the final netlists,
``build/cts_lane/final.v`` (md5 8202a4f3fc16) and
``build/bissau_cts/final.v`` (md5 ea11c63c4e55, one ``core_clk`` stage at
the root), zero delay with the kit's cell functions and no specify blocks,
on the simulator of ``make``. RTL 168 of 168 trials at 941 ps and at 800 ps
(20 resets each); the lanes' netlist in the top's RTL 136 of 136 (24 min);
both netlists 136 of 136 (32 min). Every trial started all eight lanes on
one release at latency lead + delay + 2, and the overflows and slips
relinked as expected, as on the RTL. An earlier start of the both-netlist
run, made while the four sign-off runs and other steps loaded the machine,
was stopped after over 70 minutes without a result; on the third layout's
top netlist (two ``core_clk`` stages, the same lane) that run had passed 136
of 136.
``make handoff`` built and read back both packages (3 min 42 s).

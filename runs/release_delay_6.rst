release_delay_6: the RELEASE_DELAY 6 mend, both levels laid out again and signed off
====================================================================================

Release 1.5 holds the layouts of the fast speed grade
(``runs/speed_record_1_5.rst``) and one change to the lane's RTL. This
record gives the fault and its mend, the layout runs that followed, and the
development build of 27 December (RTL and flow of commit eea84f6) judged by
the four sign-off runs with ``--record``, which renewed ``runs/signoff.csv``,
and by each of the project's own steps of ``make signoff``, run one by one.
No release run from a clean checkout was made.

The fault
---------

With ``RELEASE_DELAY`` 6 written before alignment, every lane asserted
``SYNC~`` again at the first ``bc_release`` after the link-up, held it for
about three multiframes and went through code group synchronization and
ILAS a second time, with no ``ERROR`` bit and ``STATUS`` bit 3 at 0. The
lanes then started one release (512 cycles at the start rule's count) later
than due, at the right latency. It followed every alignment: power-up, each
core reset and each adopted SYSREF phase.

Both ``bc_link`` and the lane's registered ``bc_release`` reach
``cts_lane_link`` 7 cycles after the block's multiframe boundary when the
delay is 6. ``multiframe_phase`` takes the link's phase only at the edge
after the cycle in which ``bc_link`` first reads 1, so in that cycle it
still held the free-running count from before the link was down.
``release_phase`` stored that count and ``release_seen`` was set in the same
cycle, so the next release, at phase 0, read as a release at a new phase
(``release_moved``) and relinked every lane as after a ``RELEASE_DELAY``
write. Delays of 4, 5 and 7 do not meet the rise, and a write of 6 while the
links are up is a move, which relinks as it should.

The mend
--------

``rtl/cts_lane_link.sv`` (commit 0445cde): the release-phase logic reads
``link_phase``, which is 0 in the cycle in which ``bc_link`` rises and
``multiframe_phase`` in every other cycle, both where the phase is stored
and where it is compared. ``sync_phase`` and the boundary count are as
before, so the due release stays 759 + ``RELEASE_DELAY`` cycles after
``SYNC~`` deasserts for a delay of 0 to 6 and 631 + ``RELEASE_DELAY`` from 7
(interface document, Elastic buffer and release).

The link unit test (``tests/unit/link_tb.sv``) gained a case after its
core-reset case: a core reset released at phase 21 of the bench's
multiframe, eight multiframes of code group synchronization, then
``bc_link`` rising in the cycle of a release (phase 64), so that the
free-running count there is 43. It checks that the release and the rise
fall in one cycle with ``SYNC~`` deasserted after it, that ``SYNC~`` is not
asserted again, that the lane starts from the first data frame at its due
release, and that traffic runs cleanly after it.

.. list-table::
   :header-rows: 1

   * - RTL
     - mission's grade (941 ps)
     - fast grade (800 ps)
   * - cdb0857, before the mend
     - 77 passed, 2 failed: one ``SYNC~`` assertion after the link-up, start
       512 cycles late
     - 77 passed, 2 failed, the same two
   * - 0445cde, the mend
     - 79 passed
     - 79 passed

``tests/compare/run_compare.sh --ref cdb0857 --new 0445cde`` (mission's
grade, three threads) ran the design bench's 12 runs and the lane bench's 7
on both RTLs and found every output port equal at every ``core_clk`` edge
in all 19 runs, since no run of the locked benches releases in the cycle in
which ``bc_link`` rises. The sign-off mutant check on the mended RTL
(``--only lock,design,bench,mutants``) drew the same 30 mutants and left the
same five survivors as before (#0, #2, #15, #23, #29), so the lane's
'tool:' row of ``signoff/pending`` stands with its reason.

Layout
------

The lane was laid out again from the mended RTL with the flow of the fast
grade, at eight threads. The first run stopped at the route stage, whose
own check found one gcell edge overflowing at global route; the router's
tightest area was (11.4, 71.8) to (13.7, 74.1) um at 104% of what detailed
routing can fill (log lines in ``tools/README.rst``, Release 1.5).

The first global route had ended with no overflow. After repair (217 cells
resized, 152 hold buffers) the incremental route left one vertical gcell
edge at (13.1, 73.0) um with 22 nets on 21 tracks. The stage now routes
every net again where the incremental route leaves overflow (commit
eea84f6). A second run showed that the router keeps the markers of the
earlier route in the database and wrote them into the new report although
the new route had none, so the stage removes them before it routes again.
The third run reached 0 overflow and 0 DRC. Layouts whose incremental route
leaves no overflow take the same path as before.

The top was laid out again on the new lane views with no change of its
own.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, flow, SS (ps)
     - Hold, flow (ps)
     - Overflow
     - DRC
     - Cells
   * - lane, first
     - global route
     - 
     - 
     - 1 edge
     - 
     - 
   * - lane, final
     - GDS
     - +43.9 func, +17.7 shift
     - +9.8
     - 0
     - 0
     - 32,351
   * - top
     - GDS
     - +14.5
     - +11.4
     - 0
     - 0
     - 17,971

Sign-off runs
-------------

Each configuration ran whole with ``--record`` on the development build,
one after the other (``-j 8`` for the lanes, ``-j 12`` for the tops), and
wrote its rows of ``runs/signoff.csv``.

.. code-block:: text

   cts_lane_1250    SIGNOFF OPEN (not signed off): 27 passed; open: mutants
   cts_lane         SIGNOFF OPEN (not signed off): 27 passed; open: mutants
   bissau_cts_1250  SIGNOFF OPEN (not signed off): 28 passed; open: levels
   bissau_cts       SIGNOFF OPEN (not signed off): 28 passed; open: levels
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   setup/shift/SS 0.013631 ns (at least 0), scan_lockup_0/Q to u_link.u_elastic_buffer.entry[29][10]$_DFFE_PP_/SI
   setup/func/SS 0.019174 ns (at least 0), s_axi_arvalid to u_axi_slave.rd_address[3]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - before the mend (9854893)
     - after the mend (eea84f6)
   * - lane setup at SS, fast grade / mission's grade
     - +32.6 / +103.2 ps (shift)
     - +13.6 / +84.2 ps (shift; functional +48.5 / +185.7 ps)
   * - lane hold at FF
     - +9.7 ps
     - +9.6 ps
   * - top setup at SS, fast / mission
     - +16.9 / +78.1 ps
     - +19.2 / +83.1 ps
   * - top hold at FF
     - +20.1 ps
     - +10.7 ps (shift mode, ``cd_in_data[121]``; functional +20.4 ps)
   * - flat timing, setup fast / mission, hold
     - +17.0 / +78.2, +9.7 ps
     - +22.2 / +83.4, +9.5 ps
   * - ``core_clk`` and ``axi_clk`` window, worst
     - +30.6 ps
     - +26.9 ps (fast grade, ``core_clk`` to ``axi_clk`` setup at SS)
   * - lane power in the running window, mission / fast
     - 40.576 / 47.594 mW
     - 40.298 / 47.267 mW
   * - block power in the running window, mission / fast
     - 350.502 / 410.988 mW
     - 348.424 / 408.537 mW
   * - top's own cells and SRAMs, mission (share 26.0 mW)
     - 25.893 mW
     - 26.038 mW
   * - static IR drop VDD, lane / top, fast grade
     - 0.69% / 0.99%
     - 0.43% / 0.98%
   * - lane / block ``core_clk`` skew at SS
     - 7.4 / 54.5 ps
     - 12.7 / 86.6 ps
   * - top's ``core_clk`` insertion at SS, to the lanes' flops
     - 408.1 ps
     - 430.1 ps
   * - synthesized cells, lane / top
     - 29,319 / 8,341
     - 29,279 / 8,615
   * - SLVT share, lane / top
     - 11.3% / 17.4%
     - 12.3% / 19.7%

Own steps
---------

The steps of ``make signoff`` ran one by one with ``make signoff-step`` on
the same build. These passed: grade table, early check of the placed top,
lane IR feed points, power window at both grades, tree form of the lane (6
of 6), scan shift of 2 and 16 chains at both grades, unit tests at both
grades (18 benches and 3 of 3 mutants each), timing checks at both grades,
Gray pointers (28 rows), four-state reset at both grades (39 of 39), deskew
on the RTL at both periods (168 of 168) and at 800 ps on the lane netlist
and on both netlists (136 of 136 each, 4 resets), SLVT, utilization
(58.2%) and both spare reports (96 of 96 and 58 of 58 tie nets on M1 to M3).
Three failed:

.. code-block:: text

   FAIL core_clk at slow moved by -19.6 ps, more than 10 ps
   FAIL axi_clk at slow moved by -20.7 ps, more than 10 ps
   FAIL rx_clk4 at slow moved by -10.4 ps, more than 10 ps
   FAIL rx_clk6 at slow moved by -10.0 ps, more than 10 ps
   FAIL axi_clk at fast moved by -11.1 ps, more than 10 ps
   FAIL core_clk u_bc_stage5.spec_out[27] +2: cells to a flop 11-13 against 10-13
   power_breakdown: FAIL own cells and SRAMs 26.038 mW (348.424 mW less 8 hardened blocks of 40.298 mW), at most 26.00 mW

The tree step of the top was run from the placed top of both builds
(``scripts/tree_form.sh``, the flow's estimate at the slow corner). Before
the mend it built 216 tree cells with every top flop 10 cells deep, a flop
mean of 416.8 ps and the lane pins at 244.7 ps, and held that form on all
three moved placements. After it, on the new lane views and placement, it
builds 162 cells with the flops 10 to 13 cells deep and a mean of 391.7 ps,
the lane pins at 241.4 ps; with ``u_bc_stage5.spec_out[27]`` moved two sites
it builds 174 cells, flops 11 to 13 deep, mean 407.6 ps. The tree step's own
report reads the top's ``core_clk`` latency at 386.2 ps against 421.1 ps
before. The shorter form brings the top's port registers about 20 ps
earlier and widens the block skew, since the lanes' pins keep their place
in the tree. The lane's trees changed form as well: ``rx_clk`` from 38
cells six deep under a root of fanout 1 (flop mean 168.0 ps) to 31 cells
five deep under a root of fanout 4 (155.0 ps), and ``core_clk`` from 260 to
130 cells at the same depth (205.7 to 212.9 ps), so ``rx_clkN`` reaches the
lanes' port registers about 16 ps earlier. The arrival and tree-form checks therefore fail, and the
root pad and the tree settings that would move them back were not changed,
as the mend was the one change of this round.

Synthesis of the top on the new lane views gave 8,633 cells against 8,359
for the same RTL, since synthesis reads the lane's pin timing from those
views, and the routed top holds 17,971 cells against 16,667 after its ECO
stage (15,067 against 13,894 before it). The top's buffers and inverters
draw 4.468 mW against 4.310 mW in the running window. The top's own part reaches
26.038 mW; the block, at 348.424 mW, stays within its 354.81 mW.

The three misses stand in ``signoff/pending`` with these figures.
``make handoff`` built and read back both packages on this build (exit 0,
3 min 39 s). CI (``.ci/run`` from a fresh clone with an empty HOME) passed
14 of 14 steps at e06e7bc in 16 min 26 s, beside the sign-off runs, and at
7684d2b in 11 min 26 s.

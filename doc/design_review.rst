Design review
=============

The plan was reviewed against the specification before design work began,
by working concrete cases through it and recomputing its budgets. Findings
R1 to R10 come from that review and are fixed in the plan and the interface
document. Findings C1 to C5 come from a later review of the interface
document and are fixed there. The testbench runs named below are in ``tb/``
and are selected with ``+test=NAME``.

The testbench runs named below pass on the RTL, each under the sign-off
bench check, and the deskew simulation passes 20 of 20 resets on eight
seeds. Where a run does not check the case in full, the row says so. The
skew, Gray-pointer and flat timing scripts have run on the routed layouts of
both levels, flat timing and the block-wide skew with each lane's own
parasitics (``runs/flat_timing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The forward pass needs window position 256+n at cycle 256+n, but
       sample n of the current block leaves the elastic buffer near cycle
       4n, so for n above 84 it has not arrived. Flags and rejoin marking
       based on blocks b-1 and b are then a block off.
     - serious
     - Window b holds the samples of blocks b-2 and b-1. The sequencer
       flags are delayed to match (C4), and powers are marked invalid after
       an event (C1).
     - ``+test=sequencer`` with a phase switch and a blank on a block
       boundary, every power checked against the model for the block that
       holds its samples
   * - R2
     - After a core reset alone the multiframe clock restarts at an
       arbitrary phase. For phase errors of 31 to 103 cycles two lanes
       release on multiframes 32 samples apart, and a later SYSREF shortens
       one block.
     - serious
     - Release, block start and ``SYNC~`` deassertion wait for the first
       SYSREF after a core reset. A later SYSREF at another phase is counted
       and flagged, and followed only while stopped.
     - ``+test=deskew`` with core resets among its 20 resets, and
       ``+test=sysref`` with an off-phase SYSREF while running
   * - R3
     - A lone link reset moves the write pointer from entry 21 to 0, five
       Gray bits at once. A reader gated by the synchronized pointer resumes
       a few cycles behind the writer, and the lane stays about 22 samples
       newer than the others while marked valid.
     - serious
     - Every reader advances on the common slot from the multiframe count.
       The synchronized pointer only starts the lane and flags errors, and a
       link-down clears the core side's pointer copy, so the rejoined lane
       writes entry 0 again.
     - ``+test=deskew`` with lone link resets in mid-traffic, and
       ``+test=rejoin`` checking the rejoined lane against the model
   * - R4
     - SRAM contents survive reset. From an all-ones start every integrator
       word is saturated, a core reset in mid-drain leaves old sums, and
       after a start stale buffer contents are integrated as valid.
     - serious
     - After a core reset all integrators are cleared in parallel (256
       cycles) and a start is refused until then. Powers are invalid until
       the first window that follows a core reset, start or rejoin (C1).
     - ``+test=resets`` with a core reset in mid-drain, the gate-level runs
       of sign-off from all ones, and the four-state reset simulation
   * - R5
     - With the FFT's 23 extra cycles and the boundary registers, the
       read-modify-writes run to cycle 538 (547 at the full allowance), so a
       drain starting at cycle 512 collides with the last 11 to 17 of them.
     - moderate
     - The power window is cycles L + 2 to L + 513, with L the lane's fixed power
       latency. The drain uses the other 512 cycles and starts after the
       period's last write.
     - ``+test=readout`` with periods of one and two frames and
       ``ro_ready`` stalls, every channel of every lane checked
   * - R6
     - The table SRAM has no write mask. Writing coefficient 7 after
       coefficient 6 erases coefficient 6, and a partial strobe loses the
       other bytes.
     - moderate
     - A table write is a read, a merge under the strobes and a write, only
       while stopped. A read and a write on one word are served read first.
     - ``+test=axi`` writing both coefficients of a word in both orders and
       with partial strobes, and a read and a write to one word together
   * - R7
     - An inverse frame that conjugates only the multiplier twiddles keeps
       the -j rotation. With bins 1 and 128 set, output 1 is 1.000 - j0.988
       instead of 1.000 + j1.012.
     - moderate
     - An inverse frame swaps real and imaginary parts at the FFT input and
       output, so every stage is the same in both directions.
     - tests/unit FFT test against the vectors in ``tests/cases/``,
       including ``inv_bins1_128``
   * - R8
     - The SRAM Liberty charges 1.345 pJ on each clock edge (about 2.9 mW a
       pin), and sign-off adds the specification's figure. A two-port with
       free-running clocks counts about 7.2 mW against 1.5 mW planned.
     - moderate
     - The grids are sized for the Liberty power plus the specification's
       figure, and SRAM clocks are gated by their port enables.
     - sign-off power and IR drop at each level, with the SRAM share stated
       in the run record
   * - R9
     - A register in a 10 um channel gets no tap and possibly no supply, and
       the direct link connections lack the port buffers that sign-off
       requires.
     - moderate
     - Channels hold no cells. A south strip holds the link port buffers and
       the SYSREF capture register, which is registered north through the
       centre channel.
     - sign-off early tap and placement checks on the top, the electrical
       port-buffer check, and the CI floorplan check
   * - R10
     - The lanes are copies, so block skew is a lane's skew plus the lane pin
       spread. A lane at 78 ps with pins 25 ps apart gives 103 ps, over the
       block's 100 ps.
     - moderate
     - The lane tree is built to 60 ps, leaving 40 ps for pin spread and the
       top's registers at both corners.
     - the project's skew script on the lane and the flat block at the slow
       and fast corners
   * - C1
     - Marking a fixed three blocks invalid after a start or rejoin is too
       few when the event falls inside a block, and a partly filled window
       is integrated.
     - serious
     - A valid flag travels with each window. The first valid powers leave
       in block 4 after an aligned start and in block 5 after a rejoin within
       block 0.
     - the lane unit test (tests/unit) checks the first valid powers in
       block 4 after a start and block 5 after a rejoin; ``+test=rejoin``
       checks a rejoined lane's powers against the model. The top-level
       bench does not yet check the first valid block
   * - C2
     - Following a SYSREF at a new phase after a stop moves the multiframe
       clock under running links, and lanes end up 32 samples apart.
     - serious
     - Adopting a new phase holds ``bc_link`` low for 1,024 cycles, so every
       lane relinks and rejoins with its first data multiframe in entry 0.
     - ``+test=sysref`` moving SYSREF while stopped and checking every lane
       against the model after the next start
   * - C3
     - A stop in mid-period leaves partial sums and the period count, which
       the next start adds to.
     - moderate
     - Every start clears the integrators and the period count, after any
       drain in progress has finished.
     - ``+test=clear`` with a stop in mid-period then a start, checking
       sums from zero, and ``+test=readout`` with a stop during a drain
   * - C4
     - ``seq_phase`` and ``seq_blank`` are used without the delay of the
       samples, so windows are classified by the wrong blocks.
     - serious
     - ``SEQ_DELAY`` delays both flags, and a window whose delayed phase
       changed or whose delayed blank was set is discarded.
     - ``+test=sequencer`` with several ``SEQ_DELAY`` values and phase
       changes inside a window
   * - C5
     - A core reset alone can leave an AXI access that was already accepted
       without a response.
     - moderate
     - A core reset completes accepted accesses with SLVERR. An AXI reset
       discards the old request and its acknowledge before the slave
       accepts a new access.
     - ``+test=resets`` with each reset alone during an access, and
       ``+test=axi`` with an access in the first cycle after each reset
   * - C6
     - Found by the deskew simulation. After a lone link reset a lane
       deasserted ``SYNC~`` at any multiframe phase, and after a core reset
       a lane could finish code group synchronization after ``bc_link``
       rose. Its transmitter then started ILAS a multiframe later, and the
       lane started reading a release after the others (1 to 5 of 20 resets
       on most seeds).
     - serious
     - ``bc_link`` rises 1,024 cycles after every alignment, and a lane
       deasserts ``SYNC~`` only at the multiframe phase at which ``bc_link``
       rose.
     - deskew simulation (scripts/run_deskew.sh), 20 of 20 resets on seeds 1,
       2, 3, 5, 6, 7, 8 and 11

After the first full pass
-------------------------

Four parts of the plan were changed from the first full pass's figures: the
pass-through stage positions, the static drop split (1.0% in the lane, 2.0%
at the top), the ``axi_clk`` delay stage at its root, and the outline as
goals of both levels. A second reading of those changes against the
specification found F1 to F3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The lane's drop run fed its M5 pins along their whole length, and the
       top's run charged the lane's current at those pins, so the lane's M5
       straps and V5 vias were measured at neither level. The six SRAMs draw
       27.1 of the lane's 43.5 mW on 14% of its area, so the current per
       crossing over an SRAM column is about four times the average.
     - moderate
     - The lane's run is fed at the points where the top's M6 straps cross
       its M5 straps (546 on each net), written from the top's grid by
       ``scripts/lane_ir_sources.py``. The top's M6 straps and full V5
       arrays cross both SRAM columns of every lane.
     - the lane's whole sign-off run with those sources, 0.60% / 0.61%
       against 1.0%, with the worst node at the supply pins of the 64-sample
       delay line's SRAM (plan, power grid)
   * - F2
     - The top's drop is local to each lane. M7 is fed along its whole
       length, so lane 3's drop came from its own current through V6, M6,
       V5 and M5, and a fourfold wider M7 moved the figure by 0.15 point.
     - moderate
     - The current map put the drop in the lane's 0.12 um M5 between the
       middle of each pin and the nearest M6 strap. M6 now lies on the rows
       where the lanes' current enters (5.151 um pitch, 0.416 um wide),
       every crossing has 18 V5 cuts on 0.216 um lane straps, and M7 covers
       the lanes and channels alike.
     - the top's whole sign-off run, 0.90% / 0.67% against 2.0% (plan,
       power grid)
   * - F3
     - The lane's area goal did not bound its width, which the top
       multiplies by eight. A 59.70 x 195.97 um lane is within the area but
       makes the top 166,221 um² at a ratio of 2.01.
     - moderate
     - The lane's goals bound its width (59.30 um) and height (196.40 um) as
       well as its area (11,650 um²), and the floorplan rounds the core down
       to whole sites and rows. The top's goals follow from them.
     - sign-off ``goals`` at both levels: lane 59.292 x 196.29 um, top
       574.668 x 287.28 um (plan, floorplan)

Late-lane ECO (release 1.1)
---------------------------

Release 1.0 started a lane at the first release at which its first entry was
written and synchronized, so a lane that missed the common release started
one multiframe later with no error. A first form of the fix bounded the
buffer's synchronized fill at the release. A reading of that form against
the specification, the interface document and the deskew record found V1 to
V5, worked from the record at a converter lead of 63 and a release delay of
64. The rule was then restated by its outcomes and built as a link-up count
(interface, Elastic buffer and release).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The fill at the release also holds the margin that the release delay
       leaves, not only skew: a lane with no skew holds about 22 entries, so
       a bound of 16 plus the synchronizer stops every on-time lane.
     - serious
     - The release a lane starts at is counted from its link-up, the first
       release after the fifth multiframe boundary after ``SYNC~``
       deasserts, whatever its fill.
     - deskew trials ``lead 41, ...``, ``lead 85, ...`` and the 1.0
       trials at lead 63 (``runs/deskew_eco.rst``)
   * - V2
     - At the top of the window a lane with no skew holds about 28 entries,
       and a lane 28 ``rx_clk`` cycles late holds about 26 at the release it
       then uses. A lane a whole multiframe late holds as much as one with no
       skew. No fill bound separates them.
     - serious
     - As V1. A lane whose entry 0 is not ready at its due release is missed
       and never starts at a later one.
     - deskew trials ``late, 17, lane 7`` to ``late, 32, link reset of
       lane 6`` and ``beyond, ...``
   * - V3
     - With every lane outside the window, each is stopped at one release,
       but the 6-bit pointer copy wraps and all start at a release 128 cycles
       later, one of them reading entry 0 as it is overwritten.
     - serious
     - The verdict is taken once per link-up and held until ``SYNC~`` is
       asserted again. A lane whose buffer holds 32 entries at its due
       release is missed as well.
     - deskew trials ``lead 100, full buffers`` and ``lead 120, late
       lanes``, each twice and over 16 releases
   * - V4
     - A lane that starts correctly and later underflows is judged again on
       the wrapped count at the next release, and is flagged late or not by
       the parity of the multiframe count.
     - serious
     - The first-start rule applies only after a link-up. A restart after an
       underflow or overflow keeps the rule of 1.0.
     - deskew trials ``underflow 1 release after`` to ``overflow 4
       releases after``
   * - V5
     - A ``RELEASE_DELAY`` write while links are up leaves the running lanes
       at the old latency, and a lane that rejoins alone starts at the new
       one (also in 1.0).
     - serious
     - A release at a new phase relinks every lane (interface, Elastic buffer
       and release).
     - deskew trials ``delay 80 written`` to ``delay 72, lane 4 still
       late``

The restated rule was read again against the specification by a reader with
no part in it, working only from the specification and the changed sections.
It found L1 to L6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Converters pick their first boundary after they see ``SYNC~``. At a
       lead near 106, one converter sees the deassertion just before its
       boundary and another just after, so two lanes start 128 cycles of
       samples apart with no flag, which a lane cannot tell from skew.
     - serious
     - No lane-level fix exists. The interface document now states when
       ``SYNC~`` deasserts and the converter leads that must be avoided
       (about 106 to 120 with the bench's transmitter). A programmable
       ``SYNC~`` phase would let the chip move it, and is left open.
     - interface document; open item in the README
   * - L2
     - After a ``RELEASE_DELAY`` write each lane deasserted ``SYNC~`` at the
       first boundary after its own resynchronization, so lanes with more
       skew could start a multiframe after the others (write of 64 to 37).
     - serious
     - Every lane holds ``SYNC~`` until the third boundary after the moved
       release, so all deassert together.
     - deskew trials ``delay 40 written`` and ``delay 56 written``, which
       failed on the first form (delay 40 on all 16 seeds run)
   * - L3
     - The due release moves by a multiframe for a release delay of 0 to 6,
       and the latency formula holds only from 7 up.
     - moderate
     - The interface document gives the due release for both ranges and the
       formula's range.
     - interface document
   * - L4
     - The window's test leads of 41 and 85 lie within a few cycles of its
       edges at 16 cycles of skew, and the bound "has not wrapped" should be
       "holds at most 28 entries".
     - moderate
     - The bound is restated. The deskew trials at 41 and 85 measure the
       edges (runs/deskew_eco.rst).
     - deskew trials at leads 41 and 85 on seeds 1 to 16
   * - L5
     - A running lane that loses entries underflows, restarts with the fill
       the link left and may then read a multiframe away from the others
       after one error.
     - moderate
     - Kept in 1.1 and 1.2, because a restart after an ordinary error kept
       the rule of 1.0. Release 1.3 relinks the lane by itself (E1 to E5
       below).
     - deskew trials ``underflow ...`` and ``overflow ...``; the slip trials
       of release 1.3
   * - L6
     - "Every lane is missed alike" outside the window is not true per lane;
       repeated overflows come a few cycles after each release; the SYSREF
       section said a rejoined lane starts before the next release.
     - minor
     - Restated per lane in the interface document.
     - interface document

Tape-out base (release 1.2)
---------------------------

Release 1.2 folds the late-lane change into the RTL, adds a spare pool to
both levels and lays both out again. Its plan was read against the
specification, the rest of the plan, the landed flow and checks, the record
of the late-lane ECO and the sign-off command's notes on frozen checks and
spares, by a reader with no part in it. S1 to S5 were found and fixed in
the plan (Tape-out base).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the patches folded into ``rtl/`` and ``tb/``, the ECO's copy step
       would still apply them in CI and in ``make signoff``. ``patch`` then
       fails on changes that are already there, so CI fails on the freeze
       commit and ``make signoff`` stops before any layout.
     - serious
     - The fold takes the build of 1.1 out of the tree in the same commit:
       patches, make include, stage and helper scripts, configurations,
       designs, and the steps in CI and ``make signoff``. 1.0 and 1.1 are
       built from their own commits.
     - CI and ``make signoff`` from a clean checkout
       (``runs/release_1_2.rst``)
   * - S2
     - The floorplan check counts every scan flop, so tied spare flops show
       as flops on no chain and their tied scan enable fails. Their D, SI
       and SE pins would read as unconstrained endpoints. Spares that exist
       before stitching would be chained with a tied clock, and the
       stitch's sweep deletes every buffer without a load.
     - serious
     - Spares are created after stitching and global placement. The stitch,
       its sweep and the own chain, enable and endpoint checks pass over
       ``spare_*``, and the floorplan check confirms instead that every
       spare input is tied. Every back-end stage compares the spares before
       and after it.
     - spare report and floorplan check, each seen to fail on a planted
       fault (``tests/cases/spare_faults.tcl``); scan shift of every chain
   * - S3
     - The lane's core is derived from the synthesized cell area at 53%.
       The cells of 1.1 add about 24 um² of core, so the derived die gains a
       row and a site (about 59.35 x 196.56 um) and breaks the locked outline
       goals.
     - serious
     - Both levels keep the dies of 1.0 as fixed figures in their settings
       (lane 59.292 x 196.29 um, top 574.668 x 287.28 um).
     - sign-off goals on both dies
   * - S4
     - Four clusters (40 gates and 8 flops) in the link region are a
       fraction of the late-lane ECO, which added 228 cells there and changed
       37 more registers.
     - serious
     - A 6 x 4 grid over the link and elastic-buffer band: at least 16 flops
       and about 250 gates (built: 48 flops, 264 gates).
     - spare report, link region item
   * - S5
     - The patches also changed the link unit bench and its transmitter
       model, and only the ECO's lane configuration ran
       ``+test=late_start``, so the base's sign-off would not run the
       missed-start test.
     - serious
     - The fold takes in ``tests/unit``; the lane's configuration runs
       ``+test=late_start``; CI runs the unit benches.
     - sign-off bench check of both levels; CI's unit step

Self-relink, a metal-only change (release 1.3)
----------------------------------------------

Release 1.3 fixes L5: a running lane that slips on its line relinks by
itself, and the change is made on the spare pool of the 1.2 lane in the
metal layers alone. The first form of its plan (a lane that stops on an
underflow or overflow relinks, the change made with M4 and M5 held) was read
by a reader with no part in it, against the specification, the plan, the
interface document, the link and elastic-buffer RTL, the deskew bench and
record, the spare pool's documents and the sign-off command's notes on
frozen checks and spares. Its numbers are worked from the deskew record at a
converter lead of 63 and the reset value of ``RELEASE_DELAY``. E1 to E4 were
found and fixed in the plan and the interface document; E5 was found by the
first run of the new trials.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A lane at zero skew holds about 22 entries at its release. Two lost
       samples leave 20, so no read finds the buffer empty and no write finds
       30 unread; the lane reads 8 core cycles away from the others for
       good. One repeated sample gives 23 and no overflow either. A rule on
       buffer errors alone never fires for small slips.
     - serious
     - A misplaced K28.3 or K28.7 in the data phase also relinks a watched
       lane. It is passed as an overflow through the existing pulse
       synchronizer, so the monitor acts in the ``rx_clk`` domain. The
       interface document states which slips are caught at which fill and
       how soon.
     - deskew trials ``1 lost``, ``2 lost``, ``1 gained``, ``2 gained`` and
       ``16 lost`` at skews 0, 8 and 16 (caught by the monitor in 25 to 153
       cycles with a steady quadrature octet)
   * - E2
     - The deskew bench's slip trials paused or sped the transmitter's own
       clock, which moves its multiframe clock with it. A 32-sample slip then
       lands at the common latency under 1.2's restart and the new rule
       alike, so the trial cannot fail on 1.2, and a slip that is not a
       multiple of 32 moves the converter's epoch, so it fails on any design.
     - serious
     - Slips are modelled on the line: the lane's ``rx_clk`` is gated or
       given extra edges while the transmitter's clock runs on, and latency
       is judged against the transmitter's unmoved epoch. The old slip
       trials stay, with the new rule's results.
     - the new trials, every one of which fails on the 1.2 RTL (74 failures
       in 168 trials, all 69 new and the 6 old slip trials less the set-up
       trial) and passes on the patched RTL
   * - E3
     - With a restart kept, an overflow taken two cycles before a release
       leaves ``decided`` set and ``missed`` clear in the release cycle, so
       the lane starts with the fill its link left, drops when its link
       goes down and starts again at its due release. Two phases in 128 hit
       it.
     - serious
     - A start needs ``decided`` clear, so a lane starts only at its due
       release, once for each link-up.
     - deskew trials ``overflow, phase P, offset O`` (16 overflows placed
       from 7 cycles before to 10 after a release, each start counted)
   * - E4
     - The lane's ``eb_error`` net also runs to the ``st_eb_error`` register
       far to the north on M4 and M5. Routing every touched net again would
       change those layers and fail the held layers.
     - serious
     - A net that only gains a spare input keeps its wires and gains a
       branch on M2 or M3 from its own nearest wire. A net that loses a pin
       must be wired on M1 to M3 alone. The spare map's script checks both
       from the 1.2 layout, and the frozen check holds M4, M5, V3 and V4.
     - frozen check of ``cts_lane_eco`` and the change's list of nets, at
       commit 33edcf1
   * - E5
     - A slip of more than 16 lost words stops ``rx_clk`` for longer than
       the 64-cycle hold of ``SYNC~``, so ``cgs_done`` and ``link_up`` keep
       their old values. The first form of the change released ``SYNC~`` at
       the next link-up phase, asserted it again when the link dropped, and
       the lane relinked twice with two errors and two starts.
     - serious
     - ``SYNC~`` is released only once ``link_up`` has fallen (two spare
       NAND2 on the release term).
     - deskew trials ``33 lost, every lane`` and ``random slip 4``, which
       failed on the first form

The rule as the interface document states it (Self-relink, and the
paragraphs on ``SYNC~`` and the elastic buffer) was then read once more by
one reader who had only the specification and those sections. H1 to H4 are
its serious findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A slip that keeps the fill in range is caught only by a misplaced
       alignment character, which random or scrambled data give in about
       one multiframe in 128 (16,400 cycles on average, 1% still unseen
       after 75,000). Data that never repeat the quadrature octet give none,
       and the lane runs one sample off with no flag.
     - serious
     - Not fixed. A fill check at each release against the fill at the start
       would catch slips of two or more samples but needs about six flops,
       against a change that the plan keeps without flops. The interface
       document states the limit and the rates.
     - open (README)
   * - H2
     - One bit error turns D28.3 sent with positive disparity into K28.3
       (with a disparity error), and at a misplaced position the lane now
       relinks for about 800 cycles, where 1.2 gave a code error alone.
       JESD204B realigns only on two successive characters at one new
       position.
     - serious
     - Not fixed; the two-character rule needs a flop. The interface
       document states it.
     - open (README)
   * - H3
     - The ``SYNC~`` paragraph and the plan said any misplaced K28.3 or
       K28.7 relinks, the Self-relink list only those at the end of a frame.
       After a slip of one octet the characters land in the first octet of
       frames, which gives code errors alone.
     - serious
     - One statement: only the last octet of a frame relinks; the first
       octet gives the code error of 1.2, and a one-octet slip is stated as
       not caught.
     - interface document
   * - H4
     - The overflow of a lane that fills before its due release was not
       stated, and a lane that holds 30 or 31 entries at its release was
       said to flag an error in every multiframe.
     - serious
     - Underflow and overflow are judged only while the lane runs, so a lane
       that fills first is missed; a lane at 30 or 31 starts, overflows and
       relinks after every link-up.
     - interface document; deskew trials ``overflow, phase P, offset O``

Lesser points, taken into the interface document: the drifting writer is
stated for a rate drift and for a line delay that grows or shrinks; the
K28.7 case relinks only where it lands at the end of a multiframe; the
scrambled mapping (0x7C to K28.3, 0xFC to K28.7); a slip before the lane is
watched; F is defined with its one-entry tolerance; the code error follows
the ``st_eb_error`` pulse within 8 cycles. Points left as they stand:
whether a ``RELEASE_DELAY`` write while links are up is accepted (it is,
and relinks every lane, as since 1.1), what the integrators see during a
relink (the lane's powers are marked invalid as after any link event),
that ``ERROR`` now also reports alignment faults through the buffer bit, and
the width of the pointers.

Power recovery (release 1.4)
----------------------------

Release 1.4 lowers the running power of both levels by at least 10% at the
same clock, with the function of 1.3 and a drop-in outline. Before the work
started, the plan's first form was read against the specification, the
landed 1.3 project and the sign-off command's notes on the lock and on
power. P1 to P5 were its serious findings; each was answered in the plan
before the first script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The netlist deskew bind reaches the elastic buffer's sample registers
       by their mapped names (``sample_valid$_SDFF_PP0_``,
       ``sample_re[k]$_DFFE_PP_``). Gating those registers, which load one
       cycle in four, would map them to another flop type, and the netlist
       deskew would no longer elaborate with the bind locked.
     - serious
     - The two bind files stay outside the lock and change only to follow
       a register's name, with the same probe points. 1.4 leaves the
       elastic buffer as it is (its whole power is 0.33 mW), so the binds
       did not change.
     - deskew on the lane netlist and both netlists in ``make signoff``
   * - P2
     - About a quarter of the workload comes before the lanes start. Idle
       gating there could meet a whole-run goal with the running power
       unchanged.
     - serious
     - Power and IR are judged from the first block start of every lane to
       the end of the run (``power.from_ns``, 8,624.937 ns), and the
       baseline is 1.3 in the same window.
     - ``scripts/power_window.sh --check`` in ``make signoff`` (seen to fail
       on a window one cycle late); baseline record
   * - P3
     - The chip clocks its facing registers late by the block's mean clock
       arrival. A new tree that arrives D later fails the chip's hold by D
       on every input with a zero minimum budget.
     - serious
     - Each clock's mean arrival at the block's port registers stays
       within 10 ps of 1.3's at SS and FF, padded at the root where the
       tree is shorter.
     - ``scripts/clock_arrival.py --check`` in ``make signoff`` (seen to
       fail on a reference moved by 20 ps and on missing rows)
   * - P4
     - Locking every file of ``tests/cases`` would lock the spare report's
       hand-written fault cases, which the new tie-net rule needs to extend.
     - serious
     - Only the generated vectors and ``fft_manifest.txt`` are locked.
     - ``tie_m4`` case of ``make spare_faults``
   * - P5
     - A goal set to the plan's estimate fails a good result that lands
       slightly above it.
     - serious
     - The goals are 10% below the baseline; estimates stand beside the
       measured figures in the record.
     - ``power_mw`` goals of both configurations

The recovery plan (``doc/plan.rst``, Power recovery) was then read by one
reader with no part in it, given the specification, the plan's power and
clocking sections, the breakdown of 1.3 in the window and the RTL and flow
changes. Its figures were worked by hand. It found Q1 to Q3 serious and Q4
to Q9 lesser; it found the items' causes, the savings (2.858 mW for a port
clocked every cycle), the delay lines' and the bit-reversal buffer's
function and the tree-form cause sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The root pad was sized on the tree step's latest-sink estimate
       (28 ps short at SS), not on the mean arrival at the port registers
       on the extracted layout. One BUFx4f gives about 18 ps at SS and
       11 ps at FF, which can leave SS 10 to 13 ps short, and the estimate
       of 1.2 read 40 ps above the routed value.
     - serious
     - The pad's cell and count are set from a routed trial of the 1.4 top,
       measured by the arrival check against 1.3 at both corners.
     - ``scripts/clock_arrival.py --check``; the tree-form record, section
       Root pad on the routed 1.4 top
   * - Q2
     - ``axi_clk`` is balanced to within half a stage (10 ps) of the
       ``core_clk`` mean, not to its own arrival in 1.3, so it can land
       -2.6 to +17.4 ps from 1.3's 347.6 ps even with ``core_clk`` exact.
     - serious
     - The routed trial is judged by the arrival check for ``axi_clk`` too,
       and the balance is set from it.
     - ``scripts/clock_arrival.py --check``
   * - Q3
     - The new enables (delay-line write enable and held sample, the
       bit-reversal buffer's paired enables) change power and no output, so
       their mutants survive the locked bench, and the lane's mutant check
       had one survivor to spare.
     - serious
     - Each such survivor has a unit test that observes it, outside the
       locked files: the delay-line and bit-reversal tests count every
       port's clock edges and check that each enable pin is high exactly
       when its clock pulses, and ``tests/unit/run_mutants.sh`` requires
       #2, #23 and #29 of the lane's draw to fail them. The draw and the
       design were left as they are, so the lane's check stays at 25 of 30
       on the design's bench (pending, see Surviving mutants).
     - ``tests/unit/run_mutants.sh`` in CI; ``signoff/pending``
   * - Q4
     - The block's baseline was composed from the top's own cells and the
       lanes' figure rather than measured, and its goal rounded up.
     - minor
     - The top's window run is measured with each lane counted at its
       window figure, and the goal is rounded down.
     - ``runs/power_baseline_1_3.rst``
   * - Q5
     - Figures: the delay-line SRAMs draw 14.72 mW with leakage, "the top's
       own part" named two figures, and the items' own cost is about
       0.16 mW; the bit-reversal buffer's held sample loaded between frames.
     - minor
     - Figures corrected in the plan; the held sample loads only while a
       frame is written.
     - ``doc/plan.rst``
   * - Q6
     - New paths: clock gates whose enable was constant now toggle, and new
       register-to-SRAM data bits can miss hold at FF. Repair margins equal
       to the floors leave nothing for the difference between the flow's
       timing and sign-off's.
     - minor
     - Setup is repaired 5 ps above the floor at every stage; hold margins
       stay 10 ps (lane) and 20 ps (top's ECO stage).
     - sign-off ``slack`` and ``gating`` items; flat timing floors
   * - Q7
     - The sysref buffer's slew and the fast corner's skew after routing
       were not checked, and the plan's clock distribution did not describe
       the buffer or the pad.
     - minor
     - The plan describes both; the routed tree is judged by the sign-off
       clock checks and the project's skew check.
     - sign-off ``clocks`` and ``electrical``; ``scripts/timing_checks.sh``
   * - Q8
     - The tie-net pass was judged on the lane only.
     - minor
     - It was also run through route, finish and the ECO stage of the 1.2
       top (0 of 58 tie nets above M3, 0 violations).
     - spare report of both levels
   * - Q9
     - No test compares 1.3 and 1.4 beyond the locked bench, and both new
       unit tests run a regular schedule only.
     - minor
     - Both RTL versions were run through the design bench's 12 runs and
       the lane bench's 7 with every output port traced at each
       ``core_clk`` edge. The top's outputs agree on every edge. A lane's
       ``pw_data`` differs in the 5 runs that reset or stop running lanes,
       only while ``pw_valid`` is 0: a frame cut off in the bit-reversal
       buffer leaves other stale words there (R3). The bit-reversal unit
       test gained a run with irregular read delays. The delay line takes a
       sample every cycle, so it has no other schedule.
     - ``tests/compare/run_compare.sh`` (``runs/compare_1_3_1_4.rst``),
       ``tests/unit/run_bitrev.sh``

Faster speed grade (release 1.5)
--------------------------------

Release 1.5 adds a second speed grade, ``core_clk`` at 1.25 GHz, on the same
layout as the mission's grade. The first form of the grade's plan was read
against the specification, the landed 1.4 project and the sign-off command's
notes on timing, levels and the bench. G1 to G5 were its serious findings;
each was answered in the plan before the first script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Paths between ``core_clk`` and ``axi_clk`` are timed on the nearest
       edges, one core period apart. At 800 ps the 1.4 hand-off's axi to
       core setup (+87.6 ps) becomes about -50 ps, and repaired only to the
       +10 ps floor the chip could offset the two clock ports by no more
       than a few picoseconds in the fast bin.
     - serious
     - The paths between the two clocks are a class of the speed plan and
       keep at least 20 ps of setup and hold slack at both grades and
       corners. The integration notes give each grade's tolerated offset.
     - ``scripts/timing_checks.sh window`` at both grades in ``make
       signoff`` (seen to fail with a test offset); sign-off slack of both
       top runs
   * - G2
     - Eight lanes at the lane's 1.4 goal (41.49 mW) and the top's own
       25.415 mW make 357.3 mW, over the block's 354.81 mW, so a lane that
       meets its own goal can break the block's.
     - serious
     - At the mission's grade each lane has at most 41.10 mW and the top's
       own cells and SRAMs at most 26.0 mW.
     - power goals of the mission-grade configurations;
       ``scripts/power_breakdown.py --own-max 26.0`` in ``make signoff``
   * - G3
     - A fast configuration that pointed at the mission's design file
       would run the bench and the power workload at 941 ps and pass.
     - serious
     - Design files ``designs/cts_lane_1250.json`` and
       ``designs/bissau_cts_1250.json`` at 0.8, 1.6 and 3.2 ns, written
       from the same table as the SDCs; the bench log shows the period.
     - ``scripts/grade_files.py --check`` in CI and ``make signoff``; bench
       and power checks of the fast configurations
   * - G4
     - With the release bars the lane's 'tool:' mutant row is not
       accepted at either grade, and both tops then fail their levels
       check, so the release run can sign off neither grade.
     - serious
     - The plan and the README say so: while the row stands every run
       ends SIGNOFF FAIL on it (and on levels at the top), and the release
       is judged by every other check. A change of the draw renews the row.
     - release record and README
   * - G5
     - With ``scan_clk`` at 10 ns against an 800 ps ``core_clk`` in the
       lane's shift constraints, the timer pairs edges 200 ps apart and a
       lockup latch loses most of its half cycle.
     - serious
     - The lane's shift constraints take ``scan_clk`` as ten core periods
       at each grade (8.0 ns at the fast one), checked inside the SDC.
     - shift-mode slack of both lane runs; scan shift simulation

The speed plan (``doc/plan.rst``, Faster speed grade) was then read by one
reader with no part in it, given the specification, the plan's timing and
clocking sections and the baseline of the 1.4 layouts at the fast grade. Its
figures were worked by hand. It found T1 to T7 serious and T8 to T14 lesser,
and found sound the periods, uncertainties and port budgets, the lane's
share of 357 ps, the power window starts, the power split, the window
figures of the baseline, the baseline's counts and the lane closing without
an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan did not say that the fast grade moves the links to
       6.25 Gb/s. With links left at 5.3125 Gb/s and ``core_clk`` at
       1.25 GHz an elastic buffer drains in about 680 ns, inside the first
       block.
     - serious
     - The plan states the grade's lane and sample rates and the deskew
       range in time (51.2 ns); the integration notes make the lane rate a
       requirement of the fast grade on the ADCs and PHYs.
     - deskew trials and benches at 800 ps with ``rx_clk`` at 3.2 ns;
       integration notes
   * - T2
     - The fast grade's budgets, uncertainties, floor and SRAM charges
       appeared to be the plan's own, with no source.
     - serious
     - They are the architecture's (section Faster speed grade) and the
       fast grade's locked limits; the plan cites them and derives only the
       lane's own budgets.
     - ``signoff lock``; ``scripts/grade_files.py --check``
   * - T3
     - S1 rebuilt the top without naming what happens to the causes read
       from the top's paths (hold buffers on zero-minimum paths, weak gates
       into SRAM pins, the readout OR chain).
     - serious
     - The plan says that hold buffers return, since hold does not move
       with the period, and that the gates into SRAM pins are sized at
       800 ps. The trial top's worst path is the readout input with three
       such buffers (+12.9 ps in the flow's timing). The speed record gives
       every top class after S1.
     - sign-off slack of both top runs; ``runs/speed_record_1_5.rst``
   * - T4
     - The top's SRAM paths rest on typical views with a 10% derate; a
       slow-corner SRAM 10% slower would take about 29 ps.
     - serious
     - The plan, the records and the README state the SRAM classes as
       estimates, and the plan names the RTL change held in reserve (a
       register on the integrators' read data with forwarding). No measured
       figure called for it.
     - ``runs/speed_record_1_5.rst``; README
   * - T5
     - Nothing aimed the paths between ``core_clk`` and ``axi_clk`` above
       20 ps, so a path repaired to +20 ps could read under 20 ps in
       sign-off.
     - serious
     - The window is measured on the trial before the release build (+34.7
       to +40.3 ps at the fast grade in the flow's extraction) and judged in
       sign-off's extraction by the window check at both grades.
     - ``scripts/timing_checks.sh window`` in ``make signoff``
   * - T6
     - S4 moved only ``core_clk``'s pad, which would shift it by a whole
       stage against ``axi_clk``, had no item for ``axi_clk`` and
       ``rx_clkN``, and compared the trial's flow latency with 1.4's mean.
     - serious
     - Every clock's arrival at the port registers is measured against
       1.3; ``core_clk`` and ``axi_clk`` are padded together if either
       moves. The trial needed no change (all within 10 ps).
     - ``scripts/clock_arrival.py --check`` and the window check
   * - T7
     - S5's fallback took back SLVT, which saves only leakage, which the
       typical-corner power check barely sees.
     - serious
     - The fallback lowers switching power instead: upsized gates on paths
       with more than 40 ps of slack go back to their synthesized size.
     - power goals of the mission-grade runs
   * - T8
     - S3 read the lockup latch paths as a matter of the clock trees, but
       their slack moves with the period.
     - lesser
     - The cause is the constraint: half a core period less the 300 ps
       ``scan_clk`` uncertainty, 100 ps at the fast grade. The constraint is
       the architecture's (G5) and is kept; the lane's latches take the
       SLVT form.
     - shift-mode slack of both lane runs
   * - T9
     - The fast floor of +10 ps had no stated source and sat beside the
       plan's +15 ps rule of release 1.4.
     - lesser
     - The plan states both grades' floors, their source and the repair
       margins (20 ps setup, 10 ps above the fast floor).
     - configurations' goals; flat timing floors
   * - T10
     - The plan did not say what the zero minimum budgets count from.
     - lesser
     - Both budgets count from the block's mean clock arrival at its port
       registers, as in 1.4, as the plan now says.
     - sign-off slack
   * - T11
     - The expected mission-grade slack took the full 137 ps gain on port
       paths, whose budgets shrink with the period.
     - lesser
     - The plan gives the gain by path kind (74 ps on lane ports, 61 to
       74 ps on top ``core_clk`` ports, 120 ps on AXI).
     - ``runs/compare_1_4_1_5.rst``
   * - T12
     - Costs were given for the lane's S1 only, and the block's fast power
       estimate was low (about 414 mW, not 410 mW).
     - lesser
     - The estimate is corrected; the speed record gives every item's
       measured cost in power at both grades, cells, area and hold.
     - ``runs/speed_record_1_5.rst``
   * - T13
     - The baseline's own timing read the lane 3.1 ps below its sign-off
       run, with the cause not found, and the plan dropped that caveat.
     - lesser
     - The plan carries it, and the records compare like with like.
     - ``runs/flow_correlation.rst``
   * - T14
     - No hand-off constraints were defined per grade; an SDC that needs
       ``GRADE`` cannot be handed over as it is.
     - lesser
     - ``make handoff`` writes a self-contained SDC for each grade and mode
       beside the one set of views, and reads each back.
     - ``make handoff`` read-back

Surviving mutants
-----------------

The sign-off command's mutant check draws 30 mutants at each level (and 20
in control logic). The survivors of the default draw were each given a
better test, and those that still survive are listed here with the reason.
"Compared" means that the mutated netlist was simulated beside the unmutated
design over the named runs and no output differed on any core cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Why it survives
   * - lane #0
     - ``!resync`` stuck at 1 in the framer's start of ILAS
     - It only restarts a write pointer that the read side ignores while the
       link is down, and the next ILAS restarts it anyway. Compared over the
       five lane runs.
   * - lane #15
     - the premultiplier's negative limit inverted
     - The most negative sum shifts to exactly -8192, so the limit is never
       crossed. Compared over the five lane runs.
   * - lane #23
     - test enable stuck at 1 on the write clock gate of the 256-sample
       delay line
     - Up to release 1.3 that delay line wrote every cycle (its write enable
       was tied high), so its write clock never stopped, and the SRAM models
       check their own port enables. From 1.4 the port is clocked every
       other cycle and the mutant only adds clock edges; a unit test catches
       it (see Release 1.4 below). Compared over the five lane runs.
   * - top #22
     - a lane's ``st_link_up`` without its reset
     - ``st_link_up`` reaches only ``LINK_STATUS``, which cannot be read during
       a core reset, and the reset drops SYNC~, so the link is down 26 cycles
       into the 32-cycle minimum reset. The lane bench's check of its outputs
       during a core reset catches it at the lane's ports. Compared over the
       top's ``resets``, ``clear`` and ``links`` runs.

In release 1.0 two mutants were caught only by the lane bench, not by the
design's own bench, which is what binds at a release: the comma compare
(lane #95) and the descrambler's output valid (lane #107). A reading of 1.0
also found lane #1 (``u_link.u_decoder0.other[0]`` inverted in
``symbol != other``, in the logic of ``code_error``) with neither a test nor
a listing. A probe with only six K28.5 before the ILAS found that the framer
misses the ILAS at bit slip 4, because it counts K28.5 in whole frames of its
previous frame phase; only a transmitter that ignores ``SYNC~`` sends so short
a run, so it is listed here rather than fixed.

Release 1.1 (mutants drawn on the patched RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bench's ``+test=links`` now sends a bad character in each half of a
word on lane 0, which catches lane #1, and sweeps lane 0 across the lateness
threshold (skew 20 to 26), which catches the descrambler's output valid (#108
in the new numbering). The first-start rule masks that mutant except when the
due release meets the first data write, so only the sweep reaches it. The
survivors of the draw with seed 7 were given tests where a test can see
them: lane #22 and #106 (``+test=resync`` of the lane bench), top #2 and #6
(``+test=links``). Those that remain change nothing at the ports that the
interface document defines:

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Mutant
     - Change
     - Why it survives
   * - lane #0, #15, #23 (default draw)
     - as in 1.0 above
     - as in 1.0 above
   * - lane #8 (default draw, design bench alone)
     - ``release_seen`` without its reset value
     - A spurious relink at the first release only delays the link-up, which
       the top bench does not time. The lane bench catches it, but it does
       not count at a release, so this is listed as a miss there (tested
       from 1.2, below).
   * - top #22 (default draw)
     - as in 1.0 above
     - as in 1.0 above
   * - lane #15 (seed 7)
     - a bit of ``sample_hold`` inverted
     - It is inverted back before the SRAM takes it. A sample at any other
       phase faults the block, whose windows then give no powers.
   * - lane #90 (seed 7)
     - ``comma_count`` changed in CGS_DONE
     - The count is read only in CGS, and every way back into CGS clears it.
   * - lane #98 (seed 7)
     - ``read_gray`` updated off the slot
     - The overflow is flagged one entry later, still within the interface's
       "up to three entries before, never after". Listed as a miss: no test
       pins the exact entry (tested from 1.2, below).
   * - lane #101 (seed 7)
     - ``code_error_delay`` without its reset
     - Any core reset of the minimum 32 cycles flushes it, and the output
       register is reset.
   * - lane #110 and top #14 (seed 7)
     - the comma search misses window positions 17 to 19
     - The same comma shows at positions 7 to 9 one ``rx_clk`` cycle later
       with the same offset, so alignment is one cycle later.
   * - top #1 (seed 7)
     - the K.x.7 term of decoder 1
     - Such characters become code errors instead of control characters,
       and the framer treats both alike.
   * - top #20 (seed 7)
     - a lane's running state during a gap in ``bc_block``
     - It shows only on ``pw_data`` while ``pw_valid`` is low, which the
       interface leaves undefined.
   * - top #104 (seed 7)
     - the reset value of a delay line's write slot
     - It only rotates a circular delay line.
   * - top #105, #107 (seed 7)
     - code group synchronization after fewer K28.5
     - A transmitter sends K28.5 for as long as ``SYNC~`` is asserted, so a
       shorter count is not seen.

Figures of these draws, from the sign-off mutant check on the patched RTL:
lane 27 of 30 and 20 of 20 in control logic with the lane bench (26 of 30
with the design's bench alone), seed 7 29 of 30 and 16 of 20; top 29 of 30
and 20 of 20, seed 7 27 of 30 and 17 of 20.

Release 1.2 (the same RTL, folded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two survivors of 1.1 now have tests in the design's own bench, which is the
bench that counts at a release:

- Lane #8 (``release_seen`` without its reset value) relinked spuriously at
  the first release, which only delays the link-up. In every run the bench
  now checks that each enabled lane deasserts ``SYNC~`` once, in the same
  cycle as the others, 1,032 cycles after the aligning SYSREF, and keeps it
  deasserted until the links are up. All 12 runs fail on the mutant.
- Lane #98 of seed 7 (``read_gray`` updated off the slot) flagged an
  overflow one entry later. The interface document now gives the exact
  entry (the first write that finds 30 entries unread), and ``+test=buffer``
  steps each lane's skew to the last one at which it starts and checks that
  every lane overflows at the 29th sample gained. The mutant flags it one
  sample later on 6 of 8 lanes, whose ``rx_clk`` phases the run now spreads
  over the four core cycles.

Figures of the sign-off mutant check on the folded RTL: lane 27 of 30 (all
by the design's bench) and 20 of 20, seed 7 29 of 30 (28 by the design's
bench) and 17 of 20 (16); top 29 of 30 and 20 of 20, seed 7 27 of 30 and 17
of 20. The remaining survivors are those listed above for 1.1, without lane
#8 and #98.

Release 1.3 (mutants drawn on the patched RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the patched RTL a gained sample repeats a frame, which the transmitter
sends as K28.7 and which then lands misplaced, so in the plain pass of
``+test=buffer`` the alignment monitor stops every lane before its buffer
overflows, and the overflow entry was no longer judged. Top mutant #0 (one
bit of the write side's copy of the read pointer inverted in its Gray
decoding) then survived, where 1.2's bench caught it. ``+test=buffer`` now
runs a second pass on a scrambled link, where a misplaced character is rare,
and judges the overflow entry on the lanes that the buffer stops (5 of 8,
at least 4 required); a hand-made copy of the mutant fails it on every
judged lane, and the 1.2 RTL passes both passes on all 8 lanes. In the
release run the top's check caught 29 of 30 (#0 among them) and 20 of 20,
the survivor being #22 as in 1.2, and the lane's survivors are those of 1.2
(#0, #15, #23; 27 of 30 and 20 of 20). Two
mutants of the top's control draw fell in the changed logic and were
caught by the design's bench: #91 (``eb_error`` stuck at 1 in the relink
condition) and #101 (``!link_up`` inverted in the release term).

Release 1.4 (mutants drawn on the changed RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovery items add enables that change power and not function, and the
lane's draw took two of them: #2 (the bit-reversal buffer's paired read
enable stuck at 1 for its second macro, an extra read of the word the macro
holds) and #29 (``wen_in`` of the 128-sample delay line's macro stuck at 1,
while its write clock still comes through the gate from the real enable).
#23, a survivor since 1.0 (the test enable of the 256-sample line's
write-clock gate stuck at 1), now adds clock edges, where in 1.3 that port
was clocked every cycle anyway. No bench can see these three through the
lane's outputs. The check sets aside a survivor that changes only a RAM's
pins while idle or makes reads that no output uses, but only for RAMs with
fakeram, OpenRAM or IHP pin names, which ASAP7's fakeregfile two-ports do
not have. The lane's check therefore gives 25 of 30 (83.3%) and 20 of 20 on
the design's bench, with #0, #2, #15, #23 and #29 surviving, and stays on
the pending list with a 'tool:' reason. The unit tests catch #2, #23 and
#29 (``tests/unit/run_mutants.sh``). A ``[[mutants.keep]]`` entry for the RAM
wrappers would have taken the three out of the draw; it was not used, since
the draw is not changed to remove a survivor. The top's check gave 29 of 30
and 20 of 20 with #22 surviving, as in 1.3.

Two more tries at the set-aside were made with the check alone, each in a
copy of the lane's configuration, and neither was kept. With ``patience =
4`` the proof that would set #2 aside still stopped at its limit of 12 s of
processor time, undecided at frame 125, so the setting does not reach it.
Holding every ICG's ``SE`` pin at 0 under ``[[inserted]]``, beside
``scan_en = 0``, did not set #23 aside either. Both runs gave 25 of 30 with
the same five survivors.

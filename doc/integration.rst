Bissau-CTS integration notes
============================

Bissau-CTS is delivered as one hard macro, ``bissau_cts``, which the chip
places once. It contains the lane partition ``cts_lane`` eight times
(``u_lane0`` to ``u_lane7``) and the top's own logic and SRAMs. The lane is
delivered as well, for flat timing and for the chip's LVS. What is seen at
the ports and registers is specified in the interface document (Bissau-CTS
interface), and the floorplan and budgets are derived in the plan
(Bissau-CTS plan). These notes give what the chip needs beyond them.

These notes describe release 1.5, one layout of each level that runs at
two speed grades: the mission's, ``core_clk`` at 1.0625 GHz, and a fast one
at 1.25 GHz, sorted as one die into two bins. It keeps the function of 1.4
(with a ``RELEASE_DELAY`` of 6 mended), its dies, pins and pin order, and at
the mission's grade its port budgets and constraints. Its clock arrivals at
the port registers are within 10 ps of those of 1.3 at both corners
(section Clocks). A chip that
runs the fast grade must change what section Fast grade lists. Neither
level passes its sign-off runs with the release bars yet, because the
lane's mutant check stays one short on the design's bench (README, Open
items); every other check of the four runs passes. Figures that change
with each layout stand in tables that name their source: the sign-off runs
and the project's own checks of the development build of commit 9379e1d,
and the hand-off built from it.

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/cts_lane``
and ``build/handoff/bissau_cts``, from the level's final database of
release 1.5. One set of views serves both grades, each with its own
constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, with the lane's own layout merged into the top
   * - ``LEVEL.lef``
     - abstract, every routing layer that the level uses closed over the
       whole outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views of the functional mode, one corner each
   * - ``LEVEL.v``
     - netlist of the final database, fill and tap cells included
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the final database
   * - ``LEVEL_mission_func.sdc``, ``LEVEL_mission_shift.sdc``,
       ``LEVEL_fast_func.sdc``, ``LEVEL_fast_shift.sdc``
     - constraints of each grade and mode, the port drivers first, as
       sign-off reads them, with the grade's periods and budgets written in
   * - ``LEVEL_spares.csv``
     - every spare cell left: instance, cell, location, orientation and the
       tie net of each input (see Spare cells and metal-only changes)
   * - ``manifest.txt``
     - size and SHA-256 checksum of each file, the commit and the database

Each timing view is written in a session with its corner alone, from the
functional constraints without the port drivers. A driving cell on a clock
port would otherwise be counted into every arc, and a second corner loaded
beside the slow one would give the fast view the slow clock-to-output and
hide hold misses at the chip. The top's views are written with the lane's
hand-off views. The views are written with the fast grade's functional
constraints; their arcs do not depend on the period, so they serve both
grades.

Before the manifest is written, every view is read back by the tool that
consumes it, and any error or warning while it is read fails the hand-off.
The abstract and the three timing views are read by the layout tool and
placed as one block in a small design of their own, and their pins must
agree. The latest output arrival must fall from the slow view through the
typical to the fast one. The GDS must have the level as its only top cell
with the outline of the abstract. The netlist is read with each corner's
parasitics and the constraints of each grade and mode in a session of its
own (12 sessions a level), and no more
drivers may lack parasitics than there are drivers without a load (the
spares' open outputs among them). The spare list is read against the
netlist and the DEF (each spare by name with its cell, place and
orientation, inputs on their tie nets, outputs open, every ``spare_*``
instance listed that the spare map does not use) and against the GDS (each
spare found by its instance name with its cell, location and orientation),
so two spares of one cell with their places swapped fail. The read-back reports are kept in
``build/handoff/readback``.

The kit has one set of extraction rules, so the three SPEF files of a level
are identical.

Outline, pins and supply
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
     - Layers closed by the abstract
   * - ``cts_lane``
     - 59.292 x 196.290
     - 138 on M5, north and south edges
     - ``VDD``, ``VSS`` on M5
     - M1 to M5
   * - ``bissau_cts``
     - 574.668 x 287.280
     - 340 on M7 (north and south edges), 325 on M6 (east and west edges)
     - ``VDD``, ``VSS`` on M7
     - M1 to M7

Outlines and pin counts are those of the abstracts of the current build.
The pin sides by interface are given in the plan (Bissau-CTS plan, section
Floorplan). The chip routes over ``bissau_cts`` on M8 and M9 only.

The supply pins are the level's top straps, extended to the outline, and
their shapes are those of the abstract. The lane's are vertical M5 straps in
``VDD`` and ``VSS`` pairs, 0.216 um wide at a pitch of 4.32 um. The top's are vertical M7
straps 0.544 um wide, in pairs 0.096 um apart at a pitch of 10.8 um.
Sign-off feeds the top's grid ideally over every M7 pin shape along its
whole length, so the chip's grid must reach every M7 strap of the macro with
its own M8 straps. The specification's static drop of 3% per rail is split
as 1.0% inside the lane and 2.0% at the top (Bissau-CTS plan,
section Power grid), and the chip's own drop down to the M7 pins
comes on top of it. The SRAMs have no layout in the kit, so their 58
instances are empty cells in the GDS (see Open items).

The supply is 0.63 V at the slow corner, 0.70 V at the typical and 0.77 V
at the fast corner, as in the kit's libraries. The current below is the
average over the testbench's workload run (``+test=workload``) in the
functional mode at the typical corner, with the specification's SRAM power
added to the SRAM Liberty's energy, while the block runs (from the first
block start of every lane, 8,624.937 ns, to the end of the run) and over the
whole run, which also holds the table load and link-up. It is an estimate,
because the SRAM models are typical only. Peak current and dynamic drop were
not analysed.

The figures of this table are refreshed from the final sign-off runs
(here the development build of commit 9379e1d; the whole-run
figures from ``scripts/power_whole_run.sh``, the block's whole run composed
of the top's own part and eight lanes). The running window starts at
8,624.937 ns at the mission's grade and at 7,331.200 ns at the fast one,
9,164 core cycles after the start of the workload in both.

.. list-table::
   :header-rows: 1

   * - Level, grade
     - Power while running (whole run)
     - Current at 0.70 V while running
     - Of it in SRAMs and lanes
     - Release 1.4 while running (whole run)
   * - ``cts_lane``, each copy, mission
     - 40.4 mW (37.9 mW)
     - 58 mA
     - 21.7 mW in its six SRAMs
     - 39.8 mW (37.4 mW)
   * - ``cts_lane``, each copy, fast
     - 47.4 mW (44.5 mW)
     - 68 mA
     - 25.4 mW in its six SRAMs
     -
   * - ``bissau_cts``, whole block, mission
     - 349.0 mW (328.4 mW)
     - 499 mA
     - 323.0 mW in the eight lanes
     - 344.0 mW (323.8 mW)
   * - ``bissau_cts``, whole block, fast
     - 409.2 mW (384.9 mW)
     - 585 mA
     - 378.8 mW in the eight lanes
     -

At the fast grade the block draws 409.2 mW while running, 3.8% above the
394.2 mW of release 1.3, whose figure was the first instrument's budget.
The static drop at that power is 0.43% (``VDD``) and 0.45% (``VSS``) in the
lane and 0.98% and 0.76% at the top, against 1.0% and 2.0%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Mission's grade
     - Fast grade
     - Setup / hold uncertainty, mission / fast
     - Relation
   * - ``core_clk``
     - 1.0625 GHz (941.176 ps)
     - 1.25 GHz (800 ps)
     - 28 / 8 ps, 24 / 8 ps
     - chip PLL
   * - ``axi_clk``
     - 531.25 MHz (1,882.353 ps)
     - 625 MHz (1,600 ps)
     - 56 / 8 ps, 48 / 8 ps
     - ``core_clk`` divided by two in the PLL, timed together with it
   * - ``rx_clk0`` to ``rx_clk7``
     - 265.625 MHz (3,764.706 ps)
     - 312.5 MHz (3,200 ps)
     - 113 / 8 ps, 96 / 8 ps
     - recovered by the PHY of each lane, asynchronous to the core and to
       each other
   * - ``scan_clk``
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)
     - 300 / 8 ps
     - tester, used only while ``test_mode`` is 1

Every clock has a 50% duty cycle in the constraints. The uncertainties are
the specification's (section Targets) at the mission's grade and 3% of each
period at the fast grade (Bissau-CTS architecture, section Faster speed
grade (release 1.5)). Jitter of the chip's clocks beyond
them is not covered.

``core_clk`` and ``axi_clk`` must reach their ports with their rising edges
aligned, every second ``core_clk`` edge on an ``axi_clk`` edge. Both
constraint files define them from time 0 with no offset, and the paths
between them are timed on the nearest edges (Bissau-CTS plan, section Clock
domain crossings). An offset at the ports moves the slack of the
paths between the two clocks. If ``axi_clk`` lags ``core_clk`` by d, the
``core_clk`` to ``axi_clk`` setup slack and the ``axi_clk`` to ``core_clk``
hold slack grow by d, and the other two shrink by d. The offset that the
block tolerates is therefore bounded by the table below, from the window
check of ``make signoff`` (``scripts/timing_checks.sh window``, the paths
between the two clocks timed flat with sign-off's netlists and extraction,
functional mode, at each grade and corner) on the development build of
commit 9379e1d.

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - ``core_clk`` to ``axi_clk`` setup / hold
     - ``axi_clk`` to ``core_clk`` setup / hold
     - Offset d tolerated
   * - mission, slow
     - +170.3 / +276.5 ps
     - +182.6 / +112.0 ps
     - -112.0 to +182.6 ps
   * - mission, fast
     - +512.1 / +140.2 ps
     - +507.0 / +51.8 ps
     - -51.8 to +140.2 ps
   * - fast, slow
     - +37.1 / +276.5 ps
     - +45.4 / +112.0 ps
     - -37.1 to +45.4 ps
   * - fast, fast
     - +378.9 / +140.2 ps
     - +369.8 / +51.8 ps
     - -51.8 to +140.2 ps

Over both corners the block tolerates ``axi_clk`` arriving from 51.8 ps
before to 140.2 ps after ``core_clk`` at its ports at the mission's grade,
and from 37.1 ps before to 45.4 ps after at the fast grade, less whatever
margin the chip keeps for its own clock skew. Keeping the 20 ps that the
block holds for the chip, the offset may lie from -31.8 to +120.2 ps at the
mission's grade and from -17.1 to +25.4 ps at the fast one. Release 1.4
tolerated -48.5 to +80.5 ps at the mission's grade in its hand-off and no
offset at all at 1.25 GHz.

The port budgets below count from each clock as it reaches the level's own
registers, not from the clock port. The constraints take a register at the
mean arrival of the clock's tree as their reference, so the block's
insertion delay is not part of any budget. The chip's registers that face
the block must therefore be clocked late by the same insertion. The timing
views carry it (their clock tree paths). The chip times its facing
registers against the mean arrival at the block's port registers: the
registers on the top's port paths of each clock (393 for ``core_clk``, 111
for ``axi_clk``) and the 20 registers of each lane that take
``rx_dataN``. ``scripts/clock_arrival.py`` in ``make signoff`` holds each
to 10 ps of release 1.3 at both corners, and each clock's root carries a
chain of tree buffers sized to that arrival (Bissau-CTS plan, section Clock
distribution). The arrivals do not depend on the grade. The mean over
every register of the top, and the range over every register of the lane
alone, are given beside them (development build of commit 9379e1d,
sign-off's extraction).

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers, slow / fast
     - Against 1.3
     - Every register, slow / fast
   * - ``core_clk``
     - 352.3 / 211.1 ps
     - -4.4 / -1.2 ps
     - 353.5 / 210.2 ps, the top's 1,694
   * - ``axi_clk``
     - 341.2 / 195.0 ps
     - -6.4 / -2.7 ps
     - 342.2 / 195.0 ps, the top's 119
   * - ``rx_clkN``, in the block
     - 167.1 to 169.0 / 99.1 to 100.1 ps
     - +5.8 to +6.2 / +2.1 to +2.3 ps
     -
   * - ``core_clk``, ``rx_clk`` in the lane alone
     -
     -
     - 190.4 to 203.1, 150.4 to 162.5 / 116.3 to 128.2, 89.0 to 96.6 ps

The top's ``axi_clk`` tree is delayed at its root to its own arrival of
1.3, which lies 9.2 ps before ``core_clk``'s at the port registers at SS
(Bissau-CTS plan, section Clock distribution). With the two clocks aligned
at the ports, the top's ``axi_clk`` registers see their clock 11.3 ps before
its ``core_clk`` registers at SS and 15.2 ps before at FF on this build
(every register), which the window figures above include.

Each ``rx_clkN`` enters on the south edge under lane N, with ``rx_dataN``
beside it, and is timed only against its own data. Its phase against the
core and the other lanes is free. Up to 16 ``rx_clk`` cycles of skew
between lanes are absorbed by the elastic buffers (Bissau-CTS interface,
section Elastic buffer and release).

The test clock muxes for ``core_clk`` and ``axi_clk`` stand in the top
beside their clock pins, and each lane has its own for ``rx_clk``. Each is
a plain AND-OR of the functional clock and ``scan_clk``, selected by
``test_mode``, with no glitch protection. The constraints hold the idle
clock low in each mode, so the chip must keep ``scan_clk`` low while
``test_mode`` is 0, keep ``core_clk``, ``axi_clk`` and every ``rx_clkN``
low while ``test_mode`` is 1, and change ``test_mode`` only while both
inputs of every mux are low.

Resets
------

The minimum lengths and the effect of each reset are given in the interface
document (Bissau-CTS interface, section Clocks and resets): 32 ``core_clk``
cycles for ``core_rst_n``, 16 ``axi_clk`` cycles for ``axi_rst_n`` and 8
``rx_clkN`` cycles for ``rx_rst_nN``. Each reset port is asynchronous and
active low, and is taken in by two flip-flops of its own clock, which reset
the logic synchronously. The clock of a domain must therefore run during
its reset. The resets may be asserted and released in any order, and each
domain can be reset alone. While shifting, the scan muxes of the reset
synchronizers block the reset ports.

After power-up the block is brought into operation as follows.

#. All resets are held for at least their minimum lengths with the clocks
   running, and released.
#. The eight integrators are cleared in the 256 cycles after the core reset
   (``STATUS`` bit 1). The tables and the registers marked stopped only are
   written over AXI.
#. The first ``sysref`` rising edge aligns the multiframe clock (``STATUS``
   bit 2). The links are released 1,024 cycles later, and every lane
   deasserts ``rx_sync_nN`` in one cycle once its converter is in code group
   synchronization.
#. ``CONTROL.RUN`` is written to 1. A start before the alignment or during
   the clear is refused with SLVERR.

Port budgets
------------

The budgets are the external share of each path, as input and output delays
in ``constraints/bissau_cts_func.sdc`` and ``constraints/bissau_cts_shift.sdc``
with the figures of ``constraints/grades.tcl``, and are derived in the plan
(Bissau-CTS plan, sections Floorplan and Faster speed grade). At the fast
grade each maximum keeps the mission's share of its clock's period; the
minimum budgets do not move. The link budgets count from ``rx_clkN`` at its
pin, and all others from the clock at the block's registers, as described
under Clocks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input max / min, mission / fast
     - Output max / min, mission / fast
   * - Links
     - ``rx_dataN[19:0]``
     - ``rx_clkN`` at the pin
     - 1,320 / 200 ps, 1,122 / 200 ps
     -
   * - SYSREF
     - ``sysref``
     - ``core_clk``
     - 470 / 0 ps, 400 / 0 ps
     -
   * - Register bus
     - ``s_axi_*``
     - ``axi_clk``
     - 1,030 / 0 ps, 876 / 0 ps
     - 1,030 / 0 ps, 876 / 0 ps
   * - Sequencer
     - ``seq_phase``, ``seq_blank``
     - ``core_clk``
     - 420 / 0 ps, 357 / 0 ps
     -
   * - Readout
     - ``ro_ready``; ``ro_data``, ``ro_valid``, ``ro_last``
     - ``core_clk``
     - 470 / 0 ps, 400 / 0 ps
     - 470 / 0 ps, 400 / 0 ps
   * - Pass-through
     - ``cd_in_*``; ``cd_out_*``
     - ``core_clk``
     - 510 / 0 ps, 434 / 0 ps
     - 510 / 0 ps, 434 / 0 ps
   * - Resets
     - ``core_rst_n``, ``axi_rst_n``, ``rx_rst_nN``
     - asynchronous
     - at most 700 ps to the first synchronizer flop, inside the block
     -
   * - Link sync
     - ``rx_sync_nN``
     - asynchronous to the converter
     -
     - at most 700 ps from its register, inside the block
   * - Test, shift mode
     - every data input and output, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``scan_clk``
     - 4,000 / 0 ps
     - 4,000 / 0 ps
   * - Test controls
     - ``test_mode``, ``scan_en``
     - static in each mode
     -
     -

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 10 fF (``constraints/port_drivers.sdc`` and the mode
constraints). A weaker driver or a larger load must be timed again at the
chip. ``rx_sync_nN`` is ``SYNC~`` on ``core_clk`` and must be sampled by the
converter through its own synchronizer. It is asserted for at least 64 core
cycles each time (Bissau-CTS interface, section Link format).

SYSREF
------

``sysref`` is sampled on every ``core_clk`` edge by a register in the south
strip below the centre channel, within the 470 ps input budget, so it must
be generated on ``core_clk`` from the chip PLL. A rising edge marks a
multiframe boundary of 128 core cycles. The block detects the edge, so
``sysref`` must stay high for at least one ``core_clk`` cycle and low for at
least one before each edge. The edge detector takes the input as high when
the core reset ends, so a ``sysref`` that is already high then counts only
after it has been low. A periodic ``sysref`` must have a period of a
multiple of 128 core cycles, since an edge at another phase is flagged
(``ERROR`` bit 16) and not followed while running, and adopted with a
relink while stopped (Bissau-CTS interface, section SYSREF and multiframe
clock).

``sysref`` must reach the converters and the block so that the converters'
multiframe boundary leads the block's by the window that the interface
document gives for the release delay in use, with the lead counted as it
states (Bissau-CTS interface, section Elastic buffer and release). At the
reset value of
``RELEASE_DELAY`` that window is 41 to 85 core cycles, measured in the
deskew simulation at that value only. The release delay is chosen for the link latency of the system
within the window derived in the plan (Bissau-CTS plan, section Elastic
buffer and release). From release 1.1 a lane outside the window does not
start late: it sets its ``ERROR`` bit again after every clear and stays
stopped until it relinks, so software should read ``LINK_STATUS`` and
``ERROR`` after the links come up. The converters' multiframe boundary must
also stay clear of the cycles after ``rx_sync_nN`` deasserts in which the
converters sample it (about 106 to 120 core cycles of lead with the
testbench's transmitter), or two converters can start a multiframe apart.
Writing ``RELEASE_DELAY`` while the links are up relinks every lane, and all
of them start together at the new delay.

Pass-through
------------

The continuum detector's bus enters on the west edge (``cd_in_data[127:0]``,
``cd_in_valid``) and leaves on the east edge (``cd_out_data``,
``cd_out_valid``). Its latency is fixed at exactly two ``core_clk`` cycles
from port to port, which makes three cycles from the continuum detector's
register to the formatter's register (Bissau-CTS interface, section
Pass-through). The chip's wire and logic on each side must fit the 510 ps
budget (434 ps at the fast grade). ``cd_out_valid`` is 0 while the core
side is in reset.

Readout
-------

The readout stream on the east edge uses ``ro_valid`` and ``ro_ready``. A
word is taken in a cycle in which both are 1, and ``ro_data``,
``ro_valid`` and ``ro_last`` are held while ``ro_ready`` is 0. Each
integration period gives one header and 2,048 channel words, the last with
``ro_last`` (Bissau-CTS interface, section Sequencer, integration and
readout). The drain reads only in the 512 cycles of each block outside the
power window, so it takes at least four blocks even with ``ro_ready`` held
at 1. Power frames that start while the drain runs are not integrated and
are counted in ``DROPPED``, so holding ``ro_ready`` low lengthens the drain
and loses more frames.

Scan and test mode
------------------

The block has full scan with mux scan flops. The top has sixteen chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 2N and 2N+1 each pass a
segment of the top's registers and then one of lane N's two chains, with
lockup latches where the clock tree changes. ``test_mode`` is 1 for shift
and capture and puts every register on ``scan_clk``. ``scan_en`` is 1 while
shifting. Both are static in each constrained mode.

The chain figures below come from the scan shift check of ``make signoff``
on the development build of commit 9379e1d, the same as in release 1.4. The spare flops join no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Polarity, scan in to scan out
     - Lockup latches
   * - top chains 0 to 14, even
     - 2,741
     - inverted
     - 3 or 4
   * - top chains 1 to 13, odd
     - 2,740
     - true
     - 3 or 4
   * - top chain 15
     - 2,739
     - inverted
     - 3
   * - lane chain 0 (inside the even top chains)
     - 2,629
     - inverted
     - 2
   * - lane chain 1 (inside the odd top chains)
     - 2,628
     - true
     - 2

The scan flops have only an inverted output, so a chain of an odd number of
flops inverts the data from scan in to scan out. The longest chain takes
27.4 us to load at 100 MHz.

Spare cells and metal-only changes
----------------------------------

Both levels hold a pool of spare cells so that a logic fix after the base
layers are committed changes only metal and vias. The spares stand in
clusters of 15 cells on a grid over the rows: two scan flops
(``SDFHx1_ASAP7_75t_R``), two each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``,
one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx8`` and the hold
buffer ``HB1xp67``, all RVT, and one ``TIELOx1`` and one ``TIEHIx1`` that
tie every input of the cluster. Every output is open. The plan gives the
grid and its sizing (Bissau-CTS plan, section Tape-out base). Cells are
named ``spare_NN_KIND`` (``spare_NN_KIND_0`` and ``_1`` where there are
two), and the tie nets ``spare_NN_low`` and ``spare_NN_high``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Farthest cell from a cluster centre
   * - ``cts_lane``, each copy
     - 48 (24 over the link and elastic buffer)
     - 720
     - 12.9 um
   * - ``bissau_cts``, own rows
     - 29
     - 435
     - 36.0 um

``LEVEL_spares.csv`` in the hand-off gives each spare's instance, cell,
location, orientation and the tie net of each input. It is read back
against the hand-off netlist and the GDS before the manifest is written.

A metal-only change uses the pool as follows. Release 1.3 made the first
such change on the 1.2 lane (nine spare gates, 26 nets with new wires on M1
to M3, no cell added, moved or resized), with a spare map and a note of the
masks in its hand-off. Releases 1.4 and 1.5 are new bases with every spare
unused, so their hand-offs have neither. Every tie net of both pools is wired on M1 to
M3 alone, so a change that holds M4 and above can cut a branch off any tie
net and use any spare kind.

1. Clear ``dont_touch`` on the spare gates that the change uses. Gates and
   tie cells carry it, so that no repair step sizes or removes them, and the
   spare flops do not, because the tree builder stops on a ``dont_touch``
   flop.
2. Disconnect the used inputs from their tie net and wire them into the
   logic. A cluster's tie cells must keep driving the inputs that stay
   unused.
3. A spare flop's clock is tied low. Join it to a nearby leaf net of the
   right clock tree, as the late-lane ECO did with its new flops, and list
   that flop under the frozen check's ``clock_tree`` exceptions. Its scan
   input and enable can stay tied, which leaves it out of the chains.
4. Keep every spare FIRM, and every other cell where it is. The frozen check
   holds ``base_layers`` (the same cells in the same places, fill included),
   so no cell may be added, moved or resized. A hold fix must use a spare
   hold buffer.
5. Route only the changed nets, hold the other wires, and run the level's
   sign-off with a ``[frozen]`` table that starts from the released layout.
   A net that only gains an input keeps its wires and gains a branch on the
   low layers; a net that loses a pin is routed again and must therefore lie
   on the layers that may change. The tie nets lie on M1 to M3, which the
   spare report checks.

Fast grade
----------

The same die runs at the fast grade, ``core_clk`` at 1.25 GHz. The block
keeps every cycle count of its interface (1,024 core cycles a block, the
power latency, the release and readout cycles), so at the fast grade each
of them takes 15% less time. A chip that runs the block at the fast grade
must change the following.

- Clocks: ``core_clk`` at 800 ps from the PLL, ``axi_clk`` at 1,600 ps
  divided from it, edges aligned as at the mission's grade.
- Links: the pixel ADCs deliver 312.5 MS/s over JESD204B lanes at
  6.25 Gb/s, so each ``rx_clkN`` runs at 312.5 MHz, a quarter of
  ``core_clk`` and frequency-locked to it. A link left at 5.3125 Gb/s with
  ``core_clk`` at 1.25 GHz drains its elastic buffer within the first block.
  The buffers still absorb 16 ``rx_clk`` cycles of skew between lanes,
  which is 51.2 ns at the fast grade against 60.2 ns.
- Constraints: the chip's logic that faces the block is timed with
  ``LEVEL_fast_func.sdc`` and ``LEVEL_fast_shift.sdc`` and must meet the
  fast grade's port budgets (section Port budgets). The timing views,
  abstract, netlist and parasitics are the same for both grades.
- Clock offset: ``axi_clk`` may arrive from 17.1 ps before to 25.4 ps
  after ``core_clk`` at the block's ports while the block keeps its 20 ps
  (section Clocks), against -31.8 to +120.2 ps at the mission's grade.
- Supply: the block draws about 409 mW while running at the fast grade
  (about 585 mA at 0.70 V), 17% more than at the mission's grade, and the
  chip's grid must carry it (section Outline, pins and supply).
- Test: scan shift is unchanged (``scan_clk`` at 10 ns at most). The
  tester sorts each die by running it at 1.25 GHz; the clock arrivals at
  the port registers are the same at both grades.

Open items
----------

Neither level passes its sign-off runs with the release bars yet, at
either grade: the lane's mutant check is one short on the design's bench,
and the top's levels check waits on the lane. The release run of 1.5 has
not been made, so every figure here is that of the development build. On
that build the top's own cells and SRAMs draw 25.974 mW against their 26.0 mW
share at the mission's grade, and the clock arrivals sit 4.4 to 6.4 ps from
1.3's. What the chip should know of the rest is the following, and the
README lists every open item with its figure.

- The SRAMs (``fakeram_256x64``, ``fakeregfile_128x64``,
  ``fakeregfile_64x64``) have abstracts and typical-only timing views but no
  layout, so the GDS holds empty cells for them and every figure that rests
  on them is an estimate.
- The hand-off constraints take their port budgets' reference register from
  a Tcl file that the sign-off command installs, which each mode file
  sources by its installed path. A chip flow without that file must
  replace the lookup with a fixed reference pin.
- The timing views model the functional mode. In the shift mode the lanes'
  own test clock muxes are not seen through them, so the top's shift
  constraints hold every ``rx_clkN`` low and the timing tool reports the
  tied clock pins of the lane views. Shift timing inside a lane is covered
  by the lane's own shift constraints.
- Capture (``test_mode`` 1, ``scan_en`` 0) has no constraints of its own
  and is not timed.
- The static drop was judged with ideal supplies at every M7 pin of the top
  (0.98% and 0.76% of the top's 2.0% while the block runs at the fast
  grade), so the chip's grid down to those pins comes on top.

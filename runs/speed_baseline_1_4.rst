Speed baseline: the 1.4 layouts at the fast grade
=================================================

The layouts of release 1.4 (commit 3d2b76a) were timed against the fast
grade's constraints (``core_clk`` at 800 ps) before any change for release
1.5. The netlists and parasitics are the sign-off command's own export and
extraction from the 1.4 release run (``layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef`` of each level), and the top's session
against the lane reads the lane's timing views of the same run. The table
``runs/speed_baseline_1_4.tsv`` was written by the second of these
commands, in the repository with the release run's build folder at
``/var/cache/bissau/release14b/build``:

.. code-block:: text

   GRADE=fast THREADS=4 SIGNOFF_DIR=/var/cache/bissau/release14b/build/signoff \
     BUILD=/var/cache/bissau/release14b/build scripts/timing_checks.sh paths
   scripts/speed_classes.py --out runs/speed_baseline_1_4.tsv build/timing/fast/reports/paths_*_*_*.tsv

The ``paths`` check takes each level (the lane alone, the top against the
lane's views as its sign-off sees it, and the top flat with all eight
lanes), each mode, setup at the slow corner and hold at the fast one, and
lists the worst path of every endpoint whose slack is under the grade's
floor (+10 ps setup and +5 ps hold at the fast grade, +15 and +5 at the
mission's). The flat sessions are prepared as for flat timing: the lane's
exceptions are carried into every lane, the SI pins (func) or D pins
(shift) of lane flops whose scan enable is held are not timed, and the top's
port delays are given against the top's own references. The lane and the
top against the views are timed as their sign-off runs time them, so the
lane's functional paths are timed in shift mode too. Logic depth counts the
cell arcs from the launching register's output to the endpoint. The data
delay runs from the launching clock edge at the register's clock pin (or
from the input port) to the endpoint. Both sessions of a grade took 150 to
160 s with four threads each.

Every endpoint is put in the first class whose rule it meets, in this
order:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - scan shift through the lockup latches
     - the endpoint is an SI pin, or the path starts or ends at a lockup
       latch or a scan port
   * - ``core_clk`` to ``axi_clk``, ``axi_clk`` to ``core_clk``
     - launched by one of the two clocks and captured by the other
   * - reset fan-out
     - starts at a reset port, the lane's ``rst_n`` register or the second
       stage of a reset synchronizer
   * - integrators' read-modify-write
     - starts or ends in ``u_integratorN``
   * - SRAM clock-to-output, SRAM setup
     - starts, or else ends, at a ``fakeram`` or ``fakeregfile`` pin
   * - broadcast and lane boundary
     - starts or ends at a lane port (lane), a lane instance (top), crosses a
       lane pin (flat), or starts or ends in ``u_broadcast`` or
       ``u_bc_stageN``
   * - ports
     - starts or ends at a port of the top
   * - FFT butterflies and twiddle multipliers, spectrum multiplier,
       premultiplier
     - ends in ``u_fft``, ``u_spectrum`` or ``u_premultiplier``
   * - other
     - every other endpoint, listed by its hierarchy

Endpoints under the floor
-------------------------

No endpoint misses hold at either grade. Setup misses at the fast grade at
every level in func mode and in the lane's shift mode, and the mission's
grade has no endpoint under its floors. The worst slack of each session is
given whether or not it is under the floor.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Side
     - Fast: endpoints
     - Fast: worst (ps)
     - Mission: endpoints
     - Mission: worst (ps)
   * - lane
     - func
     - setup
     - 899
     - -94.1
     - 0
     - +43.1
   * - lane
     - shift
     - setup
     - 901
     - -91.4
     - 0
     - +45.7
   * - top
     - func
     - setup
     - 338
     - -45.0
     - 0
     - +87.9
   * - top
     - shift
     - setup
     - 0
     - +634.6
     - 0
     - +634.6
   * - flat
     - func
     - setup
     - 7,530
     - -94.1
     - 0
     - +43.1
   * - flat
     - shift
     - setup
     - 0
     - +634.6
     - 0
     - +634.6
   * - lane
     - func, shift
     - hold
     - 0
     - +9.6
     - 0
     - +9.6
   * - top
     - func, shift
     - hold
     - 0
     - +15.4
     - 0
     - +15.4
   * - flat
     - func / shift
     - hold
     - 0
     - +12.8 / +9.6
     - 0
     - +12.8 / +9.6

Classes at the fast grade
-------------------------

Setup at the slow corner, func mode. The lane's shift mode has the same
four datapath classes with the same counts (its worst FFT path reads
-91.4 ps) and two scan shift paths (below). The flat counts are eight times
the lane's plus the top's. Depth is the median.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst (ps)
     - Depth
     - Units
   * - lane
     - FFT butterflies and twiddle multipliers
     - 641
     - -94.1
     - 18
     - twiddle multipliers 352, butterflies 289
   * - lane
     - spectrum multiplier
     - 135
     - -85.1
     - 21
     - ``u_spectrum``
   * - lane
     - premultiplier
     - 79
     - -80.6
     - 20
     - ``u_premultiplier``
   * - lane
     - other
     - 44
     - -76.9
     - 23
     - power detector (``u_power``)
   * - lane (shift)
     - scan shift through the lockup latches
     - 2
     - -19.0
     - 0
     - ``u_link``
   * - top
     - integrators' read-modify-write
     - 222
     - -45.0
     - 14
     - all eight integrators
   * - top
     - SRAM setup
     - 33
     - -38.6
     - 14
     - ``u_tables`` (both tables)
   * - top
     - ``axi_clk`` to ``core_clk``
     - 8
     - -34.9
     - 15
     - ``u_tables`` addresses
   * - top
     - ports
     - 37
     - -32.5
     - 17
     - ``u_axi_slave`` from the AXI inputs
   * - top
     - SRAM clock-to-output
     - 33
     - -29.6
     - 9
     - ``u_tables``
   * - top
     - other
     - 5
     - -27.4
     - 14
     - ``u_readout`` 3, ``u_sysref`` 2
   * - flat
     - FFT butterflies and twiddle multipliers
     - 5,128
     - -94.1
     - 18
     - as the lane
   * - flat
     - spectrum multiplier, premultiplier, other
     - 1,080, 632, 357
     - -85.1, -80.6, -76.9
     - 21, 20, 23
     - as the lane, and the top's 5 others
   * - flat
     - top classes
     - 333
     - -45.0
     - 9 to 17
     - as the top

No endpoint falls in the classes reset fan-out, broadcast and lane
boundary, or ``core_clk`` to ``axi_clk``. The worst lane boundary path
(flat, "setup across") has +29.5 ps, above the floor. In the lane, 298 of
the 899 endpoints are below -50 ps and 67 below -75 ps. In the top, none is
below -50 ps.

Worst paths
-----------

In the lane the time goes into arithmetic. The worst FFT path, in the stage
8 twiddle multiplier (``twiddle_im[3]`` to ``im_by_wi_low[19]``), takes
74.7 ps of clock to output, 11 full adders and majority cells for
428.8 ps, 10 other cells for 305.0 ps and 3.4 ps of wire: 811.9 ps of data
against 717.8 ps available (800 ps less 24 ps of uncertainty, 39.8 ps of
setup and 18.4 ps by which the capture clock is early, after the
reconvergence credit). The spectrum
multiplier's worst path has 9 adders for 374.7 ps, the premultiplier's 6
adders, 7 complex gates (264.8 ps) and 6 buffers and inverters
(174.2 ps), and the power detector's squarer 15 simple gates (423.9 ps)
and 5 adders. Most adders are FAx1 ripple stages in the regular and low
Vt, at 20 to 95 ps each.

In the top the time goes largely into the hold repair's buffers, which the
mission's flow added at the SRAM pins and on AXI paths with a 0 ps minimum
budget:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Where the time goes
   * - integrators' read-modify-write
     - ``u_integrator6.u_ram`` ``rd_out[32]`` to ``wd_in[6]``
     - SRAM clock to output 239.8 ps, 6 adders 279.4 ps, 2 hold buffers
       76.0 ps, 5 other cells 170.9 ps, wire 4.9 ps, setup 50 ps
   * - SRAM setup
     - ``u_registers.busy_high`` to ``u_tables.u_chirp_ram`` ``wd_in[28]``
     - clock to output 62.5 ps, 8 hold buffers 295.9 ps, 3 AO32 228.2 ps
       (109.2 ps in the last, driving 20 fF to the SRAM pin), 3 buffers
       162.3 ps, wire 20.2 ps
   * - ``axi_clk`` to ``core_clk``
     - ``u_axi_slave.rd_req_toggle`` to ``u_tables.u_chirp_ram``
       ``addr_in[6]``
     - clock to output 106.2 ps, 5 AO gates 304.2 ps, 6 buffers 253.2 ps
       (an AO21x1 and a slew buffer take 221.5 ps into the SRAM pin), 1 hold
       buffer 43.3 ps, launch 6.5 ps after the capture
   * - ports
     - ``s_axi_arvalid`` to ``u_axi_slave.s_axi_rdata[24]``
     - after the 876 ps input budget, 10 hold buffers 329.3 ps, 5 gates
       186.2 ps, 2 buffers 102.0 ps
   * - SRAM clock-to-output
     - ``u_tables.u_spec_ram`` ``rd_out[53]`` to ``u_tables.u_chirp_ram``
       ``wd_in[21]``
     - SRAM clock to output 239.8 ps, 5 hold buffers 162.5 ps, 4 AO32
       242.1 ps, 1 buffer 69.1 ps
   * - other
     - ``u_readout.on_frames[0]`` to ``on_frames[15]``
     - clock to output 103.4 ps, a chain of 13 OR gates 604.2 ps

The SRAMs' clock-to-output (239.8 ps) and setup (50 ps) include the 10%
derate on their views, which the kit gives at the typical corner only, so
the margin of every SRAM class is an estimate.

The two scan shift paths in the lane's shift mode run from the lockup
latch ``scan_lockup_0`` (``core_clk``) into the SI pin of
``u_link.u_descramble_sync/stage1`` (-19.0 ps) and from ``scan_lockup_2``
into ``u_link.u_elastic_buffer.write_pointer[3]`` (-0.2 ps). Each is the
latch's clock to output and one buffer or none, so the time is in the two
clock trees.

``core_clk`` and ``axi_clk``
----------------------------

``GRADE=fast scripts/timing_checks.sh window`` and its mission counterpart
time the paths between the two clocks flat, both ways. The worst slacks in
ps, with the tolerated offset of ``axi_clk`` against ``core_clk`` at the
chip (positive when ``axi_clk`` is late) over both corners:

.. list-table::
   :header-rows: 1

   * - Grade
     - SS setup, core to axi / axi to core
     - FF hold, core to axi / axi to core
     - Offset to zero slack
     - Offset keeping 20 ps
   * - mission
     - +162.2 / +102.3
     - +79.4 / +42.8
     - -42.8 to +79.4 ps
     - -22.8 to +59.4 ps
   * - fast
     - +29.0 / -34.9
     - +79.4 / +42.8
     - none
     - none

At the fast grade the paths from ``u_axi_slave.rd_req_toggle`` into the
address pins of the two table SRAMs miss by up to 34.9 ps at the slow
corner (7 negative, 11 under 20 ps). Setup at the fast corner and hold at the slow one pass at
both grades. The axi to core hold figure comes from ``scan_lockup_5`` into
the SI pin of ``u_sysref_capture.captured``, which carries no data in func
mode. With the flow's extraction of the same layouts (``BUILD`` alone) the
figures are those of the hand-off: +153.0 / +87.6 ps of setup and +80.5 /
+48.5 ps of hold at the mission's grade, and +19.8 / -49.6 ps of setup at
the fast one. The sign-off command's extraction gives these paths 9 to
15 ps more setup slack.

Flat timing
-----------

``scripts/timing_checks.sh clock flat`` on the same inputs, worst slack in
ps:

.. list-table::
   :header-rows: 1

   * - Grade
     - func SS setup
     - shift SS setup
     - func FF hold
     - shift FF hold
     - Result
   * - mission
     - +43.1
     - +634.6
     - +12.8
     - +9.6
     - pass
   * - fast
     - -94.1 (7,530 under +10)
     - +634.6
     - +12.8
     - +9.6
     - fails func SS setup

With the flow's extraction (``BUILD`` alone) the mission's figures are
those of the 1.4 release, +37.2 ps of setup and +10.2 ps of hold. The clock
check passes at both grades with the lane's skew target of 60 ps (lane
11.1 ps, each lane flat 11.1 ps, block 75.9 ps at SS).

Not checked
-----------

The ``paths`` check lists setup at the slow corner and hold at the fast one
only, and no typical corner. The lane's timing views are those of the
release run, written for the mission's grade. Their arcs do not depend on
the period. The lane alone reads +43.1 ps of setup at the mission's grade
here against +46.2 ps in the lane's sign-off run, and the cause was not
found.

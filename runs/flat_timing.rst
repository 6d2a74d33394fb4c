flat_timing: the top timed flat with the lanes' own exceptions carried
======================================================================

``scripts/timing_checks.sh flat`` times the top flat: the top's netlist and
SPEF with eight copies of the lane's netlist, each read with the lane's own
SPEF at its instance, in func and shift mode at the slow and fast corners.
The layouts come from the build folder (``BUILD``), each level's ``final.v``
with the SPEF of its final stage (8_finish for the lane, 9_eco for the top).
A ``final.v`` that differs from the final stage's netlist stops the session,
because its SPEF would then belong to another netlist.

Each flat session reads the top's SDC and then every line of the lane's SDC
of the same mode, once in each lane instance. Exceptions, case analysis and
object derates are carried. Clocks, port delays, loads and global derates
are the lane's boundary, which the top describes, and a lane line of any
other kind stops the run. A lane port becomes the instance's pin, and in
``-from`` or ``-to`` it is passed as the first or last ``-through``, which
covers exactly the paths that start or end at that port in the lane. A lane
clock becomes the clock that reaches the instance's clock pin (``rx_clk``
becomes ``rx_clkN``).

Carried exceptions
------------------

A session of the lane alone records what each lane line matches. The flat
session records what the same line matches in every lane instance, with the
instance prefix taken off, and compares the two object by object, along with
the line's values and flags. A row passes when all eight instances match the
lane exactly, so the flat count is eight times the lane's. Lib cells are the
kit's and are counted once for each instance. An excerpt of
``flat_exceptions.tsv`` at the slow corner:

.. code-block:: text

   mode   line                   command            option   kind      lane  flat  lanes_equal  result
   func   cts_lane_func.sdc:32   set_case_analysis  objects  port      1     8     8/8          pass
   func   cts_lane_func.sdc:44   set_timing_derate  objects  lib_cell  2     16    8/8          pass
   func   cts_lane_func.sdc:65   set_max_delay      -from    port      1     8     8/8          pass
   func   cts_lane_func.sdc:72   set_false_path     -from    cell      6     48    8/8          pass
   func   cts_lane_func.sdc:72   set_false_path     -to      pin       6     48    8/8          pass
   func   cts_lane_func.sdc:78   set_max_delay      -to      pin       20    160   8/8          pass
   func   cts_lane_func.sdc:85   set_max_delay      -from    cell      512   4096  8/8          pass
   func   cts_lane_func.sdc:90   set_max_delay      -to      clock     1     8     8/8          pass
   func   cts_lane_func.sdc:97   set_max_delay      -to      port      2     16    8/8          pass
   shift  cts_lane_shift.sdc:20  set_case_analysis  objects  port      1     8     8/8          pass
   shift  cts_lane_shift.sdc:48  set_max_delay      -from    port      1     8     8/8          pass

All 128 rows of both modes and corners pass. The earlier translation left
out every lane line that names a port. Run in its place, it fails 56 rows,
among them the three case analyses of each mode and the bounds on
``rx_rst_n``, ``scan_in`` and ``scan_out``, all with 0 of 8 instances. With
one line left out in one instance only (the hold false path of the write
pointer, line 72, in ``u_lane5``), on the rebuilt layouts where every timing
row passes, the check fails on that line alone:

.. code-block:: text

   func   slow    cts_lane_func.sdc:72   set_false_path     -from    cell      6     42    7/8          FAIL
   func   slow    cts_lane_func.sdc:72   set_false_path     -to      pin       6     42    7/8          FAIL
   flat_exceptions: 6 rows miss their target
   timing checks FAIL

Carrying the lanes' exceptions did not remove any of the misses. With them
carried and the scan pins still timed, the same seven rows failed, with the
same worst slack on every path between lane registers. The misses have the
causes below.

Misses and causes
-----------------

The paths are those of the layouts at the start of this work (lane 28,407
cells, top 17,597 cells), at the slow corner unless stated.

**Scan inputs in func mode (false).** The two chains of a lane pass from
the core_clk tree to the rx_clk tree and back, through four lockup latches.
From ``scan_lockup_0`` and ``scan_lockup_2`` (core_clk) into the SI pins of
``u_link.u_descramble_sync/stage1`` and
``u_link.u_elastic_buffer.entry[6][3]`` (rx_clkN) setup misses by up to
209.6 ps (16 endpoints). From ``scan_lockup_1`` and ``scan_lockup_3``
(rx_clkN) into the SI pin of
``u_datapath.u_fft.g_stage[4].u_butterfly.g_reg.u_delay.line[16][16]``
(core_clk) hold misses by up to 269.2 ps (16 endpoints, 203.0 ps at the fast
corner). The delay lies in the clock trees. Flat, core_clk reaches these
registers after 585 to 605 ps, most of it in the top's tree, while rx_clkN
reaches them after 149 ps. Alone, the lane sees about 190 and 150 ps, and
the hold path has +31.8 ps at the fast corner. In func mode ``scan_en`` is
held low by case analysis, and the timer finds SE at constant 0 on every one
of the 41,040 lane flops, so SI is never sampled.

**Data inputs in shift mode (false).** In shift mode scan_clk reaches the
rx-side registers of a lane through the lane's own clock mux, and the
core-side registers through the top's core_clk tree. The lane alone times
them as two clocks at almost equal latency. Flat, hold misses on 118 lane
crossings by up to 288.3 ps (the Gray pointers into their synchronizers,
elastic buffer entries into the sample registers, the status bits into their
synchronizers and ``cfg_descramble_q``), and on 60 captures of ``rx_data``
into ``u_link.u_comma_align.word_now`` by up to 146.6 ps. With ``scan_en``
held high, SE is at constant 1 on every lane flop, so D is never sampled.

For both cases the flat session sets a false path to the SI pins (func) or
the D pins (shift) of the lane flops whose SE the timer itself finds at the
held value, and lists what it exempts in ``flat_scan.tsv``. The cell's own
Liberty applies its SI checks only with SE high and its D checks only with
SE low, but the timer also applies the unconditional check that each pin
has. The top's registers are left as the top's sign-off times them.

.. code-block:: text

   mode   corner  scan_enables  held    pins_exempt  pin  pins_timed  result
   func   slow    41136         SE = 0  41040        SI   0           pass
   shift  slow    41136         SE = 1  41040        D    0           pass

**Port references (script).** The top's SDC gives its port delays against
the mean clock arrival at its registers. Read in the flat design, that mean
takes in the lanes' 35,000 registers, and the reference became
``u_lane7/...line[13][20]$_DFF_P_/CLK`` at 579 ps. Setup then missed on
``ro_ready`` into ``u_ro_buffer.skid_data[11]`` by 15.8 ps and on
``cd_in_data`` into ``u_cd_stage1`` by up to 11.6 ps (12 endpoints). A
session of the top against the lane's timing view now finds the references
as the top's sign-off does (``u_cd_stage1.out_data[122]$_DFF_P_/CLK`` here),
and the flat session gives the top's port delays again against them
(``flat_references.tsv``).

**core_clk to axi_clk (real, top layout).** From
``u_clock_control.u_core_reset/stage2`` to ``u_axi_slave.s_axi_bresp[1]``,
``s_axi_awready`` and ``rd_wait`` setup missed by 4.8, 0.4 and 0.0 ps. The
launch is at 554 ps of core_clk insertion and the capture at 100 ps of
axi_clk, where the plan (Clock distribution) asks for the same insertion as
at the top's core_clk registers. Six hold buffers (``hold12633``,
``hold12634``, ``hold20094``, ``hold5451`` to ``hold5453``) take 242 ps of
the 417 ps path, and with them the path has +42 ps of hold in shift mode.
There the scan_clk branch to ``u_clock_control.u_axi_mux`` passes 24 clock
buffers (580 ps), and the axi registers sit at 871 ps against 646 ps at the
synchronizer. In shift mode hold on the same synchronizer into
``u_axi_slave.s_axi_rdata`` missed by 8.0 ps (14 endpoints, 1.6 ps and 6 at
the fast corner). The top's own flow report showed the same three figures.
The rebuilt top has axi_clk at 471 ps against 460 ps for core_clk, and all
of these paths pass.

Lane paths flat and alone
-------------------------

Every lane register-to-register path was compared flat and alone. On the
rebuilt layouts none is more than 3.1 ps worse flat (setup into
``u_datapath.u_fft.g_stage[8].g_twiddle.u_multiplier.im_by_wr_low[20]`` in
``u_lane1``, 42.8 against 46.0 ps), and no hold path differs by more than
0.01 ps. On the first layouts the largest difference was 5.5 ps, also setup
in the stage 8 twiddle multiplier, in ``u_lane3``. No lane path needs more
margin at its own level.

Results
-------

Flat timing on the rebuilt layouts (lane 28,572 cells, top 15,735 cells),
with every lane's own parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Failing endpoints
   * - func
     - slow
     - +35.0
     - 0
     - +41.1
     - 0
     - 0
   * - shift
     - slow
     - +635.5
     - 0
     - +27.9
     - 0
     - 0
   * - func
     - fast
     - +234.1
     - 0
     - +15.5
     - 0
     - 0
   * - shift
     - fast
     - +667.1
     - 0
     - +10.5
     - 0
     - 0

Worst slack in ps with the failing endpoints in brackets, before and after.
The last recorded run read the sign-off command's export of the layouts of
that time. Rows that passed throughout are left out.

.. list-table::
   :header-rows: 1

   * - Check
     - Last record
     - First layouts, before
     - First layouts, after
     - Rebuilt, before
     - Rebuilt, after
   * - func slow setup
     - -147.6 (65)
     - -209.6 (31)
     - -4.8 (3)
     - -106.6 (16)
     - +35.0
   * - func slow hold
     - -216.6 (16)
     - -269.2 (16)
     - +40.6
     - -168.4 (16)
     - +41.1
   * - shift slow hold
     - -575.0 (208)
     - -288.3 (192)
     - -8.0 (14)
     - -200.2 (169)
     - +27.9
   * - func fast hold
     - -172.5 (16)
     - -203.0 (16)
     - +13.0
     - -126.1 (16)
     - +15.5
   * - shift fast hold
     - -352.0 (208)
     - -185.0 (211)
     - -1.6 (6)
     - -128.9 (200)
     - +10.5

Failures and what is not checked
--------------------------------

A missing SPEF, a ``final.v`` that is not the final stage's netlist, the
lane's older 9_eco SPEF given in place of 8_finish (unannotated nets), a
lane SDC line without a rule (``set_max_fanout``) and a session stopped by
``TIMING_TIMEOUT`` each ended as ``timing checks FAIL``. A session also
fails when it writes no completion mark, logs an error or a SPEF warning, or
leaves a table row that can't be read or a mode and corner without its rows.

Capture with scan_clk (SE low, test mode high) is no mode of the design and
is not timed. It would meet the clock skews of the shift-mode crossings
above. The slow and fast SPEFs of each level are one extraction. The figures
are from the flow's extraction. ``SIGNOFF_DIR`` selects the sign-off
command's export and extraction instead. On the export of the top judged in
top_back_3 it finds one miss, -0.2 ps of setup on ``cd_in_data[28]`` into
``u_cd_stage1``, where that sign-off found -2.0 ps. The lane's timing view
is then still taken from the build folder, so the port references came from
a newer lane than the judged one.

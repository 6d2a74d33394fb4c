Cycle comparison of the 1.3 and 1.4 RTL
=======================================

Release 1.4 changes two RTL files against the freeze at 8af5c4a, whose
``rtl/`` has the function of 1.3: the FFT delay line
(``cts_fft_delay_ram``, items R1 and R2) and the bit-reversal buffer
(``cts_bitrev_buffer``, item R3). The locked benches check results only, so
both RTL versions were run through the same benches with a probe on every
output port, and the values were compared at every rising ``core_clk``
edge.

Method
------

``tests/compare/run_compare.sh`` takes ``rtl/`` of 8af5c4a with
``git archive`` and a copy of the working tree's ``rtl/``, and builds each
bench twice in the simulator, once with each copy. The 1.4 side was
``rtl/`` at b8e8b14 with no local change in ``rtl/``. Its ``rtl/`` equals
that of the candidate 392f259. ``tests/compare/output_trace_probe.sv`` is
bound into ``bissau_cts`` and into every ``cts_lane``. Once reset has been
seen released, each instance prints a line at a ``core_clk`` rising edge
whenever one of its output ports has changed since its last line:

.. code-block:: text

   TRACE 16540.227 cts_lane_tb.dut.u_output_trace scan_out=0 rx_sync_n=1 pw_valid=0 pw_channel=00 pw_data=00035b st_link_up=1 st_running=1 st_eb_error=0 st_code_error=0

The top's line carries the eight ``rx_sync_nN`` as one 8-bit field
``rx_sync_n`` (bit N for lane N). Lines of one time step are put in
instance order before comparing, because the simulator's order among
instances is not part of the design.

.. list-table::
   :header-rows: 1

   * - Bench
     - Top
     - Runs
     - Traced instances
   * - design bench (``designs/bissau_cts.json``)
     - ``bissau_cts_tb``
     - the twelve plusargs entries of the bench
     - ``bissau_cts`` and ``u_lane0`` to ``u_lane7``
   * - lane bench (sign-off configuration of ``cts_lane``, extra bench)
     - ``cts_lane_tb``
     - its seven plusargs entries
     - ``cts_lane``

Every run gets ``+period_ns=0.941176`` last, as the sign-off bench does. A
run passes when both sides end with ``BENCH PASS`` and exit 0, both traces
have lines from every instance, and the traces are equal. A run whose
traces differ is compared a second time with ``pw_channel`` and
``pw_data`` of a lane masked where its ``pw_valid`` is 0, and the result is
printed beside the strict one.

The lane configuration of ``designs/cts_lane.json`` names ``bissau_cts_tb``
as its bench, with the same twelve runs and the same files in another
order. Those runs were not repeated, since the design bench already traces
every lane.

Result
------

Every output of ``bissau_cts`` was equal on every ``core_clk`` edge in all
12 design runs. Every lane output was equal except ``pw_data`` on cycles
where ``pw_valid`` is 0, in 5 of the 19 runs. Every run passed its bench on
both sides.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines (1.3 / 1.4)
     - Strict
     - ``pw_data`` masked where ``pw_valid`` is 0
   * - design ``workload``
     - 175,672
     - same
     - same
   * - design ``readout``
     - 373,848
     - same
     - same
   * - design ``clear``
     - 281,774 / 281,626
     - differ from 22,122.342 ns
     - same (174,434 lines)
   * - design ``resets``
     - 169,661 / 168,990
     - differ from 22,126.107 ns
     - same (97,537 lines)
   * - design ``axi``
     - 6,293
     - same
     - same
   * - design ``sequencer``
     - 162,928
     - same
     - same
   * - design ``sysref``
     - 302,555
     - same
     - same
   * - design ``rejoin``
     - 621,363
     - same
     - same
   * - design ``links``
     - 203,360
     - same
     - same
   * - design ``random_start``, seed 1
     - 154,299 / 154,308
     - differ from 19,336.461 ns
     - same (95,771 lines)
   * - design ``random_start``, seed 2
     - 172,955 / 172,930
     - differ from 21,289.401 ns
     - same (111,711 lines)
   * - design ``buffer``
     - 43,515
     - same
     - same
   * - lane ``powers``
     - 10,674 / 10,671
     - differ from 16,540.227 ns
     - same (2,568 lines)
   * - lane ``code_errors``
     - 7,071
     - same
     - same
   * - lane ``resync``
     - 2,661
     - same
     - same
   * - lane ``alignment``
     - 79
     - same
     - same
   * - lane ``early_release``
     - 10,348
     - same
     - same
   * - lane ``late_start``
     - 3,628
     - same
     - same
   * - lane ``self_relink``
     - 5,276
     - same
     - same

.. code-block:: text

   FAIL lane:powers                  differ at line 8199 of 10674/10671, 0/0 s
     old: TRACE 16540.227 cts_lane_tb.dut.u_output_trace ... pw_valid=0 pw_channel=00 pw_data=00035b ...
     new: TRACE 16540.227 cts_lane_tb.dut.u_output_trace ... pw_valid=0 pw_channel=00 pw_data=000341 ...
     with pw_channel and pw_data masked where pw_valid is 0: same 2568 lines
   compare: 19 runs, 5 differ, 5 only where pw_valid is 0

Every differing value is ``pw_data`` with ``pw_valid`` at 0. ``pw_channel``
and every other port agree. The five runs are those that reset the core
side or stop the lanes while blocks are running (``clear``, ``resets``,
both ``random_start`` seeds and the lane's ``powers``). In ``powers`` the
differences lie between 16,540 and 17,021 ns, the windows after the core
reset, which carry no valid flag. The interface gives ``pw_channel`` and
``pw_data`` a meaning only with ``pw_valid`` (Bissau-CTS interface, sections Lane
ports and Block timing), and the top integrates valid powers only, which is why the top's
ports agree everywhere.

The difference comes from the bit-reversal buffer. The lane bench's
``powers`` run built with 1.3's RTL and 1.4's ``cts_fft_delay_ram`` alone
gave exactly 1.3's trace, and with 1.4's ``cts_bitrev_buffer`` alone
exactly 1.4's trace. A reset or stop that interrupts a frame leaves other
contents in the buffer, because 1.4 writes an ordered frame a word at a
time with the even sample held a cycle, and that frame's stale contents
reach the powers of the first windows after the restart, which are
invalid in both versions.

So the claim holds at the ports of ``bissau_cts``, and at the lane ports
with ``pw_data`` read only where ``pw_valid`` is asserted. It does not hold
strictly at the lane ports. A lane-level equivalence check between 1.3 and
1.4 must treat ``pw_data`` as unobserved while ``pw_valid`` is 0, or it
will fail on the bit-reversal buffer.

Run time
--------

On 4 threads the whole comparison took 26 min 28 s. Building the design
bench took 805 s (1.3) and 695 s (1.4), the lane bench 17 s and 18 s. The
38 simulations took 52 s together, no run longer than 9 s.

Fail demonstration
------------------

``--mutate`` flips bit 0 of ``read_re`` of an even read address in the 1.4
copy of ``cts_bitrev_buffer`` and checks that the edit applied. With
``--only 'lane:'`` (35 s) the comparison exited 1. The mutant also fails
six of the seven lane runs on its own bench, and the masked comparison
finds the change in valid powers:

.. code-block:: text

   FAIL lane:powers                  new: exit 1, no BENCH PASS (.../new/lane/powers.log)
   FAIL lane:powers                  differ at line 1374 of 10674/10708, 0/0 s
     old: TRACE 3890.822 cts_lane_tb.dut.u_output_trace ... pw_valid=0 pw_channel=00 pw_data=000177 ...
     new: TRACE 3890.822 cts_lane_tb.dut.u_output_trace ... pw_valid=0 pw_channel=00 pw_data=000171 ...
     with pw_channel and pw_data masked where pw_valid is 0: differ at line 5 of 2568/2568
     old: TRACE 4855.527 cts_lane_tb.dut.u_output_trace ... pw_valid=1 pw_channel=00 pw_data=00019d ...
     new: TRACE 4855.527 cts_lane_tb.dut.u_output_trace ... pw_valid=1 pw_channel=00 pw_data=000197 ...
   PASS lane:alignment               same 79 lines, 0/0 s
   compare: 7 runs, 6 differ

Not covered
-----------

- Netlists and layouts: only RTL was simulated, with zero delays and the
  behavioural SRAM models of ``tb/models``. Gate delays, clock gating in
  cells and the scan chains are left to equivalence checking and sign-off.
- Internal signals. Only ports were traced, so a difference that does not
  reach a port within the benches' runs stays unseen.
- Stimulus outside the two benches' 19 runs, and clock periods other than
  0.941176 ns.
- Scan shifting. ``scan_en`` is held low in both benches, and
  ``test_mode`` is raised only in the lane's ``resync`` run with
  ``scan_clk`` held, so ``scan_out`` never carries shift data.

cts_lane_back_6: the lane at RTL freeze under a whole sign-off run
==================================================================

The lane was rebuilt from the frozen RTL with its own final stage (the
finish stage; an earlier build had taken the top's ECO stage by mistake)
and judged by a whole run of the sign-off command.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         fail rules/Metal_Spacing/M4: 3 ... inst:u_datapath.u_bitrev.g_ram[0].u_ram.u_ram
              and net1553 at 9.369 145.164 um
         fail rules/Lef58SpacingEndOfLine/M4: 1 ... VDD and net1553 at 9.395 145.164 um
   SIGNOFF OPEN cts_lane (not signed off): 26 passed; open: routing, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +35.3 ps
   * - hold slack, fast corner
     - +9.6 ps
   * - core_clk skew and latest insertion
     - 10.2 ps, 198 ps
   * - clock pin slew at the typical corner
     - 28.2 ps
   * - static IR drop
     - 0.60%
   * - power in the workload
     - 43.5 mW, 27.1 mW of it in the SRAMs
   * - coverage, lines and branches
     - 99.7% and 99.4%
   * - mutants caught, all and control
     - 90% and 90%
   * - placed cells, utilization
     - 28,407, 55.1%
   * - router markers
     - 4

The four router markers are the open routing item. They stand at the same
pin in every build of the lane since the SYNC~ change, on M4 between the
macro's own supply and obstruction and one signal net. The flow's router
check counts none, because it does not hold wires to the macro's fixed
shapes as sign-off's check does.

The mutant survivors are the framer's resync term, which the lane-level
bench shows cannot be seen at the lane's ports at the specified clocks, the
premultiplier's negative limit, which no input reaches after rounding, a
clock gate's test pin, one comma compare that a lower match always wins
over, and the descrambler's output valid. The last three have no test yet.

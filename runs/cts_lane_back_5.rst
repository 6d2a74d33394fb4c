cts_lane_back_5: the rebuilt lane under a whole sign-off run
============================================================

The lane was rebuilt from the RTL that deasserts SYNC~ at one multiframe
phase and registers the link state before its synchronizers, and the whole
sign-off command was run on it for the first time.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry:
         u_link.cgs_done_held (rx_clk) to u_link.u_cgs_done_sync.stage1 (core_clk), ...
   FAIL  routing      4 of 6 items passed
         fail rules/Metal_Spacing/M4: 3 ... inst:u_datapath.u_bitrev.g_ram[0].u_ram.u_ram
              and net1553 at 9.369 145.164 um
         fail rules/Lef58SpacingEndOfLine/M4: 1 ... VDD and net1553 at 9.395 145.164 um
   ERROR record       runs/signoff.csv has no row for cts_lane
   SIGNOFF FAIL cts_lane (not signed off): 25 passed; failed: crossings, routing, record

The two crossings are the registers added in front of the link state's
synchronizers. They are listed as synchronizer crossings, and the crossings
check then passes (8 of 8 items, a run of that check alone).

The four routing markers stand at one pin of the bit-reversal buffer's first
SRAM, on M4 beside the macro's own supply and obstruction. The router's
check in the flow counted none, because it does not hold wires to fixed
shapes the way sign-off's check does. They are open.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_lane_back_3
     - cts_lane_back_5
   * - setup slack, slow (sign-off, ps)
     - 17.3
     - 35.3
   * - hold slack (sign-off, ps)
     - 10.2
     - 10.1
   * - core_clk skew (sign-off, ps)
     - 9.3
     - 10.2
   * - static IR drop
     - not run
     - 0.60%
   * - power (workload)
     - not run
     - 43.5 mW, 27.1 mW of it in the SRAMs
   * - coverage, lines and branches
     - not run
     - 99.7% and 99.3%
   * - mutants caught, all and control
     - not run
     - 86.7% and 90.0%
   * - router markers (sign-off)
     - 0
     - 4

Three mutants survived: the resync term of the framer's ILAS start, one bit
of the 8b/10b decoder's table compare, and the premultiplier's negative
saturation, which the 8-bit link samples reach only for one product. Each
needs a better test.

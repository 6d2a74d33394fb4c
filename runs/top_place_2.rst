top_place_2: register stages held in place
==========================================

The top was placed around eight copies of the placed lane's abstract
(59.24 x 196.29 um), in a core of 572.18 x 285.12 um. The first placement
(top_place_1) left the pass-through stages in the north-west corner, far
from the 1/3 and 2/3 places of the floorplan, and missed the east edge by
200 ps:

.. code-block:: text

   Startpoint: u_cd_stage2.out_data[64]$_DFF_P_
   Endpoint: cd_out_data[64] (output port clocked by core_clk)
   ...
                            -202.6   slack (VIOLATED)

Cause
-----

Two faults added up. The scan swap replaced each flop by a new instance,
which did not inherit the region of its stage, so the placer saw no fence.
And the chains were stitched after a placement that ignored the pins, which
tied the stages to wherever that placement had put them.

Fix
---

``scan.tcl`` moves the region of each flop to its scan twin, and
``place.tcl`` stitches the chains after the timing-driven placement, once
the pins are in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_1
     - top_place_2
   * - ``cd_out_data`` worst slack (ps)
     - -202.6
     - met
   * - ``core_clk`` WNS (ps)
     - -375.2
     - -448.2
   * - TNS (ps)
     - -62781
     - -50941
   * - Placed cells
     - 10,842
     - 10,602

The lane grew between the two runs (from 12 to 14 bits of FFT width), so
the outlines differ too.

Long paths left in the RTL
--------------------------

In top_place_3, after the lane gained its synthesis margin and the scan
lockup latches moved halfway between their flops, ``core_clk`` missed by
226.0 ps (TNS -33609 ps) and ``axi_clk`` met by 150.2 ps. What misses lies
in two units, and no setting of the flow reaches it:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Path
   * - ``u_integrator0.u_ram.u_ram`` ``we_in``, ``ce_in``
     - -226.0
     - ``ro_ready`` (470 ps input delay, east edge) through the readout's
       drain control to the west end of the north strip
   * - ``u_readout.ro_data[*]`` (98)
     - -216.7
     - ``ro_ready`` through the readout's hold and select logic straight
       into ``ro_data``
   * - ``u_integratorN.u_ram.u_ram/wd_in`` (lanes 0 and 4 to 7 mostly)
     - -138
     - ``u_readout.phase_on``, fanned out to all eight integrators, through
       the 32-bit saturating add into ``wd_in`` in the same cycle

Registering ``ro_ready`` in the readout (a skid stage), and a copy of
``phase_on`` in each integrator, would take these paths to one stage each.

Not checked
-----------

The lane abstract has no clock tree yet, so paths into the lanes use ideal
clocks on both sides. The top's scan chains, 16 of about 100 top flops each
before their lane segment, are stitched but not yet shifted in simulation.

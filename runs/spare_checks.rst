spare_checks: the project's checks of the spare pool, each seen to fail
========================================================================

The spare pool of release 1.2 is judged by the project's own checks, not by
the sign-off command. Each was run on the 1.2 layouts, where it passes, and
on corrupted copies, where it must fail. The copies were written by
``tests/cases/spare_faults.tcl`` (one fault a session, on a copy of the
lane's final database) or by editing a copy of a DEF, netlist or spare list
by hand.

Spare report
------------

``make spare_report LEVEL=cts_lane SPARE_DB=COPY`` on each corrupted copy of
the lane's final database. Every fault ended in SPARES FAIL with exit 1.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing item and fault printed
   * - none (the database as built)
     - SPARES PASS, exit 0
   * - an input left open
     - inputs tied 1439 of 1440: ``spare_05_nand2_1/B`` open
   * - a spare set PLACED
     - placement 719 of 720: ``spare_10_xor2`` PLACED
   * - a kind missing from a cluster
     - clusters: cluster 20 has 0 aoi22, planned 1
   * - a spare flop's clock on a clock net
     - clock trees: ``spare_30_flop_0/CLK`` reached by ``core_clk``
   * - an output loaded
     - outputs open 623 of 624: ``spare_40_inv_0/Y`` drives a net
   * - a spare swapped to SLVT
     - threshold 1 of 720, and clusters (wrong cell)
   * - ``dont_touch`` cleared
     - dont_touch 719 of 720: ``spare_02_nor2_0``
   * - a design pin on a tie net
     - tie nets: ``spare_03_high`` reaches ``_29850_/A``
   * - a spare scan input on a scan net
     - scan chains: ``spare_04_flop_1/SI`` on ``_02551_``
   * - no spares
     - clusters: no spare cells
   * - a truncated database
     - database: not readable
   * - settings without ``spare_reach``
     - settings: ``spare_reach`` is not set

Floorplan and placement checks
------------------------------

Before the change, ``scripts/check_floorplan.py`` failed the placed lane of
1.2 on ``scan/chains`` (94 spare flops on no chain) and ``scan/enable``.
With the spares passed over by name it passes 15 of 15 items on the lane
and 16 of 16 on the top, and its new item ``spares/tied`` reads "1440 inputs
of 720 spare cells on their own cluster's tie nets, outputs open". It fails
on a DEF copy with ``spare_05_nand2_0/A`` moved to a design net, and on a
copy with a design pin on a tie net and a spare output driving a design net.

``flow/check_place.tcl`` passes all 8 items on the placed lane. Its
endpoint item passes over pins of ``spare_*``: on a copy whose tie cell was
removed it passes, and the same copy with one spare flop renamed
``eco_00_flop_0`` fails with that flop's D, SE and SI unconstrained.

Scan shift
----------

The check that every scan flop lies on a traced chain passes over
``spare_*`` (``tests/scan/scan_bench.py``). On the 1.2 layouts it reports 0
of 5,144 lane flops and 0 of 1,807 top flops off the chains. A copy of the
lane netlist with ``spare_00_flop_0`` renamed ``eco_00_flop_0`` fails with 1
of 5,145 missed.

Hand-off spare list
-------------------

``make handoff`` reads each level's spare list back against the hand-off
netlist (layout tool) and GDS (KLayout). Bad copies of the list, run
through the same make rules on the real package, each with the bad row on
``spare_00_nand2_0``; both levels gave the same verdicts:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Netlist read-back
     - GDS read-back
   * - wrong cell (NOR2x1)
     - fail
     - fail
   * - wrong tie net
     - fail
     - pass (the GDS has no nets)
   * - moved one site
     - pass (the netlist has no locations)
     - fail
   * - moved outside the outline
     - fail
     - fail
   * - row missing
     - fail (instance not listed)
     - pass
   * - header only
     - fail
     - fail
   * - unreadable row
     - fail
     - fail
   * - the real list
     - pass
     - pass

Between them the two read-backs fail every bad copy. Neither can see two
spares of one cell with their locations swapped in the list.

Not run here: a metal-only change that uses the pool, which the integration
notes describe but no release has made yet.

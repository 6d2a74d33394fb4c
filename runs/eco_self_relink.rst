Self-relink, a metal-only change on the 1.2 lane (release 1.3)
==============================================================

Release 1.3 relinks a running lane that slips on its line (interface
document, Self-relink; plan, Self-relink, a metal-only change) and makes the
change on the spare pool of the routed 1.2 lane, in M1 to M3 and the vias
below M3. The RTL, bench, deskew and unit-test changes are the patches in
``eco/self_relink``; ``make eco_lane`` maps, wires, routes and extracts the
change on the 1.2 database, and ``make eco_top`` times the 1.2 top around
it. Every figure below comes from the development tree at the commit that
adds this record, with the 1.2 layouts rebuilt at 8 threads and compared
byte for byte with those of the 1.2 release run (DEF, netlist and SPEF of
the lane equal).

Trials before the change
------------------------

The slip is modelled on the line: the lane's ``rx_clk`` is gated for k
cycles (k words lost) or given k extra edges (k words taken twice) while the
transmitter's clock runs on, and latency is judged against the
transmitter's unmoved epoch. Lanes 2 to 5 send a steady quadrature octet
(0x5A), so the transmitter sends K28.3 at every multiframe end and K28.7 at
every other frame end; lanes 0, 1, 6 and 7 send file patterns that give
neither, so only their buffers can catch a slip. The deskew simulation of
1.2 had 99 trials; 69 were added.

.. list-table::
   :header-rows: 1

   * - Trials added
     - Count
   * - one lane: 1, 2, 16, 31, 33 lost and 1, 2, 16 gained, at skews 0, 8
       and 16, after a link reset to a new phase, at a random time
     - 24
   * - several lanes at once (1 lost on lanes 2 to 5, 2 gained on lanes 2
       and 4, 16 lost on lanes 3 and 5, 33 lost on every lane, 31 gained on
       lanes 0, 1, 6 and 7, 31 lost on lanes 0 and 7)
     - 6
   * - random slips (lane, k, direction, skew and time drawn)
     - 20
   * - overflows around a release (one gained word a release until the
       buffer overflows, four phases, offsets 0, 4, 8 and 12)
     - 16
   * - ``RELEASE_DELAY`` written during a self-relink and after it
     - 2
   * - set-up (core and link reset at eight skews)
     - 1

Each slipped lane must give exactly one ``st_eb_error`` pulse, assert
``SYNC~`` 0 to 2 cycles after it, once, for at least 64 cycles, release it
at its link-up phase, rise ``st_running`` exactly once, at its due release,
and read at the common latency; every other lane must run on without an
error. On the 1.2 RTL, with the patched bench, 94 of 168 trials pass and 74
fail: all 68 new behaviour trials and the 6 old slip trials, whose expected
outcome the new rule changes (the set-up trial passes on both). The first
failure of each kind:

::

  1 lost, lane 2 at 0: lane 2 did not flag the slip with st_eb_error (111 st_code_error pulses)
  16 lost, lane 5 at 8: lane 5 gave 17 st_eb_error pulses
  31 lost, lane 5 at 0: lane 5 asserted SYNC~ 0 times and deasserted it 0 times
  delay 80 while lane 3 relinks ... | release 1287764 x8 | latency 145 x8 | expected start x8 | FAIL
  underflow 1 release after: lane 2 asserts SYNC~ at cycle 475283, -1134 after its st_eb_error pulse

The lane bench's ``+test=self_relink`` (12 errors) and ``+test=late_start``
and the design bench's ``+test=rejoin``, which now runs the self-relink
scenario after the rejoin (lane 2 does not relink by itself), fail on the
1.2 RTL as well, and the link unit bench fails 11 of 72.

The first form of the change failed 2 of 168 trials on the patched RTL
(``33 lost, every lane`` and ``random slip 4``): an ``rx_clk`` stopped for
more than the 64-cycle hold left ``link_up`` and ``cgs_done`` as they were,
so ``SYNC~`` was released for a cycle and the lane relinked twice (review
E5). ``SYNC~`` is now released only once ``link_up`` has fallen.

Trials after the change
-----------------------

.. list-table::
   :header-rows: 1

   * - View
     - Resets
     - Trials
     - Time
   * - patched RTL
     - 20
     - 168 of 168
     - about 20 s (Verilator), 5 s (the team's simulator)
   * - changed lane netlist in the top's RTL
     - 4
     - 136 of 136
     - 17 minutes
   * - both netlists
     - 4
     - 136 of 136
     - 31 minutes

Detection on the patched RTL (106 slips, from the first lost or repeated word
to the ``st_eb_error`` pulse at the lane pins):

.. list-table::
   :header-rows: 1

   * - Slip
     - Caught by
     - Fill
     - Cycles
   * - 1 or 2 lost, 1 or 2 gained
     - alignment monitor
     - 6 to 24
     - 25 to 153
   * - 16 lost at a fill of 21 to 23
     - alignment monitor
     - 21 to 23
     - 93 to 137
   * - 16 lost at a fill of 8 to 16, 31 and 33 lost
     - underflow
     - 6 to 23
     - 32 to 100
   * - 16 and 31 gained
     - alignment monitor, or overflow
     - 6 to 24
     - 20 to 105
   * - one word gained at each release
     - overflow at 30 entries unread
     - 23, 24
     - 13 to 17 after the last

``SYNC~`` was asserted one cycle after the ``st_eb_error`` pulse at the lane
pins in every trial and held for 76 to 257 cycles. The 16 overflows landed
from 7 cycles before to 10 after a release, and none started the lane before
its due release.

Mapping and wires
-----------------

``scripts/eco_map.py`` put the nine gates of ``eco/self_relink/change.txt``
on spares of clusters 06, 07 and 12 of the link region:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Drives
   * - ``spare_06_xor2``
     - start condition without ``decided``
     - ``_49666_/A`` (start)
   * - ``spare_12_nand2_1``, ``spare_12_aoi22``
     - ``cgs_done`` cleared by an error of a lane not missed
     - ``_50738_/C`` (``sync_allowed``)
   * - ``spare_06_nand2_1``, ``spare_06_nand2_0``
     - ``sync_allowed`` and not ``link_up``
     - ``_50806_/B`` (``SYNC~`` release)
   * - ``spare_07_aoi22``, ``spare_07_nand2_0``, ``spare_07_nand2_1``,
       ``spare_07_oai22``
     - misplaced K28.3 or K28.7 in the data phase, or'ed into the buffer's
       full comparison
     - ``_50960_/A`` (``overflow_rx``)

Of the 26 nets with new wires (``eco/self_relink/nets.csv``), 10 are tapped
(three of them have M4 or M5 wiring, which stays as it is, and each gains a
branch from its nearest M2 or M3 wire 3.2 to 14.1 um from its spare), 4 lose
a pin and are routed again (all on M1 to M3 in 1.2; one, ``_05518_``, keeps
no load and loses its wires), 3 are the tie-high nets of the clusters used
and 9 are new. The router left no violation in the scratch session other
than the branches' overlaps with their own nets, and the finish stage's DRC
check found none in the spliced layout. The first sign-off run found one
tapped net with partial parasitics, because the extraction joins a DEF path
to its net only where the path begins; the splice now splits the tapped wire
at the branch's foot.

The note of the masks (``scripts/mask_note.py``, shapes of each layer
whatever their net):

::

  base   unchanged (190309 cells)
  M1     changed: 40 shapes added, 31 removed, of 102356
  V1     changed: 40 shapes added, 31 removed, of 101636
  M2     changed: 272 shapes added, 80 removed, of 366088
  V2     changed: 124 shapes added, 8 removed, of 135310
  M3     changed: 199 shapes added, 15 removed, of 284734
  V3     unchanged (42404 shapes)
  M4     unchanged (94093 shapes)
  V4     unchanged (21932 shapes)
  M5     unchanged (30174 shapes)

.. image:: ../doc/images/cts_lane_eco_zoom.png

The lane around the change (2 to 22 um by 12 to 40 um): the nine spares
used, and the nets with new wires drawn whole, including the existing wires
of the tapped nets. ``doc/images/cts_lane_eco.png`` shows where this lies
in the lane.

Sign-off
--------

``signoff/cts_lane_eco.toml`` (whole run with ``--record``): 28 checks
passed on the first whole run, and the setup goal failed on its rounding
(0.039676 against a minimum written as 0.0397); the minimum is now the 1.2
figure itself. The frozen check passed 11 of 11 items with M4, M5, V3 and V4
held and no exception, the equivalence check proved the changed lane equal
to the patched RTL's netlist, and the goals measured no cell added, removed,
resized or moved and 26 nets routed again, the bound stated beforehand.

.. list-table::
   :header-rows: 1

   * - Lane figure
     - 1.2
     - 1.3
   * - setup at SS / hold at FF
     - +39.676 / +10.154 ps
     - +39.676 / +10.154 ps
   * - core_clk skew / insertion, rx_clk skew / insertion
     - 12.3 / 197.5, 13.3 / 158.8 ps
     - 12.3 / 197.5, 13.3 / 158.8 ps
   * - power in the workload
     - 43.562 mW
     - 43.562 mW
   * - wire length
     - 127,137 um
     - 127,290 um
   * - mutants caught, all / control
     - 90.0% / 100%
     - 90.0% / 100% (survivors #0, #15, #23 as in 1.2)
   * - flat timing, setup / hold
     - +34.2 / +10.5 ps
     - +34.2 / +10.5 ps

The worst path through each spare used, from the finish stage's extraction:
the start condition (``spare_06_xor2``) has 181.3 ps of setup at SS to
``read_gray[2]``, the release term 303.7 ps to ``boundary_count[0]``, the
alignment path, on ``rx_clk``, more than 2.7 ns; hold is at least 88.8 ps at
FF, on ``rx_sync_n``. The lane's worst paths are those of 1.2, in the FFT.

Bissau-CTS interface
====================

Bissau-CTS receives eight JESD204B subclass 1 links, one per pixel ADC, and
forms a 256-channel power spectrum of each link in every block of 1,024 core
cycles. The top integrates the powers into ON and OFF sums for frequency
switching and streams the sums out at the end of each integration period.
This document states what is seen at the ports and registers of both levels,
fully enough to verify the design from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain contents
   * - ``core_clk``
     - 1.0625 GHz
     - lanes' processing, registers, tables, integrators, readout, pass-through
   * - ``axi_clk``
     - 531.25 MHz
     - AXI4-Lite slave; synchronous to ``core_clk`` (divided by two)
   * - ``rx_clk0`` to ``rx_clk7``
     - 265.625 MHz
     - receiver and elastic buffer write side of lane N; asynchronous
   * - ``scan_clk``
     - 100 MHz
     - every register while ``test_mode`` is 1

Each reset port is asynchronous and active low. Inside the block each reset is
synchronized to its own clock by two flip-flops, and all logic is reset
synchronously from there.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Stops the block, returns every register to its reset value, unaligns
       the multiframe clock and asserts every ``rx_sync_nN``. Each lane's
       core side clears its pointer copy and marks its powers invalid. An AXI
       access that was accepted before the reset is completed with SLVERR,
       and no new access is accepted until the core side is out of reset. A
       write is accepted when both its address and its data have been taken,
       so one whose data are taken after the reset ends is carried out and
       answered OKAY.
       After the reset all eight integrators are cleared (256 cycles), and a
       start is refused with SLVERR until the clear ends. ``ro_valid`` and
       ``cd_out_valid`` are low during the reset.
   * - ``axi_rst_n``
     - 16 ``axi_clk`` cycles
     - Returns the AXI slave to idle and drops any response not yet taken.
       A request already passed to the core side is completed there and its
       acknowledge is discarded before the slave accepts a new access. The
       core side keeps running. ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low during the reset.
   * - ``rx_rst_nN``
     - 8 ``rx_clkN`` cycles
     - Drops lane N's link: the receiver returns to code group
       synchronization and ``rx_sync_nN`` is asserted. The core side sees the
       link go down through a synchronizer, clears its copy of the write
       pointer and marks the lane's powers invalid. The other lanes are not
       affected. The lane rejoins through code group synchronization and
       ILAS, and its first data multiframe lands in entry 0 of the elastic
       buffer again.

Top ports
---------

Input and output delays are stated against ``core_clk`` unless another clock
is named.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``axi_clk``, ``scan_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``rx_clkN``
     - in
     - 1
     -
     - recovered link clock of lane N (N = 0 to 7)
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - link reset of lane N, active low
   * - ``rx_dataN``
     - in
     - 20
     - ``rx_clkN``
     - two 10-bit characters of lane N, as delivered by the PHY
   * - ``rx_sync_nN``
     - out
     - 1
     - ``core_clk``
     - JESD204B ``SYNC~`` of lane N, active low
   * - ``sysref``
     - in
     - 1
     - ``core_clk``
     - JESD204B SYSREF, rising edge marks a multiframe boundary
   * - ``s_axi_*``
     - in/out
     -
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no protection
       signals
   * - ``seq_phase``
     - in
     - 1
     - ``core_clk``
     - frequency-switching phase: 1 is ON, 0 is OFF
   * - ``seq_blank``
     - in
     - 1
     - ``core_clk``
     - 1 while the sequencer's data are not to be integrated
   * - ``ro_data``, ``ro_valid``, ``ro_last``
     - out
     - 64, 1, 1
     - ``core_clk``
     - readout stream
   * - ``ro_ready``
     - in
     - 1
     - ``core_clk``
     - readout back-pressure
   * - ``cd_in_data``, ``cd_in_valid``
     - in
     - 128, 1
     - ``core_clk``
     - continuum detector bus from the west
   * - ``cd_out_data``, ``cd_out_valid``
     - out
     - 128, 1
     - ``core_clk``
     - continuum detector bus to the east
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture: every register is clocked by
       ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - scan chains; ``scan_out`` is low in the RTL and is connected when
       the chains are stitched

Lane ports
----------

The lane ``cts_lane`` is placed eight times as ``u_lane0`` to ``u_lane7``.
Every input and output on ``core_clk`` is registered at the lane boundary.
Lane cycle numbers below are counted at the lane pins: cycle 0 of a block is
the cycle in which ``bc_block`` is high at the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, already passed through the top's test clock mux
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - test clock and controls; ``rx_clk`` is replaced by ``scan_clk`` in
       the lane's own test clock mux
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the lane's two scan chains
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``
     - in
     - 1, 1, 20
     - link clock, asynchronous link reset and link characters
   * - ``rx_sync_n``
     - out
     - 1
     - ``SYNC~``, on ``core_clk``
   * - ``bc_chirp``
     - in
     - 32
     - chirp coefficient, ``{imag, real}``, two's complement Q1.15
   * - ``bc_spec``
     - in
     - 32
     - spectrum coefficient, same format
   * - ``bc_block``
     - in
     - 1
     - high for one cycle at cycle 0 of every block while running
   * - ``bc_release``
     - in
     - 1
     - high for one cycle at every multiframe boundary plus the release
       delay, while the multiframe clock is aligned
   * - ``bc_link``
     - in
     - 1
     - 1 while links may run: ``SYNC~`` is held asserted while it is 0. It
       rises 1,024 cycles after each multiframe clock alignment, so always at
       one phase of the multiframe clock
   * - ``cfg_enable``
     - in
     - 1
     - lane enabled; a disabled lane holds ``SYNC~`` asserted and
       gives no powers
   * - ``cfg_descramble``
     - in
     - 1
     - 1 when the link is scrambled
   * - ``pw_valid``, ``pw_channel``, ``pw_data``
     - out
     - 1, 8, 24
     - one channel power of a valid window
   * - ``st_link_up``
     - out
     - 1
     - link in the data phase, synchronized to ``core_clk``
   * - ``st_running``
     - out
     - 1
     - the elastic buffer is being read
   * - ``st_eb_error``
     - out
     - 1
     - one-cycle pulse on an elastic buffer underflow or overflow
   * - ``st_code_error``
     - out
     - 1
     - one-cycle pulse for a receiver error: a character not in the 8b/10b
       table, a disparity error, or an alignment character out of place

Link format
-----------

Each link is JESD204B subclass 1 with L = 1, M = 2, F = 2, S = 1, N = N' = 8,
K = 32, CS = 0, CF = 0 and HD = 0. Octet 0 of a frame is the real (I) sample
and octet 1 the imaginary (Q) sample, both in two's complement. A frame is
one complex sample, so a multiframe is 32 samples and 128 core cycles.
Scrambling (1 + x^14 + x^15) is used when ``cfg_descramble`` is 1. The
descrambler is self-synchronizing, and at the start of every data phase its
history holds the scrambler's initial state of JESD204B (Serial Interface for
Data Converters, scrambling clause): the seven most recent bits 0 and the
eight before them 1. The first sample of the first data multiframe is
therefore descrambled as sent when the transmitter starts from that state.
(Release 1.0 started from a zero history, so that sample differed.)

``rx_dataN`` carries 20 line bits per ``rx_clkN`` cycle. Bit 0 is the
earliest bit on the line, and the character boundary is at any bit position.
The receiver finds it from the K28.5 comma. Within a character, line bits are
in the order a, b, c, d, e, i, f, g, h, j.

The receiver asserts ``SYNC~`` while it is not in code group
synchronization, and for at least 64 core cycles each time. It deasserts it
once it has seen four consecutive K28.5 characters, ``bc_link`` is 1 and the
lane is enabled, and then only at the multiframe phase at which ``bc_link``
rose, so that a lane rejoining after a lone link reset deasserts ``SYNC~`` at
the same phase as all lanes did after SYSREF. It then expects the
four ILAS multiframes, each starting with K28.0 and ending with K28.3, the
second with K28.4 as its second character. The first data multiframe
follows. In the data phase K28.7 at the end of a frame and K28.3 at the end
of a multiframe are replaced as JESD204B states. A K28.3 or K28.7 at any
other position, a character outside the 8b/10b table and a running disparity
error each give one ``st_code_error`` pulse and do not drop the link. A
misplaced K28.3 or K28.7 at the end of a frame also relinks a watched lane
(see Self-relink).

Elastic buffer and release
--------------------------

This section states release 1.5. Releases 1.0 to 1.2 differ where noted at
its end.

Each lane's elastic buffer holds 32 samples (one multiframe). The write
pointer starts at entry 0 with the first sample of the lane's first data
multiframe. The read side advances one entry every four core cycles, on the
common slot, from entry 0 at each ``bc_release``. An underflow is a read slot
that finds no entry written. An overflow is flagged at the first write that
finds 30 entries written and not yet read, two writes before an unread entry
would be overwritten. The write side flags it when its pointer is 32 entries
ahead of the read pointer synchronized to ``rx_clk``, which is two ``rx_clk``
cycles old and therefore two entries behind the read side. Either gives an
``st_eb_error`` pulse, stops the lane and relinks it (see Self-relink).

Which release a lane starts at is fixed by its link-up. ``SYNC~`` deasserts
only at the multiframe phase at which ``bc_link`` rose, 9 core cycles after
the block's multiframe boundary at the ``rx_sync_nN`` ports, and the lane
then counts the multiframe boundaries at that phase. Its first start is due
at the first ``bc_release`` after the fifth boundary. That release comes
631 + ``RELEASE_DELAY`` core cycles after ``SYNC~`` deasserts for a delay of
7 to 127 (695 at the reset value of 64), and 759 + ``RELEASE_DELAY`` cycles
after it for a delay of 0 to 6. At the due release the lane takes its
verdict, once for the link-up:

- The lane starts, and ``st_running`` rises, if its link is in the data
  phase, entry 0 is written and synchronized, and fewer than 32 entries are
  seen written.
- Otherwise it has missed its start. It gives an ``st_eb_error`` pulse at
  that release and at every later ``bc_release``, ``st_running`` stays low,
  and it does not start until ``SYNC~`` is asserted again (a lost link,
  ``rx_rst_nN``, the lane disabled, a core reset or a relink). The verdict
  does not change as the pointers wrap.

A lane that is missed therefore sets its bit of ``ERROR`` again within 128
cycles of every W1C clear, while ``LINK_STATUS`` shows its link up and the
lane not running. A lane starts only at its due release, once for each
link-up. A link that goes down while the lane runs stops the lane with no
``st_eb_error`` pulse. A lane that asserts ``SYNC~`` stops within 24 core
cycles, once its receiver has seen it.

The release delay (register ``RELEASE_DELAY``) is chosen so that at the due
release the latest lane has written and synchronized its first entry and the
earliest lane holds no more than 28 entries. Up to 16 ``rx_clk`` cycles of
lane-to-lane skew are absorbed, and all lanes start on the same core cycle
at equal latency. The latency from the transmitter's multiframe boundary
that starts the first data multiframe to the rise of ``st_running`` is the
converters' lead plus ``RELEASE_DELAY`` plus 2 core cycles (129 at a lead of
63 and the reset value), for a delay of 7 to 127. The lead is counted from
the converter's multiframe boundary, at which the first line bit of its
multiframe would enter ``rx_dataN`` with no skew, to the block's multiframe
boundary (section SYSREF and multiframe clock). With the reset value the
deskew simulation checks the window at converter leads of 41, 63 and 85 core
cycles.

A converter starts its ILAS at its first multiframe boundary after it sees
``SYNC~`` deasserted. Converters whose boundary falls between the
deassertion and the moment they sample it can start a multiframe apart,
which no lane can tell from skew. The converters' boundary must therefore
not fall in the first cycles after ``SYNC~`` deasserts, as many as the
converters take to sample it. With the bench's transmitter, which samples
``SYNC~`` through two ``rx_clk`` flip-flops, that excludes leads of about
106 to 120 core cycles.

Outside the window a lane never starts at a later release. Each lane is
judged on its own: a lane whose first entry is synchronized after its due
release, or whose buffer already holds 32 entries there, is missed. Underflow
and overflow are judged only while the lane runs, so a lane that fills
before its start is missed, not stopped. A lane that holds 30 or 31 entries
(entries written and not yet read, within one entry by the phase of
``rx_clk``) at its due release starts and then overflows a few cycles later, and it
relinks, starts and overflows again after every link-up, each time flagged
(the deskew simulation saw 29 entries run cleanly at a lead of 88).

Writing ``RELEASE_DELAY`` while links are up relinks every lane at the new
delay. The register is written only while the block is stopped, and the
write moves ``bc_release`` at once. Each lane keeps the multiframe phase of
the last ``bc_release``. When a release comes at another phase, every lane
sees it in the same cycle, asserts ``SYNC~`` and holds it until the third
multiframe boundary after that release (257 to 384 core cycles), by which
time every link is back in code group synchronization. All lanes then
deassert ``SYNC~`` together and start together at the new delay's due
release, at the new equal latency. A write of the value already held changes
nothing.

In release 1.0 a lane started at the first ``bc_release`` at which its first
entry was written and synchronized, so a lane more than about 21 ``rx_clk``
cycles behind (at a lead of 63) started 128 core cycles after the others
with a latency one multiframe longer and no error, and a write of
``RELEASE_DELAY`` while links were up left running lanes at the old latency.

Self-relink
-----------

A running lane that loses its alignment to the converter's multiframe
relinks by itself, so that it rejoins at the common latency without a relink
of the block. The lane is running from its start, and watched from four read
slots later. It relinks on:

- an underflow or an overflow, each with one ``st_eb_error`` pulse;
- in the data phase, a K28.3 in the last octet of a frame that does not end
  a multiframe, or a K28.7 in the last octet of a multiframe, once the lane
  is watched. It is passed to the read side as an overflow: the lane gives
  an ``st_eb_error`` pulse and stops, and the alignment monitor's
  ``st_code_error`` pulse follows within 8 cycles. A K28.3 or K28.7 in the
  first octet of a frame gives the code error alone, as in release 1.2.

The lane asserts ``SYNC~`` one cycle after ``st_eb_error`` pulses at its
pins and then behaves as after a lost link. ``SYNC~`` is held for at least 64
core cycles and deasserts at the lane's link-up phase of the multiframe clock
once the link has left the data phase and the lane has seen four K28.5 again.
(An ``rx_clk`` that stopped with the slip leaves the link's state as it was
until the clock runs again.) The lane's next start is due at the first
``bc_release`` after the fifth boundary from there. It therefore starts at the same latency as the lanes that kept
running, which are not disturbed. Writing ``RELEASE_DELAY`` during a
self-relink relinks every lane at the new delay, as for any relink. The
error pulses of a missed lane do not relink it, so the missed-start rule
above is unchanged.

A slip of k samples on the line (a converter sample lost or repeated
between the converter and the lane, with the converter's multiframe clock
unmoved) changes the fill by k. F is the fill that the lane held at its
start, within one entry by the phase of ``rx_clk``: up to 28 across the
release window, and 22 for a lane at zero skew with a converter lead of 63
and the reset value of ``RELEASE_DELAY``. A lane underflows when k samples
are lost and k reaches F, and overflows at the next write when k samples are
gained and F + k reaches 30. A slip of 32 samples or more is therefore
always caught by the buffer. A smaller slip that is not a multiple of 32
moves every later K28.3 and K28.7 by k frames, and the lane relinks at the
first that lands misplaced. The converter sends K28.3 in the last octet of a
multiframe, and K28.7 in the last octet of another frame, only where the data
allow it: unscrambled, where that octet equals the last octet of the frame
before; scrambled, where the scrambled octet is 0x7C (K28.3) or 0xFC (K28.7).
A misplaced character then comes with each K28.3 the converter sends, and
with a K28.7 only where it lands at the end of a multiframe. With random
samples that is about one multiframe in 128 (16,000 core cycles on average),
and with a constant quadrature sample it is the next multiframe (the deskew
simulation caught slips of one and two samples in 25 to 153 cycles that
way). A slip that keeps the fill in range and is followed by no misplaced
character is not seen, and the lane runs on with its samples k slots from
those of the other lanes. The same holds for a slip before the lane is
watched, until the next misplaced character, and for a slip of one octet
(10 line bits), which moves the characters into the first octet of the
frame. A single bit error that turns a data octet into K28.3 or K28.7 at a
misplaced position also relinks the lane.

A lane whose writer keeps losing or gaining samples (an ``rx_clk`` slower
or faster than the converter's) relinks each time the fill runs out or
reaches 30, or a character lands misplaced, each time flagged, and each
relink brings it back to F at the common latency. A lane whose line delay
keeps growing underflows once the delay has grown by F samples, and its
first entry then comes after its due release: it misses its start and stays
stopped under the missed-start rule until software relinks it. A lane whose
line delay keeps shrinking overflows once it has shrunk by 30 - F samples
and then holds 30 or 31 entries at its due release, so it starts, overflows
and relinks after every link-up, each time flagged, until it holds 32 and
misses its start.

In releases 1.0 to 1.2 a lane that stopped on an underflow or overflow
started again at any later release at which entry 0 was written and
synchronized, with whatever fill the link left it, and a misplaced K28.3 or
K28.7 gave only an ``st_code_error`` pulse. A lane whose line slipped
therefore ran on with its samples moved against the other lanes, and a lane
whose writer drifted kept overflowing or underflowing until its link was
reset or the block relinked.

Block timing
------------

A block is 1,024 core cycles. Blocks start on a ``bc_release`` cycle, so the
elastic buffer is read at block cycles 0, 4, ..., 1020, and block b receives
256 samples. Window b holds the 512 samples received during blocks b-2 and
b-1, oldest first. The forward transform of window b runs during block b and
its inverse during block b+1. The lane gives the window's 256 powers in block
b+2, at cycles L+1, L+3, ..., L+511 at its pins, where L is the package
constant ``POWER_LATENCY``.

The chirp coefficient for window position j (0 to 511) must be on
``bc_chirp`` at lane cycle (j + ``CHIRP_OFFSET``) mod 1024. The spectrum
coefficient for forward output sequence index k must be on ``bc_spec`` at
lane cycle (k + ``SPEC_OFFSET``) mod 1024. Both offsets are constants of the
package.

A lane marks a block's samples good when it read all 256 of them with the
link up, without an elastic buffer error and after ``bc_block`` started its
block count. Window b is valid when blocks b-2 and b-1 are both good, and the
flag travels with the window to its power frame. ``pw_valid`` is asserted
only for powers of valid windows. After an aligned start at block 0, the
first valid powers therefore leave in block 4. After a rejoin within block 0,
they leave in block 5.

Arithmetic
----------

The model in ``model/`` is bit-exact with the RTL. W is ``FFT_WIDTH`` (14).
``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` with an arithmetic shift, and
``sat(x)`` limits x to the W-bit two's complement range.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - Premultiplier
     - window sample x (8+8 bits) times chirp coefficient c:
       ``re = sat(rnd(xr*cr - xi*ci, 24-W))``,
       ``im = sat(rnd(xr*ci + xi*cr, 24-W))``
   * - Butterfly
     - ``sat(rnd(u + v, 1))`` and ``sat(rnd(u - v, 1))``, computed at full
       width, in every one of the nine stages
   * - Trivial rotation
     - in stages 2, 4, 6 and 8, the lower input v is multiplied by -j
       (``(vr, vi)`` becomes ``(vi, -vr)``) where its position in the group
       of 4D samples is 3D or above, D being the stage's span
   * - Twiddle
     - after stages 2, 4, 6 and 8, sample at position q = pD + r in its group
       of G = 4D samples (p from 0 to 3, r from 0 to D-1) is multiplied by
       ``exp(-j*2*pi*e/G)``, with e = r times 0, 2, 1, 3 for p = 0, 1, 2, 3.
       The factor is ``wr = floor(cos(2*pi*e/G) * 2^W + 0.5)``,
       ``wi = floor(-sin(2*pi*e/G) * 2^W + 0.5)``, and the product is
       ``sat(rnd(ar*wr - ai*wi, W))``, ``sat(rnd(ar*wi + ai*wr, W))``
   * - Spectrum multiplier
     - forward output y times spectrum coefficient s:
       ``sat(rnd(yr*sr - yi*si, 11))``, ``sat(rnd(yr*si + yi*sr, 11))``, a gain of 16
       on the Q1.15 coefficient
   * - Inverse frame
     - real and imaginary parts are swapped at the transform's input and
       output
   * - Power
     - ``re*re + im*im``; where 2W is above 24 it is ``rnd`` shifted by
       2W-24 and limited to 2^24-1
   * - Channel
     - inverse output sequence index k holds time index t = bitrev9(k); the
       powers of t = 256 to 511 are kept, as channel t-256

Stage s (1 to 9) has span D = 2^(9-s) and pairs positions n and n+D of each
group of 2D samples. The transform's output sequence index k holds bin
bitrev9(k), scaled by 1/512.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. Accesses to an
unmapped address, writes to a read-only register, and writes marked "stopped
only" while running are answered with SLVERR and have no effect. Reads of an
unmapped address return 0 with SLVERR. Bits that the table does not list
read 0, and writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43545301
     - identification
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``RUN``: writing 1 starts, writing 0 stops. A start while the
       integrators are being cleared, or before the multiframe clock is
       aligned, is refused with SLVERR and ``RUN`` stays 0
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 running, bit 1 clearing, bit 2 multiframe clock aligned, bit 3
       relinking (``bc_link`` held low, the 1,024 cycles after an alignment
       or an adopted SYSREF phase; a relink after a ``RELEASE_DELAY`` write
       does not set it), bit 4 draining
   * - 0x000C
     - ``INT_LENGTH``
     - RW, stopped only
     - 1
     - bits 15:0, windows in one integration period (1 to 65535; 0 reads
       and acts as 1)
   * - 0x0010
     - ``LANE_ENABLE``
     - RW, stopped only
     - 0xFF
     - bits 7:0, one per lane
   * - 0x0014
     - ``RELEASE_DELAY``
     - RW, stopped only
     - 64
     - bits 6:0, core cycles from the multiframe boundary to ``bc_release``.
       A new value relinks every lane that is up
   * - 0x0018
     - ``SEQ_DELAY``
     - RW, stopped only
     - 0
     - bits 9:0, core cycles by which ``seq_phase`` and ``seq_blank`` are
       delayed to match the samples
   * - 0x001C
     - ``LINK_CONFIG``
     - RW, stopped only
     - 0
     - bit 0, links are scrambled
   * - 0x0020
     - ``LINK_STATUS``
     - RO
     - 0
     - bits 7:0 link up, bits 15:8 lane running, one bit per lane
   * - 0x0024
     - ``ERROR``
     - W1C
     - 0
     - bits 7:0 elastic buffer error, bits 15:8 receiver error, one per
       lane; bit 16 SYSREF at a new phase while running
   * - 0x0028
     - ``SYSREF_COUNT``
     - RO
     - 0
     - bits 15:0 SYSREF edges seen, bits 31:16 of them at a new phase
   * - 0x002C
     - ``DROPPED``
     - RO
     - 0
     - bits 15:0, power frames not integrated because a drain was running.
       Frames that start after a stop are not counted
   * - 0x0030
     - ``PERIODS``
     - RO
     - 0
     - bits 15:0, integration periods read out since the last start. A
       period whose drain is still running at a start is not counted
   * - 0x1000 to 0x17FC
     - ``CHIRP[0..511]``
     - RW, stopped only
     -
     - chirp coefficient j at 0x1000 + 4j, ``{imag[31:16], real[15:0]}``
   * - 0x1800 to 0x1FFC
     - ``SPECTRUM[0..511]``
     - RW, stopped only
     -
     - spectrum coefficient of natural bin m at 0x1800 + 4m, same format

Table reads while running are answered with SLVERR and return 0. Each table
word holds two coefficients (even index in bits 31:0 of the macro word), and
the macro has no write mask, so a table write is a read, a merge under
``s_axi_wstrb`` and a write.

Requests that meet
~~~~~~~~~~~~~~~~~~

- One read and one write may be outstanding together. When both reach the
  core side in one cycle the read is served first, so a read and a write to
  one register or one table word return the value from before the write.
- Writes to the two coefficients of one table word in either order each
  keep the other coefficient, and a partial strobe changes only its bytes.
- A table write or read while running is answered with SLVERR and leaves
  the table unchanged.
- A write of ``RUN`` = 0 stops accumulation at once. A read-modify-write
  already begun completes, a drain in progress finishes, and the partial sums
  of the cut period are not read out. They are cleared at the next start.
- Writing ``RUN`` = 1 while running returns OKAY and changes nothing. A start
  while the links are being relinked is accepted.
- Register writes follow ``s_axi_wstrb`` byte by byte. A new error event
  wins over a W1C clear of the same ``ERROR`` bit in the same cycle.
- An access accepted before a core reset is answered with SLVERR and read
  data 0, even if the core side had already carried it out.
- A write of ``RELEASE_DELAY`` while stopped moves ``bc_release`` at once, so
  one release interval differs from 128 cycles, and every lane that is up
  relinks (section Elastic buffer and release).

Sequencer, integration and readout
----------------------------------

``seq_phase`` and ``seq_blank`` are sampled every core cycle and delayed by
``SEQ_DELAY``: a sample taken at the port in cycle t counts for the block
that holds lane pin cycle t + ``SEQ_DELAY``. Window b is discarded when the delayed ``seq_blank`` was 1 in
any cycle of blocks b-2 and b-1, or when the delayed ``seq_phase`` changed
within them. Otherwise its powers go to the ON sums when the phase was 1 and
to the OFF sums when it was 0.

A start clears all eight integrators and the period count (256 cycles, after
any drain in progress has finished). Block 0 is the first block after the
start on the block grid, every eighth ``bc_release``. Which release of the
eight is free, and the grid may move at a core reset, a ``RELEASE_DELAY``
write or an adopted SYSREF phase. The first period starts with the power
frame of window 2, which is block 4 after the start. A period is
``INT_LENGTH`` power frames. In each frame, each enabled lane's valid powers
are added to the 32-bit saturating sum of their channel. The header records
how many frames went to each sum and which enabled lanes missed a frame that
was integrated.

At the end of a period accumulation stops, and the readout streams one
header and 2,048 words, lane 0 channel 0 first and lane 7 channel 255 last
with ``ro_last``, clearing each word as it is read. ``ro_valid`` and
``ro_data`` are held while ``ro_ready`` is low. A power frame is taken or
dropped when it starts: frames that start while the drain runs are counted
in ``DROPPED`` and not integrated, and no frame is taken while a clear is
running or pending. The drain ends when the ``ro_last`` word is taken, and
the next period starts with the first power frame after that. Drain reads use
only the 512 cycles of each block outside the power window, so a drain takes
at least four blocks. The integrators take powers in lane cycles L + 2 to
L + 513. With ``ro_ready`` held at 1, a period's header leaves in lane cycle
L + 515 of the block of its last frame, and each block then carries 512
words, in lane cycles L + 517 to L + 1,028.

An enabled lane is marked in the header as having missed a frame when the
frame was integrated and the lane gave no valid power in it. ``DROPPED``
counts from core reset, ``PERIODS`` is cleared at a start, and every counter
wraps at 16 bits. ``SYSREF_COUNT`` bits 15:0 include the aligning edge.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 63:48
     - period number since the start, from 0
   * - header
     - 47:40
     - lanes that missed an integrated frame
   * - header
     - 39:32
     - 0
   * - header
     - 31:16
     - frames added to the ON sums
   * - header
     - 15:0
     - frames added to the OFF sums
   * - channel word
     - 63:32
     - ON sum
   * - channel word
     - 31:0
     - OFF sum

SYSREF and multiframe clock
---------------------------

After a core reset the multiframe clock is unaligned. The first SYSREF rising
edge aligns it, and ``bc_release``, ``bc_block`` and ``SYNC~`` deassertion
wait for that edge. The block's multiframe boundary is the cycle in which
``sysref`` is first high at the port for the aligning edge or an adopted one,
and every 128th cycle after it. After the edge ``bc_link`` stays low for
1,024 cycles, so that
every lane has finished code group synchronization when it rises and all
lanes deassert ``SYNC~`` in one cycle. Each later edge is counted. An edge at another phase is
counted separately and, while running, sets ``ERROR`` bit 16 and is not
followed. While stopped, an edge at a new phase is adopted: the multiframe
clock moves, and ``bc_link`` is held low for 1,024 cycles so that every lane
asserts ``SYNC~``, returns to code group synchronization and rejoins with
its first data multiframe in entry 0, which it starts reading at its due
release (section Elastic buffer and release).

Pass-through
------------

``cd_out_data`` and ``cd_out_valid`` are ``cd_in_data`` and ``cd_in_valid``
delayed by exactly two ``core_clk`` cycles. ``cd_out_valid`` is 0 while the
core side is in reset.

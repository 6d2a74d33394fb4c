Bissau-CTS plan
===============

Bissau-CTS is the eight-lane chirp-transform spectrometer back end of the
sounder ASIC. Each lane receives one JESD204B subclass 1 link from a pixel
ADC, premultiplies a 512-sample window by a chirp, convolves it with the
conjugate chirp by fast convolution, and delivers the powers of 256 channels
in every block of 1,024 core cycles. The top integrates the powers of all
eight lanes into ON and OFF sums for frequency switching and streams the sums
out at the end of each integration period. The ports, registers and
arithmetic are specified in the interface document. This plan gives the
architecture, the floorplan and clocking, and the derivation of the main
sizes and margins.

The block is built in ASAP7 at a core clock of 1.0625 GHz, on two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Routing layers
     - Cells (estimate)
     - SRAMs
   * - Lane
     - ``cts_lane``
     - ``u_lane0`` to ``u_lane7``
     - M1 to M5
     - 29,000 each
     - four 128x64 and two 64x64 two-ports
   * - Top
     - ``bissau_cts``
     - 1
     - M1 to M7
     - 13,000 own
     - ten 256x64 single-ports

The block holds 8 x 29,000 + 13,000 = 245,000 cells and 8 x 6 + 10 = 58
SRAMs. Every level keeps SLVT cells to at most 32% of its cells.

Rates
-----

A lane carries 5.3125 Gb/s of 8b/10b characters. One frame is two octets
(I and Q) and one complex sample, so the sample rate is
5.3125 Gb/s / 20 = 265.625 MS/s. This is the core clock divided by four, and
the lane takes one sample in every four core cycles (the common slot). A
multiframe of K = 32 frames is 32 samples and 128 core cycles. A block of
1,024 core cycles is 256 samples and eight multiframes.

The FFT runs every cycle. Cycles 0 to 511 of a block feed the forward pass
of the current window, and cycles 512 to 1023 feed the inverse pass of the
previous window, so one 512-point pipeline serves both directions at one
sample a cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``core_clk``
     - 1.0625 GHz
     - 941.176 ps
     - 28 ps
     - 8 ps
     - chip PLL
   * - ``axi_clk``
     - 531.25 MHz
     - 1,882.353 ps
     - 56 ps
     - 8 ps
     - PLL divided by two, synchronous with ``core_clk`` and timed both
       ways
   * - ``rx_clk0`` to ``rx_clk7``
     - 265.625 MHz
     - 3,764.706 ps
     - 113 ps
     - 8 ps
     - recovered by each PHY, frequency-locked to the core at unknown phase,
       asynchronous to the core and to each other
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - 300 ps
     - 8 ps
     - tester, shift mode only

The setup uncertainty is 3% of each period. Inside the lane the recovered
clock port is ``rx_clk``.

There are two modes. In ``func`` the test clock muxes pass the functional
clocks and the scan chains are closed. In ``shift`` (``test_mode`` = 1) the
test clock mux at every clock root passes ``scan_clk``, and the functional
clocks are blocked by case analysis on ``test_mode``.

Lane datapath
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
     - Memory
   * - Receiver
     - comma alignment over the 20-bit word, two 8b/10b decoders, code group
       synchronization, ILAS, optional descrambling, character replacement,
       frame and multiframe monitoring, ``SYNC~``
     - ``rx_clk``, ``SYNC~`` on ``core_clk``
     - flops
   * - Elastic buffer
     - 32 entries of one complex sample with Gray-coded write and read
       pointers. The writer restarts at entry 0 with the first data
       multiframe, and the reader follows the common multiframe count from
       ``bc_release``
     - write ``rx_clk``, read ``core_clk``
     - flops
   * - Overlap-save buffer
     - 512 samples of 8+8 bits in a ring, four samples a word. One sample is
       written every four cycles and the window is read at one sample a
       cycle
     - ``core_clk``
     - one 128x64 two-port
   * - Premultiplier
     - window sample times ``bc_chirp``, rounded to the FFT width
     - ``core_clk``
     - none
   * - FFT
     - 512-point radix-2² single-path delay feedback pipeline with nine
       butterflies and four twiddle multipliers. An inverse frame has its
       real and imaginary parts swapped at the input and output, so both
       directions use the same stages
     - ``core_clk``
     - delay lines of 256, 128 and 64 samples in one 128x64 and two 64x64
       two-ports, the shorter ones in flops
   * - Spectrum multiplier
     - forward output times ``bc_spec`` in the bit-reversed output order
     - ``core_clk``
     - none
   * - Bit-reversal buffer
     - one 512-sample frame, two samples a word. The addressing alternates
       between natural and bit-reversed order from frame to frame, so it
       works in place. A frame written in order goes in a word at a time,
       and one written bit-reversed a sample at a time with a half mask
     - ``core_clk``
     - two 128x64 two-ports
   * - Power detector
     - ``re*re + im*im`` of the inverse output, keeping window times 256 to
       511, which are the odd output cycles
     - ``core_clk``
     - none

Block schedule
~~~~~~~~~~~~~~

Window b holds the 512 samples received during blocks b-2 and b-1, oldest
first. The samples of block b cannot be in window b, because sample n of a
block leaves the elastic buffer near cycle 4n while the forward pass needs
window position 256+n at cycle 256+n. The forward pass of window b runs
during block b and writes the bit-reversal buffer. The inverse pass reads it
in natural order during cycles 512 to 1023 of block b+1, and the powers
leave the lane during block b+2 at cycles L+1, L+3, ..., L+511, where L is
``POWER_LATENCY``. The top integrates them in cycles L + 2 to L + 513 and
keeps the other 512 cycles of the block for the drain.

The transform's own delay is 511 cycles. Registers and SRAM read latency may
add at most 32 cycles, so the FFT latency must stay at or below 543 cycles.
The planned extra is 23 cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - butterfly output registers, one per stage
     - 9
   * - twiddle multipliers, three stages each
     - 4 x 3 = 12
   * - input and output registers
     - 2
   * - total beyond 511 (``FFT_LATENCY`` = 534)
     - 23
   * - spare
     - 32 - 23 = 9

SRAM read latency inside a delay line is absorbed by its read address
offset and adds nothing. With ``CHIRP_OFFSET`` = 3 the package gives
L = ``CHIRP_OFFSET`` + ``FFT_LATENCY`` - 505 = 32, and every cycle added to
the FFT moves L by one. The power window of cycles L + 2 to L + 513
therefore stays within one block for any FFT latency inside the allowance.

A lane marks its powers invalid after a core reset, a start or a rejoin, and
the valid flag travels with each window. The first valid window after an
aligned start at block 0 is window 2, whose powers leave in block 4. After a
rejoin within block 0 the first complete block is block 1, so the first valid
window is window 3 and its powers leave in block 5.

Chirp transform
~~~~~~~~~~~~~~~

Let x[j] be the window sample at position j (0 to 511). The chirp and
spectrum tables are

.. math::

   c[j] = e^{-j\pi j (j-255)/256}, \qquad
   h[n] = e^{j\pi n^2/256} \text{ for } n < 256, \quad h[n] = 0 \text{ for } n \ge 256,

   S[m] = \sigma \sum_{n=0}^{511} h[n]\, e^{-j 2\pi n m / 512}.

The premultiplier forms a[j] = x[j] c[j]. The forward pass, the spectrum
multiplier and the inverse pass give the circular convolution

.. math::

   y[t] = \frac{\sigma}{512} \sum_{n=0}^{255} h[n]\, a[(t-n) \,\mathrm{mod}\, 512].

The filter has 256 taps, so no term wraps for t from 255 to 511, and the
outputs at t = 256 to 511 are the valid outputs of overlap-save. Since
c[t-n] h[n] = c[t] exp(j 2 pi n (t - 127.5)/256), output t = 256 + k is

.. math::

   y[256+k] = \frac{\sigma}{512}\, c[256+k] \sum_{n=0}^{255} x[256+k-n]\, e^{j 2\pi n (k+128.5)/256}.

Its power is the power of the 256-point DFT of window positions k+1 to
k+256 at (k - 127.5)/256 of the sample rate. The chirp c[256+k] has unit
magnitude, so no dechirp is needed. Consecutive windows are 256 positions
apart, so every channel sees every sample once. Channel k lags channel 0 by
k samples.

The channels are offset by half a channel from DC. The band edges at ±fs/2
are then channel edges, and each channel lies inside the band with 128
channels on either side of DC. A tone at DC falls between channels 127 and
128. The offset also lets the link tests see a shift of one multiframe. With
channels on multiples of 1/256, the powers of a pattern that repeats every
64 samples would not change when the pattern moves by 32 samples.

H[m] = S[m]/sigma has a magnitude of 16 at even m, and up to 21.5 at odd m.
sigma is the inverse of the largest magnitude of H, so no coefficient exceeds
unit magnitude and the largest component is 32767. Coefficients are rounded
to Q1.15 with a full scale of 32767, and both tables are the same for every
FFT width.

FFT width
~~~~~~~~~

``FFT_WIDTH`` sets the word width of every stage from the premultiplier to
the power detector and moves the lane's size most. The plan allowed 10 to 14
bits and set the width at the first synthesis to come nearest 29,000 cells
per lane. That synthesis gave 22,179 cells at 12 bits and 26,545 at 14, so
the width is 14. Two complex samples of 14+14 bits still fit in one 64-bit
SRAM word.

Signal levels
~~~~~~~~~~~~~

The premultiplier scales an 8-bit sample by about 2^(W-9), both passes scale
by 1/512 and the spectrum multiplier by sigma, so a tone of amplitude A on a
channel centre gives an output magnitude of about A sigma 2^(W-10), before
the spectrum multiplier's gain of 16. At W = 12 and without that gain it is
0.19 A, and a full-scale tone gives a power of about 580.
Noise-like input is spread over the band by the chirp, and both passes lose
4.5 bits on it. The reference model gives the following powers for one
window. The noise rows are means over all channels and three windows.

.. list-table::
   :header-rows: 1

   * - Input (8-bit I and Q)
     - W = 12
     - W = 14
     - W = 12, spectrum multiplier rounded by 11 bits
   * - tone of amplitude 127 on channel 40, peak channel
     - 578
     - 570
     - 144,185
   * - tone of amplitude 127, largest other channel
     - 2
     - 0
     - 5
   * - Gaussian noise, sigma 20 LSB
     - 0.87
     - 0.07
     - 28.2
   * - Gaussian noise, sigma 40 LSB
     - 1.17
     - 0.46
     - 107.9
   * - zero input
     - 0
     - 0
     - 0

Note that at W = 12 noise at usual ADC levels would lie at the rounding
floor with a spectrum multiplier rounded by 15 bits, since noise of sigma
5 LSB already gives a mean of 0.69, and the ON and OFF sums of a noise
spectrum would mostly hold rounding. The spectrum multiplier is therefore
rounded by 11 bits (a gain of 16). That raises the mean power of sigma 20
noise from 0.87 to 28, and the model saw no saturation with it, even for
full-scale binary noise.

Top datapath
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - Clock and test control
     - test clock muxes for ``core_clk`` and ``axi_clk``, reset
       synchronizers, scan routing
     - none
   * - AXI4-Lite slave
     - 32-bit data, 16-bit byte address, one read and one write
       outstanding, on ``axi_clk``
     - none
   * - Registers
     - control, integration length, lane enables, release delay, sequencer
       delay, status and counters, on ``core_clk``
     - flops
   * - Tables
     - chirp and spectrum tables, 512 coefficients of 16+16 bits each, two a
       word. A write is a read, a merge under ``s_axi_wstrb`` and a write,
       because the macro has no write mask
     - two 256x64 single-ports
   * - Broadcast
     - reads both tables at one coefficient a cycle and drives ``bc_chirp``,
       ``bc_spec``, ``bc_block``, ``bc_release`` and ``bc_link`` to all lanes
       through pipelines of equal depth
     - none
   * - SYSREF and multiframe clock
     - samples ``sysref``, keeps the local multiframe clock of 128 cycles and
       issues ``bc_release`` at each boundary plus ``RELEASE_DELAY``
     - none
   * - Sequencer flags
     - delays ``seq_phase`` and ``seq_blank`` by ``SEQ_DELAY`` and classifies
       each window as ON, OFF or discarded
     - flops
   * - Integrators
     - per lane, adds each valid power into the 32-bit saturating ON or OFF
       sum of its channel by read-modify-write
     - eight 256x64 single-ports, one word {ON, OFF} per channel
   * - Readout
     - at the end of a period, streams a header and 2,048 words, clearing
       each word as it is read
     - none
   * - Pass-through
     - continuum detector bus of 128 bits and valid, two register stages
     - none

The integrator of a lane reads a word in one cycle and writes it in the
next, on every cycle of the power window. The drain uses the other 512
cycles of the block and starts after the last write of the period. After a
core reset the eight integrators are written with zeros in parallel, which
takes 256 cycles, and a start is refused until then.

Elastic buffer and release
--------------------------

Every lane reader advances on the common four-cycle slot from entry 0 at
``bc_release``. The synchronized write pointer only starts a lane and flags
underflow or overflow. The release point must satisfy two conditions, stated
in core cycles from the first write of the earliest lane:

* The latest lane has written its first entry and that entry is visible
  through the pointer synchronizer. Sixteen ``rx_clk`` cycles of skew are
  64 core cycles. The pointer register adds one ``rx_clk`` cycle (4), the
  two-flop synchronizer up to 3 cycles including clock phase, and the start
  flag one more, so the release must be at or after cycle 64 + 4 + 3 + 1 =
  72.
* The earliest lane has not written entry 0 again. It wraps after
  32 x 4 = 128 cycles, and the entry read at the release must be stable for
  the cycle in which it is captured, so the release must be at or before
  cycle 127.

The release window is therefore cycles 72 to 127, about 55 core cycles wide.
``RELEASE_DELAY`` (reset 64, at most 127) sets the release from the
multiframe boundary. It must be chosen for the link latency of the system
so that the release falls inside this window. The deskew simulation checks
the window with 20 resets, random lane skew up to 16 ``rx_clk`` cycles and
random clock phases, and requires all lanes to release on one core cycle at
equal latency.

A rejoined lane writes its first data multiframe into entry 0 again, and the
common reader reaches entry 0 at the same multiframe phase as before. The
lane starts reading again at a later ``bc_release``, and its samples line up
with those of the other lanes.

Late-lane ECO (release 1.1)
---------------------------

Release 1.0 started a lane at the first ``bc_release`` at which its first
entry was written and synchronized. A lane whose entry came after the
common release therefore started one multiframe later, with a latency 128
cycles longer and no error, and no bound on the fill can tell it from an on
time lane (design review, Late-lane ECO). Release 1.1 fixes the release by
the link-up instead.

The transmitter starts its ILAS at the first of its multiframe boundaries
after it has seen ``SYNC~`` deasserted, and its first data multiframe 512
cycles later. ``SYNC~`` deasserts only at the lane's multiframe phase, so for
a given converter lead the first sample arrives a fixed time after the
deassertion, plus the lane's skew and link latency. At the reset value of
``RELEASE_DELAY`` the on-time lanes of 1.0 started 695 cycles after
``SYNC~`` deasserted, at the first release after the fifth multiframe
boundary. Release 1.1 makes that release the only one at which a lane may
start after a link-up. Counting boundaries rather than releases keeps the
due release where 1.0 put it for every value of ``RELEASE_DELAY``, since a
release always follows its boundary by the delay. The count needs three
flip-flops, and the verdict two (taken, missed).

At the due release the lane needs entry 0 written and synchronized (the
latest lane's condition of the window above) and fewer than 32 entries seen
written (the earliest lane's condition). The second bound is the buffer's
size, not a threshold between late and on-time lanes: a lane at the upper
edge of the window holds about 28 entries, and a lane with 32 has lost entry
0 whatever the synchronizer shows. A lane that fails either condition misses
its start, flags it at every release, and waits for its next link-up.
Because the verdict is taken once, the 6-bit pointer copy may wrap
afterwards without effect. Restarts after an ordinary underflow or overflow
keep the rule of 1.0, so a lane that started correctly and then lost an
entry resumes at its own latency.

``RELEASE_DELAY`` is written only while stopped, but links stay up then, so
each lane keeps the multiframe phase of the last ``bc_release`` (seven
flip-flops and a valid bit) and relinks when a release comes at another
phase. The phase is counted from the cycle in which ``bc_link`` rises, which
is phase 0, so a release in that cycle (``RELEASE_DELAY`` 6, where both
reach the lane 7 cycles after the block's multiframe boundary) is kept at
phase 0 like every later one. The broadcast reaches all lanes at equal
depth, so every lane that is up relinks in the same cycle, and all of them
take the new delay's due release together.

Release 1.1 made the change as a functional ECO on the released lane
database, as described in the run record (``runs/eco_late_lane.rst``), with
the RTL and test changes as patches on a copy of the frozen tree. The lane
kept its ports, so the top's layout of 1.0 was kept unchanged and judged
again around the ECO'd lane. Release 1.2 folds the change into the design's
own RTL (next section); 1.1 is built from its own commit.

Tape-out base (release 1.2)
---------------------------

Release 1.2 is the base for tape-out: the RTL of 1.1 as the design's own
RTL, a pool of spare cells in both levels, and a new layout of both levels
on the floorplans, dies, budgets, grids and clock plans of 1.0. A later fix
is then a metal-only change that the frozen check holds to the base layers.

Fold
~~~~

The late-lane patches (RTL, lane and top benches, deskew bench, link unit
test and its transmitter model) are folded into ``rtl/``, ``tb/`` and
``tests/unit/``. The folded trees equal the patched copy that ``make
eco_src`` wrote at release 1.1 (commit c0704c1), file for file: of the 145
files in the three folders, ``diff -r`` against that copy found no
difference. The eight files that the patches changed, with the first 16
hexadecimal digits of the SHA-256 of both the folded file and the patched
copy:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (both)
   * - ``rtl/cts_elastic_buffer.sv``
     - ``ccd5d3e27ccb1a62``
   * - ``rtl/cts_lane_link.sv``
     - ``4889bd425b7b8fa1``
   * - ``rtl/cts_rx_descrambler.sv``
     - ``07536a8c3c352362``
   * - ``tb/bissau_cts_tb.sv``
     - ``d925746e931671a4``
   * - ``tb/cts_lane_tb.sv``
     - ``cb84480b538ac5c9``
   * - ``tb/deskew_tb.sv``
     - ``34438a81cecc7d85``
   * - ``tests/unit/link_tb.sv``
     - ``ccc79ce64dd32952``
   * - ``tests/unit/link_tx_model.sv``
     - ``57995fc449464880``

To repeat the comparison: check out c0704c1 in a work tree, run ``make
eco_src`` there, and compare ``build/eco/src/{rtl,tb,tests}`` with this
tree's folders.

The patches no longer apply to the folded tree, so the same change takes the
build of 1.1 out of the tree: the patches, the ECO's make include, stage
scripts and helper scripts, its two sign-off configurations and designs,
and its steps in CI and ``make signoff``. The lane's sign-off configuration
takes over the missed-start bench run (``+test=late_start``) that only the
ECO configuration ran; the top's bench runs were the same in both. CI runs
the unit benches of ``tests/unit``. The RTL freeze moves to the fold.

Spare pool
~~~~~~~~~~

A fix after tape-out changes only the metal layers, so every gate and flop
that it may need must already stand in the base layers. Each level holds a
pool of spare clusters. A cluster holds the kinds that small logic fixes
use, in RVT, the threshold voltage of most of the design's cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - low (CLK, D, SI, SE)
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - high
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - high
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - high
   * - strong buffer
     - ``BUFx8_ASAP7_75t_R``
     - 1
     - low
   * - hold buffer
     - ``HB1xp67_ASAP7_75t_R``
     - 1
     - low
   * - tie cells
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - drive the cluster's inputs

A cluster is 15 cells: 2 flops, 11 gates and 2 tie cells, 7.24 um of row
(1.95 um²), laid out in a footprint of 72 sites on two rows (3.89 x
0.54 um). Flops, tie cells and inverters take the lower row, the other
gates the upper one. Each cluster's inputs are split between its two tie
nets (16 and 14 pins), and every output is left open. A metal-only change
cannot add a hold buffer, so each cluster holds the library's own.

The clusters are created after the scan chains are stitched and the cells
are placed globally, and before detailed placement, which then legalizes the
design's cells around them. They are FIRM from then on, gates and tie cells
are ``dont_touch``, and the flops are left free, because the tree builder
stops on a ``dont_touch`` flop. The flops are clocked by their tie net, so no
spare joins a chain or a tree. Each grid point takes the legal footprint
nearest to it, clear of taps, macros, fences and other clusters, within
half the larger grid pitch, and a point with no such footprint is dropped.
Every back-end stage compares the spares' cells, places, orientations,
status and nets before and after it, and stops if any differ.

From release 1.4 each cluster's tie nets are wired on M1 to M3 alone, so
that a metal-only change can cut a branch off any of them and free any spare
kind while M4 and above stay as they are. In one routing pass with all nets
the router took every tie-low net over its cluster's flops on M4 (48 of 48
in the lane, 29 of 29 in the top of 1.2). The route stage therefore routes
the tie nets first in a pass of their own, limited to M3, with every other
net marked special, and then routes the rest around them. The route and ECO
stages stop if a tie net has a wire or via above M3, and the spare report
checks the same.

Three rules size the pool: at least 1% of the level's placed cells, no
standard cell farther than a reach from a cluster's centre in a straight
line (15 um in the lane, 40 um in the top's rows), and in the lane's link and
elastic-buffer region enough spares for a change the size of the late-lane
ECO mapped onto the spare kinds. That ECO added 14 flops and 214 gates in
the region and changed 37 registers' logic, so the region needs at least 16
flops and about 250 gates, which is 23 clusters of 11 gates.

.. list-table::
   :header-rows: 1

   * - Level and region
     - Extent
     - Grid
     - Pitch
     - Half diagonal
   * - lane, link
     - south 28% of the core (57.13 x 54.36 um), every link and
       elastic-buffer register of 1.0 lies below 52 um
     - 6 x 4
     - 9.52 x 13.59 um
     - 8.3 um
   * - lane, rest
     - 57.13 x 139.77 um
     - 3 x 8
     - 19.04 x 17.47 um
     - 12.9 um
   * - top, south strip
     - rows under the lanes (572.51 x 13.97 um)
     - 9 x 1
     - 63.61 x 13.97 um
     - 32.6 um
   * - top, north strip
     - above the lanes, up to the SRAMs' edge (572.51 x 72.71 um)
     - 10 x 2
     - 57.25 x 36.35 um
     - 33.9 um

On a regular grid no point is farther from a grid point than half the
diagonal of a cell of the grid. The margin below the reach (about 2 um in
the lane, 6 um in the top) takes a cluster that moves off its grid point at
an SRAM's edge or a tap. The lane's grid over the rest of the core has three
columns, since two would leave 14.3 um along the rows alone. The top has
rows only in its south and north strips, so each strip has a grid of its
own, and the north grid's rows stand above the broadcast stages' fences.

Every grid point found a footprint. The lane has 48 clusters (24 in the
link band, 24 above it) and the top 29 (9 in the south strip, 20 in the
north), which the spare report of each final layout counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - clusters, cells
     - 48, 720
     - 29, 435
   * - share of the level's own placed cells (at least 1%), 1.2 / 1.4
     - 2.51% of 28,656 / 2.44% of 29,560
     - 2.90% of 15,002 / 2.88% of 15,109
   * - farthest design cell from a cluster centre, 1.2 / 1.4
     - 12.7 / 12.8 um (15 um)
     - 36.1 / 35.7 um (40 um)
   * - link band: flops, gates
     - 48, 264 (at least 16, about 250)
     -
   * - core utilization with the spares, 1.2 / 1.4
     - 55.8% / 56.7%
     -

The lane's spares take 0.85% of its core, less than a point of utilization.

Layout
~~~~~~

Both levels are laid out again on the floorplans, budgets, grids and clock
plans of 1.0. The dies are fixed figures in the level settings (lane
59.292 x 196.29 um, top 574.668 x 287.28 um) rather than derived from the
synthesized area, because the lane's derived core moves by a row and a site
for a few square microns of cells and would break the outline goals. The
lane's core of 57.132 x 194.13 um is 1,058 sites by 719 rows. The scan
chains are stitched again by location and come out balanced (lane 2 x 2,572
flops, top 16 chains of 112 or 111 own flops ahead of a lane chain).

The port budgets count from the register nearest each clock's mean arrival.
Sign-off chooses it with one corner loaded, and the flow, which loads the
slow and fast corners together, chose one register for both, which lay
6.1 ps from sign-off's slow choice on the top of 1.0. The flow now gives the
setup side of each budget the register nearest the mean at the slow corner
and the hold side the one nearest it at the fast corner. A slack that ends
more than 10 ps below 1.1's, or a skew more than 10 ps above it, is
explained in the run record.

Self-relink, a metal-only change (release 1.3)
----------------------------------------------

Releases 1.0 to 1.2 restart a lane that underflows or overflows at any later
release, with whatever fill its link left it, and a misplaced alignment
character only flags a code error. A lane whose line slips (a converter
sample lost or repeated between the converter and the lane) therefore runs
on with its samples moved against the other lanes, which breaks the equal
latency of the specification until the block is relinked (design review,
L5). Release 1.3 relinks such a lane by itself, as the interface document
states under Self-relink, and makes the change in the metal layers of the
1.2 lane alone, on its spare pool.

Logic
~~~~~

The change needs no flip-flop. Four conditions change:

- ``relink``, an ``st_eb_error`` pulse of a lane that has not missed its
  start, clears ``sync_allowed`` for one cycle, so ``SYNC~`` is asserted and
  its hold count restarts as for a lost link. A missed lane's pulses come
  with ``missed`` set and leave it alone.
- A misplaced K28.3 or K28.7 in the data phase (``align_error``) is passed to
  the read side as an overflow, through the existing pulse synchronizer, so
  the alignment monitor acts in the ``rx_clk`` domain and no crossing is
  added. The overflow path is taken only while the lane is watched.
- ``start`` needs ``decided`` clear, so a lane starts only at its due
  release. This closes the two cycles after an error stop in which 1.2 still
  restarted (design review, E3).
- ``SYNC~`` is released only once ``link_up`` has fallen. An ``rx_clk`` that
  stops with a slip of more than 16 words leaves ``cgs_done`` and
  ``link_up`` as they were through the 64-cycle hold, and without this term
  the lane deasserted ``SYNC~`` for a cycle at the next link-up phase and
  relinked twice (the deskew trials "33 lost, every lane" and "random slip
  4" on the first form of the change).

On the gates of the 1.2 lane these were nine spare cells (the change's
gate list at commit 33edcf1): an XOR2 of the start condition with
``decided`` (which holds the old start or'ed with ``decided``), a NAND2 and an
AOI22 that clear ``cgs_done`` into ``sync_allowed`` on a relink, two NAND2
that gate the release term with ``link_up``, and an AOI22, an OAI22 and two
NAND2 that or the alignment monitor's finding into the overflow comparison.
Every tie-low net of the 1.2 pool had M4 wiring, so only spare kinds tied
high were used: a NAND2 with one input left high inverts, and an AOI22 with
two inputs left high is a NOR2 (from release 1.4 every tie net lies on M1 to
M3). The patched RTL was synthesized with the settings of 1.2, and the
sign-off equivalence check proved the changed lane equal to that netlist.

Spares and wires
~~~~~~~~~~~~~~~~

The mapping script of release 1.3 placed each gate on a spare of its kind
in the link region, nearest first and then improved by swaps while the
total distance to the cells and nets that it joins fell, and wrote the spare
map. It used clusters 06, 07 and 12. A net that only gains a spare input is tapped: its
wires stay as they are and it gains a branch routed from a pin on its own
nearest M2 or M3 wire. A net that loses a pin is routed again whole, so it
must be wired on M1 to M3 alone, which the script checks from the 1.2 layout.
The stage routes in a scratch session in which every other net is special
wiring, on M2 and M3 alone, and splices the new wires into the patched
layout. The spare map gives 26 nets with new wires (10 tapped, 4 that lose a
pin, 3 tie-high nets of the clusters used, 9 new), which is the bound of the
changed lane's ``nets_rerouted`` goal, set before the first sign-off run. No
cell is added, removed, resized or moved.

Sign-off
~~~~~~~~

The changed lane's configuration of release 1.3 held the frozen check
against the 1.2 lane built in the same run (ports, pins, pin order, outline, placement, base
layers and clock tree, with M4, M5, V3 and V4 held), so the change costs the
masks of M1 to M3 and the vias below M3. The top keeps its 1.2 netlist and
layout byte for byte and is timed again with the changed lane's views; its
configuration holds the netlist, since the frozen check refuses a start
equal to the final layout, and ``make signoff`` compares the layout. Both
configurations keep the margins of 1.2 as goals.

Power recovery (release 1.4)
----------------------------

Release 1.4 is a new tape-out base of both levels, built from the RTL of
1.3, that draws at least 10% less power at each level while the block runs,
at the same clock, with the same function, and as a drop-in for the chip:
the same dies, pins, port budgets, constraints and clock arrivals.

Fold
~~~~

The self-relink patches of release 1.3 (RTL, lane and top benches, deskew
bench and its RTL bind, link unit test) are folded into ``rtl/``, ``tb/``
and ``tests/unit/``. The folded folders equal the patched copy that ``make
eco_src`` wrote at release 1.3 (commit 33edcf1), file for file (``diff -r``
over the three folders found no difference), and every file of the locked
bench equals its locked copy (``signoff lock``: 0 of 76 locked files missing
or changed). The nine files that the patches changed, with the first 16
hexadecimal digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``rtl/cts_elastic_buffer.sv``
     - ``8e63c6e61933c5b5``
   * - ``rtl/cts_lane_link.sv``
     - ``6b012ce0bd8c2051``
   * - ``rtl/cts_rx_framer.sv``
     - ``8d044d9ccbf20279``
   * - ``tb/bissau_cts_tb.sv``
     - ``f07fd2a78d591531``
   * - ``tb/cts_lane_tb.sv``
     - ``1262f31d45aec3b9``
   * - ``tb/deskew_probe.sv``
     - ``7a90117cbb123515``
   * - ``tb/deskew_tb.sv``
     - ``3f4be40485bb006b``
   * - ``tb/deskew_bind_rtl.sv``
     - ``193eeae49b99dd03``
   * - ``tests/unit/link_tb.sv``
     - ``60205c0fb3179757``

The bench of 1.3 is locked from here on: every file of ``tb/`` except the
two deskew bind files, and the generated files of ``tests/cases`` (the hex
vectors and ``fft_manifest.txt``). The bind files only connect the probe to
the elastic buffer's registers by name; they change only to follow a
register's new name or mapped type, with the same probe points, and each
such change is stated in its commit and in the record. The hand-written
fault cases of ``tests/cases`` and its README stay the project's. One
pending list, ``signoff/pending``, serves both levels.

The patches no longer apply to the folded tree, so the build of 1.3 leaves
with them: ``eco/``, the ECO's make include, stage scripts and mapping
scripts, its two sign-off configurations and designs, its steps in CI and
``make signoff``, ``make signoff-1.2``, and the paths of the hand-off and
spare make files that named the changed lane. The lane's sign-off
configuration takes over the self-relink bench run (``+test=self_relink``)
that only the ECO configuration ran; the top's bench runs were the same in
both. CI runs the deskew trials on the RTL. The mask note script and the
spare map support of the spare report and the hand-off stay, for a later
metal-only change. The RTL freeze moves to the fold.

Measurement and baseline
~~~~~~~~~~~~~~~~~~~~~~~~

Power is judged by the sign-off power check on the running part of the
workload (``power.from_ns`` in both configurations): from the core clock
edge at which the last lane takes its first ``bc_block`` (8,624.937 ns, all
eight lanes on the same edge, ``scripts/power_window.sh``) to the end of the
run (34,697.630 ns), 27,702 core cycles. Mode and corner are the check's
defaults (``func``, typical). The first quarter of the run loads the tables
and brings the links up, and a figure over it could be lowered by idle
gating alone.

The baseline is that check on the layouts of release 1.3, built from commit
33edcf1 (``scripts/power_baseline.sh``, record in
``runs/power_baseline_1_3.rst``). The goals are 10% below it, at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Running window
     - Whole run (1.3 release)
     - Goal, ``power_mw`` max
   * - ``cts_lane``
     - 46.101 mW
     - 43.562 mW
     - 41.49 mW
   * - ``bissau_cts``
     - 394.240 mW
     - 372.86 mW
     - 354.81 mW

Breakdown
~~~~~~~~~

``scripts/power_breakdown.py`` splits a sign-off power run by group and by
design unit from its per-instance table, the macro Liberty and the
workload's activity (``runs/power_breakdown_cts_lane_1_3.txt`` and
``runs/power_breakdown_bissau_cts_1_3.txt``). In the running window the lane
draws:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - SRAM macros, Liberty power
     - 19.06
     - 41.3%
   * - SRAM charge, six two-ports at 1.5 mW
     - 9.00
     - 19.5%
   * - register clock pins (core_clk 5.41, rx_clk 0.23)
     - 5.63
     - 12.2%
   * - combinational logic
     - 4.39
     - 9.5%
   * - registers without their clock pins
     - 2.82
     - 6.1%
   * - clock tree, gates and muxes
     - 2.61
     - 5.7%
   * - buffers and inverters (repair 1.01, hold 0.26)
     - 2.59
     - 5.6%

Each clock edge at an SRAM port costs 1.345 pJ, so a port clocked every
cycle draws 2.858 mW. The FFT's three SRAM delay lines draw 14.72 mW of the
19.06, leakage included (their units 4.92, 6.55 and 6.18 mW with logic): the write ports of
the 256- and 128-sample lines are clocked on 100% of the cycles and their
read ports on 50%, and the 64-sample line clocks both ports on 100%. The
two bit-reversal SRAMs clock each port on 25% of the cycles (1.43 mW each)
and the overlap SRAM its write port on 25% and its read port on 12.5%.

The block draws 394.240 mW in the window: eight lanes at 46.101 mW each
(368.81 mW), the top's ten SRAM charges (10.00 mW) and the top's cells and
SRAM ports (15.43 mW). Cells and charges together, 25.43 mW, are 6.5% of the
block, so the block's goal is met through the lanes: with the top
unchanged they must fall by 10.7%, to 41.17 mW each.

Recovery items
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cause (breakdown figure)
     - Change
     - Estimated saving
     - Cost
     - Proved by
   * - R1, delay-line words written once
     - write ports of the 256- and 128-sample lines clocked on 100% of the
       cycles (2.858 mW each), though each 64-bit word holds two samples
       and is written twice with a half mask
     - the sample of an even slot waits one cycle in a register and goes in
       with the odd one, so each word is written once, at odd slots
     - 1.429 mW a line, 2.86 mW a lane
     - 28 flops a line (loaded every other cycle) and their clock pins,
       about 0.04 mW; no latency change; the write data gains a register
       stage, which shortens its path to the macro
     - unit test ``tests/unit/delay_ram_tb.sv`` (each port clocked on half
       of the cycles); locked bench; sign-off power
   * - R2, 64-sample line packed two to a word
     - both ports of the 64-sample line clocked on 100% of the cycles
       (5.716 mW, 12.4% of the lane)
     - the line keeps two samples to a word as the longer lines do, in 32 of
       its 64 words, and each port is clocked every other cycle; the macro
       and its organisation stay as they are
     - 2.86 mW a lane
     - 28 flops for the held sample, one for the half select, a 28-bit
       two-way select at the output; about 0.05 mW
     - as R1
   * - R3, bit-reversal words paired at the ordered port
     - the two bit-reversal SRAMs clock each port on 25% of the cycles
       (2.85 mW for the four ports), one sample an edge, though one port of
       every frame runs through the addresses in order
     - a frame written in order goes in a word at a time, the even sample
       waiting a cycle; a frame written bit-reversed is read a word at a
       time, the macro holding the word
     - a quarter of the edges, 0.71 mW a lane
     - 28 flops for the held sample and a select on the write word; about
       0.03 mW
     - unit test ``tests/unit/bitrev_tb.sv`` (port clocks per frame); locked
       bench; sign-off power
   * - R4, spare tie nets on M1 to M3
     - not a power item (``Spare pool``)
     - tie nets routed first, limited to M3
     - none
     - 46 vias more in the lane
     - spare report, ``make spare_faults``
   * - R5, the top's tree held in its short form
     - not a power item (``The top's clock tree`` below); the held tree has
       126 ``core_clk`` tree cells against 221
     - a buffer for the two far sysref registers, a fixed pad at the root
     - none counted; the top's tree draws 0.06 mW less
     - 2 cells
     - tree-form record, clock arrival check

The three RTL items save an estimated 6.43 mW a lane less about 0.16 mW for
their own flops, so the lane should draw about 39.8 mW in the window
(-13.6%), and the block about 344.1 mW (-12.7%), eight lanes' saving of
50.2 mW with the top's cells and charges (25.43 mW in the window)
unchanged. Estimates are set beside the
measured savings in ``runs/power_recovery.rst``.

Judged and not taken, with their figures:

- Register clock pins (5.41 mW at core_clk). Most of the lane's registers
  are FFT pipeline and register delay lines that take new data every cycle
  while the block runs. Rebuilding the 32- and 16-sample register lines as
  rings with gated rows could save an estimated 1 to 1.5 mW, at about 1,000
  cells of read multiplexers and 48 new clock gates. Kept in reserve.
- The elastic buffer's sample registers, loaded one cycle in four: the
  whole buffer draws 0.33 mW, and gating would rename the registers that
  the deskew probe binds to.
- The overlap SRAM's write port could take four samples at once, an
  estimated 0.53 mW, but a word would then be written whole where a sample
  is missing, which changes what a stopped lane leaves behind. Not taken.
- The lane's tree (2.49 mW): its skew of 12.3 ps is far inside 60 ps, but
  the switching is mostly the registers' own pin load, and a longer tree
  would move the ``rx_clk`` arrival that the chip is timed to.
- Repair and hold buffers (1.27 mW), leakage (0.80 mW): small, and tied to
  the timing floors.
- The inverse pass's discarded outputs: they are interleaved with the used
  ones through the pipeline, so only the last stages (0.56 mW for stages 8
  and 9 with logic) could be held on them.

Margins and floors
~~~~~~~~~~~~~~~~~~

Margins may be spent on power only by a listed item, down to +15 ps setup
and +5 ps hold at each level and in flat timing. Both configurations carry
these floors as goals, the flat timing script checks them, and every repair
stage of each level repairs setup with a margin of 20 ps, 5 ps above the
floor, and hold with 10 ps (20 ps at the top's ECO stage).

The top's clock tree
~~~~~~~~~~~~~~~~~~~~

The tree builder switched between a short form (about 13 levels) and a long
one (18 to 24 levels, up to about 150 ps longer) on a change as small as one
register moved by two sites (``runs/top_tree_1_2.rst``). The cause is the
two sysref registers in the south strip, 200 um down the centre channel from
every other ``core_clk`` sink: their branch ties with the rest of the tree,
and where the builder's estimate puts it later, the whole tree hangs from
the top of the channel. A buffer at the top of the channel now drives those
two registers, and the tree then keeps one form from ten slightly moved
placements (``runs/top_tree_form.rst``), which ``scripts/tree_form.sh``
checks on each level's own placement. That form is shorter than the tree of
1.2 and 1.3, so ``core_clk`` is padded at its functional mux input by a
fixed chain of the tree's buffers, and ``axi_clk`` stays balanced to it.
The chain was sized on routed trials of the 1.4 top, measured by the
clock arrival check in sign-off's extraction. With one BUFx4f the port
registers' mean ``core_clk`` arrival is 7.6 ps early at SS and 2.1 ps at FF
(``axi_clk`` 7.0 and 2.0 ps); with two it is 13.1 ps late at SS and 10.0 ps
at FF, so the chain has one. The flow's own extraction, without the via
resistances that sign-off sets, read this tree about 8 ps earlier, and the
trials are judged in sign-off's. The lane's tree held its form with the
present settings. Release 1.5 replaces the chain by a target at each root
and holds the top's form by the size of its leaves (Clock distribution).

Clock arrival
~~~~~~~~~~~~~

The chip clocks its registers that face the block late by the block's mean
clock arrival, so each clock's mean arrival at the block's port registers
stays within 10 ps of 1.3's at SS and at FF (``scripts/clock_arrival.py``
against ``runs/clock_arrival_1_3.csv``: ``core_clk`` 356.8 / 212.3 ps at
393 registers, ``axi_clk`` 347.6 / 197.7 ps at 111, ``rx_clkN`` 161.0 to
163.2 / 96.9 to 98.0 ps at the 20 registers that take ``rx_dataN``).

Faster speed grade (release 1.5)
--------------------------------

Release 1.5 adds a second speed grade, ``core_clk`` at 1.25 GHz, with the
function of 1.4 on the same dies and pins: one layout of each level, built to
the fast grade's constraints and judged at both grades, as one die sorted into
two bins. The start is the RTL and the layouts of release 1.4 (commit
3d2b76a). The grade's clocks, budgets, floors and SRAM charges are those of
the Bissau-CTS architecture, section Faster speed grade (release 1.5), and of
the fast grade's locked limits; this section derives only the lane's own
budgets and the speed items.

The whole block runs faster at the fast grade, the links included. The
pixel ADCs deliver 312.5 MS/s over 6.25 Gb/s lanes, so ``rx_clkN`` is
312.5 MHz, a quarter of ``core_clk`` as at the mission's grade, and the
lanes keep their rate balance with the core. A chip that ran its links at
5.3125 Gb/s with ``core_clk`` at 1.25 GHz would drain every elastic buffer
(32 entries empty in about 680 ns), so the lane rate is a requirement of the
grade on the ADCs and PHYs (integration notes). The deskew range stays 16
``rx_clk`` cycles, which is 51.2 ns at the fast grade against 60.2 ns.

Grades
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mission: period, setup uncertainty
     - Fast: period, setup uncertainty
   * - ``core_clk``
     - 941.176 ps, 28 ps
     - 800 ps, 24 ps
   * - ``axi_clk``
     - 1,882.353 ps, 56 ps
     - 1,600 ps, 48 ps
   * - ``rx_clk0`` to ``rx_clk7``
     - 3,764.706 ps, 113 ps
     - 3,200 ps, 96 ps
   * - ``scan_clk`` at the top
     - 10 ns, 300 ps
     - 10 ns, 300 ps
   * - ``scan_clk`` in the lane's shift mode
     - 9,411.765 ps (ten core periods)
     - 8,000 ps (ten core periods)

Hold uncertainty is 8 ps at both grades. The floors are +10 ps setup and
+5 ps hold at the fast grade and +15 and +5 ps at the mission's, at each
level and in flat timing; the repair margins stay 20 ps setup and 10 ps hold
(20 ps at the top's ECO stage), so that at the fast grade the setup repair
aims 10 ps above its floor. Each interface keeps the mission's
share of its clock's period as its maximum (setup) budget, rounded up: lanes
1,122 ps against ``rx_clkN`` at the pin, SYSREF 400 ps, AXI4-Lite 876 ps in
and out, sequencer strobes 357 ps, readout 400 ps, pass-through 434 ps.
Minimum budgets (200 ps on the lanes, 0 elsewhere), the scan tester's 4 ns
and the 700 ps bound of the Gray-pointer crossings do not move with the
period. Both the maximum and the minimum budgets count from the block's mean
clock arrival at its port registers, as in 1.4, since the chip clocks its
facing registers that late (section Clock arrival).

One table, ``constraints/grades.tcl``, holds every period, uncertainty and
budget of both grades. All four SDC files source it and take the grade from
``GRADE`` (a mode variable of the sign-off configuration, or the make
variable of the flow, ``fast`` by default); an SDC read without a grade
stops. ``scripts/grade_files.py --write`` writes the clocks of the four
design files from the same table, and ``--check`` (CI and ``make
signoff``) compares the design files and the configurations' port budgets
with it. The mission's SDC written back by the timer equals that of 1.4.

The sign-off configurations are ``cts_lane`` and ``bissau_cts`` for the
mission's grade and ``cts_lane_1250`` and ``bissau_cts_1250`` for the fast
one. Each pair shares one file of what does not depend on the grade
(``signoff/cts_lane_common.toml``, ``signoff/bissau_cts_common.toml``); the
grade files hold the locked limits, the mode variables, the port budgets,
the running window and the goals. The top's fast configuration reads the
fast lane run for its levels check. The SRAM charges of the specification
are power at the mission's clock, and the fast limits take them in
proportion to the clock.

Lane port budgets at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's share of a lane ``core_clk`` path keeps its four parts from the
top's floorplan (section Lane port budgets): the top register's clock to
output (60 ps), two buffers and up to 80 um of wire from the north strip
(120 ps) and the skew between the top's and the lane's registers (100 ps)
do not depend on the period, so only the margin shrinks, from 140 to 77 ps.
The total is 357 ps, 45% of 800 ps as at the mission's grade. The lane keeps
800 - 357 - 24 = 419 ps for its own buffer, wire and register (493 ps at the
mission's grade). The ``rx_data`` budgets move with the top's: 1,122 +
60 = 1,182 ps maximum and 200 - 50 = 150 ps minimum against ``rx_clk`` at
the lane pin.

Flow extraction
~~~~~~~~~~~~~~~

The technology LEF gives the cut layers no resistance, so the flow's
extraction took every via as a short, while sign-off sets each cut to the
kit's value. The flow now sets the same values before it extracts
(``set_cut_resistances`` in ``flow/corners.tcl``). ``scripts/flow_correlation.sh``
times a routed level with the flow's and with sign-off's SPEF under the same
constraints and compares the slacks of sign-off's 50 worst setup and hold
endpoints. On 1.4, without the via resistances, the flow read the lane's
setup 6.0 ps worse than sign-off on average (4.2 to 9.1 ps) and the top's
4.1 ps worse (12.2 ps worse to 6.2 ps better), and hold within 1 ps on
average; the top's tree read about 8 ps early. The record
``runs/flow_correlation.rst`` gives the figures of the 1.5 layouts.

Baseline
~~~~~~~~

``runs/speed_baseline_1_4.rst`` times the 1.4 layouts against the fast
grade's constraints (sign-off's netlists and extraction of the 1.4 release
run) and groups every endpoint under the floor by class. At 800 ps:

- Lane, func, SS: 899 endpoints under +10 ps, worst -94.1 ps: FFT
  butterflies and twiddle multipliers 641 (-94.1 ps, median depth 18),
  spectrum multiplier 135 (-85.1 ps, 21), premultiplier 79 (-80.6 ps, 20),
  power detector 44 (-76.9 ps, 23). Shift mode: the same four classes and
  two scan shift paths through the lockup latches (-19.0 and -0.2 ps).
- Top, func, SS: 338 endpoints, worst -45.0 ps: integrators'
  read-modify-write 222 (-45.0 ps), SRAM setup 33 (-38.6 ps), ``axi_clk`` to
  ``core_clk`` 8 (-34.9 ps), ports 37 (-32.5 ps), SRAM clock-to-output 33
  (-29.6 ps), other 5 (-27.4 ps).
- Flat: 7,530 endpoints, eight lanes' worth and the top's, worst -94.1 ps.
  No lane boundary, broadcast or reset fan-out endpoint is under the floor
  (worst lane boundary +29.5 ps).
- Hold: no endpoint under +5 ps at either grade (lane +9.6, top +15.4, flat
  +9.6 ps).
- ``core_clk`` and ``axi_clk`` (flat): setup core to axi +29.0 ps, axi to
  core -34.9 ps at SS; hold +79.4 and +42.8 ps at FF. No offset between the
  clock ports keeps 20 ps both ways.

The mission's grade has no endpoint under its floors on 1.4.

Causes
~~~~~~

In the lane the time goes into arithmetic: the worst FFT path has 11 full
adders and majority cells for 428.8 ps and 10 other cells for 305.0 ps; the
adders are FAx1 ripple stages in the regular and low Vt. The 1.4 netlist was
synthesized and repaired for 941 ps, with the power recovery's preference
for small and slow cells, so it holds no more speed than 941 ps asked for.
The logic depth of the deepest class (median 18, at most 26 arcs) is not
what limits it: a synthesis of the same RTL at 800 ps meets the period in
the synthesizer's own timing, with the adders rebuilt and sized.

In the top the time goes largely into hold buffers that the mission's flow
put at the SRAM pins and on AXI paths with a zero minimum budget (2 to 10
buffers for 76 to 330 ps on the worst paths), into weak gates driving the
SRAM pins (an AO21x1 and a slew buffer take 221.5 ps into a table address
pin), and into the SRAMs' own 239.8 ps clock to output and 50 ps setup.
The SRAM views are the kit's typical ones with a 10% derate, so the margin
of every SRAM path is an estimate.

The two scan shift paths of the lane run from a lockup latch on the
``core_clk`` tree into the SI pin of the first flop on the ``scan_clk`` tree.
The lane's shift constraints keep ``core_clk`` at its functional period and
take ``scan_clk`` as ten of its periods (G5), so the timer launches the path
at the ``core_clk`` fall half a core period before the ``scan_clk`` rise and
takes the 300 ps ``scan_clk`` uncertainty from it: 100 ps at the fast grade
against 170.6 ps at the mission's. The latch's clock to output (69.2 ps in
the regular Vt), the setup time and the skew between the trees take the rest
(the trial's path into ``u_link.u_descramble_sync/stage1``: +11.3 ps in the
flow's timing). In the block the lane's ``core_clk`` pin carries the
tester's ``scan_clk`` while shifting, and flat shift timing reads +634.6 ps,
so the lane's figure is the constraint's bound, which the architecture sets
and the plan keeps.

Speed items
~~~~~~~~~~~

Each item names the baseline figure that calls for it. No item changes the
RTL: the deepest class closes by sizing and threshold alone (S1), so no
baseline figure calls for a pipeline change, and the RTL freeze of 1.4
stands. The register on the integrators' SRAM read data, with forwarding for
back-to-back updates of one address, is the RTL change held in reserve for
the top's SRAM classes; no measured figure has called for it.

.. list-table::
   :header-rows: 1
   :widths: 5 20 25 15 20 15

   * - ID
     - Classes (baseline)
     - Change
     - Estimated gain
     - Cost
     - Proven by
   * - S1
     - every datapath class of the lane (-94.1 ps), the top's
       read-modify-write, SRAM, port and other classes (-45.0 ps), axi to
       core (-34.9 ps)
     - synthesize both levels at 800 ps (the make default ``GRADE=fast``)
       and lay them out to the fast constraints with the same repair
       margins, the same Vt set and the same SLVT limit of 32% in
       placement. The mission's netlists are not carried over, so the
       synthesizer rebuilds the adders for 800 ps and the repair sizes the
       gates that drive SRAM pins against the fast constraints. Hold
       buffers on paths with a zero minimum budget come back, since hold
       does not move with the period
     - lane from -94 to at least +20 ps (the repair margin); top from -45
       to at least +10 ps, its SRAM classes on typical views only
     - lane: about 10% more cells, 4 to 5% more cell area, SLVT share up to
       about 15%, mission-grade power up by about 1 mW and fast-grade power
       about 48 mW; top: a few hundred cells, power within its 0.585 mW of
       headroom at the mission's grade; hold repaired to the same margins
     - sign-off slack of all four runs; flat timing at both grades
   * - S2
     - ``axi_clk`` to ``core_clk`` setup (-34.9 ps), core to axi (+29.0 ps)
     - the paths into the table SRAM addresses lose their weak driver (an
       AO21x1 and a slew buffer took 221.5 ps) to S1's sizing at 800 ps; no
       change of its own. The window check (``scripts/timing_checks.sh
       window``) holds each of the four figures (setup and hold, both
       directions) to at least 20 ps at both grades, at SS and FF, flat, in
       sign-off's extraction
     - axi to core from -34.9 to at least +20 ps; hold unchanged (+42.8 and
       +79.4 ps)
     - a few gates upsized in the top
     - window check at both grades in ``make signoff``
   * - S3
     - scan shift through the lockup latches (-19.0 ps)
     - the lane's lockup latches take the SLVT form of the same latch
       (``lockup_latch`` in ``flow/cts_lane.tcl``); the top keeps the
       regular one
     - about 15 ps of the latch's 69.2 ps clock to output
     - four latches in SLVT; no cell or area
     - shift-mode slack of both lane runs; scan shift simulation of every
       chain
   * - S4
     - clock arrivals (within 10 ps of 1.3 at SS and FF, every clock)
     - the rebuilt trees are measured by ``scripts/clock_arrival.py`` at
       the port registers, in sign-off's extraction, against 1.3 for
       ``core_clk``, ``axi_clk`` and every ``rx_clkN``. ``core_clk`` and
       ``axi_clk`` are padded together if either moves: the root pad (one
       BUFx4f, about 20 ps at SS and 12 ps at FF) goes to a finer cell
       only if the new tree needs one, and ``axi_clk`` stays balanced to
       ``core_clk`` so that the window keeps its figures (after the
       layout of the ``RELEASE_DELAY`` 6 mend: a target at each root, Clock distribution)
     - arrival within 10 ps
     - one or two cells, or none
     - clock arrival check and window check in ``make signoff``
   * - S5
     - mission-grade power (lane at most 41.10 mW, top's own part at most
       26.0 mW)
     - measured on S1's layouts in both windows. If a level is over its
       goal, the fallback lowers switching power: the repair's upsized
       gates on paths with more than 40 ps of slack at the fast grade go
       back to their synthesized size, since the power check runs at the
       typical corner and taking back SLVT would save only leakage
     - none expected; the fallback about 0.2 to 0.5 mW a lane
     - none, or some of S1's setup margin
     - power goals of the mission-grade runs; ``power_breakdown.py
       --own-max 26.0``

Two items were added after the first layouts of the plan had been measured
(``runs/speed_record_1_5.rst``). E1: the top's ECO stage read its
constraints before its extracted wires, so its port budgets counted from a
reference register chosen on arrivals without wire delay, 17 ps earlier
than sign-off's, and the first top read +9.8 ps in sign-off against +27.1
ps in the flow; the stage now reads the SPEF first. E2: the ECO repair gives
the paths between ``core_clk`` and ``axi_clk`` 15 ps more setup and hold
margin through the uncertainty between the two clocks, since the first
layouts left the window at +21.7 and +24.9 ps in the flow's extraction.

A trial build of S1 (development build of 27 December, commit c3c5986 with
the flow's via resistances, before this plan was read) gave the lane
32,750 cells (1.4: 30,280 with spares), 4,897.7 um² of cells (+4.4%),
57.0% utilization and 15.4% SLVT at placement; sign-off at the fast grade
read setup +58.1 ps (func, SS), +10.0 ps (shift, SS, the lockup latch into
``u_link.u_descramble_sync/stage1``), hold +9.6 ps, 47.954 mW in the fast
running window and a ``core_clk`` skew of 9.1 ps; at the mission's grade
the lane drew 40.886 mW (goal 41.10 mW). The same build, repeated here with
the plan's reading, gave the top +12.9 ps of setup (the readout input
``ro_ready``, through three hold buffers that its zero minimum budget needs)
and +20.4 ps of hold in the flow's own timing, and the ``core_clk`` and
``axi_clk`` window +34.7 ps (axi to core setup, SS) to +40.3 ps (hold, FF)
at the fast grade in the flow's extraction. Its port registers' mean
arrivals lay within 10 ps of 1.3's at SS and FF for every clock
(``core_clk`` +1.6 / +2.8 ps, ``axi_clk`` +7.4 / +6.1 ps, ``rx_clkN`` +6.8 to
+7.0 / +4.0 ps), so S4 needs no pad change on these layouts. These figures
are estimates for the plan; the speed record gives the measured ones of the
release layouts.

Expected worst slack
~~~~~~~~~~~~~~~~~~~~

The mission's grade gains 137 ps on a ``core_clk`` path inside a level (141
ps of period less 4 ps of uncertainty) but less on a port path, whose
budget shrinks with the period: 74 ps on the lane's ``core_clk`` ports, 61
to 74 ps on the top's ``core_clk`` ports and 120 ps on the AXI ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Fast: setup SS / hold FF
     - Mission: setup SS / hold FF
   * - lane, func
     - +40 to +60 / +5 to +10 ps
     - ports about +74 ps more, internal paths 137 ps more; hold the same
   * - lane, shift
     - +20 to +30 ps (S3)
     - about 70 ps more (half the period difference)
   * - top
     - +10 to +25 / +15 to +20 ps, set by a port path
     - at least +70 ps, set by a port path; hold the same
   * - flat
     - the lowest of lane and top, +10 to +25 ps
     - at least +70 ps
   * - ``core_clk`` / ``axi_clk`` window
     - at least +20 ps in each of the four figures
     - at least +20 ps in each of the four figures

Every SRAM path's figure is an estimate on typical views with a 10% derate.
A slow-corner SRAM 10% slower than that view would take about 29 ps from
the read-modify-write paths, and the README and the records state the SRAM
classes as estimates. The baseline's own timing read the lane 3.1 ps below
its sign-off run at the mission's grade, with the cause not found, so the
records compare sign-off figures with sign-off figures and the flow's with
the flow's (``runs/flow_correlation.rst``).

Power at both grades
~~~~~~~~~~~~~~~~~~~~

Power is judged in the running window at each grade (from the first block
start of every lane: 8,624.937 ns at the mission's grade and 7,331.200 ns at
the fast one, 9,164 core cycles after the start in both), with the whole
run beside it. At the mission's grade the goals split the block's
354.81 mW so that the parts add up: each lane at most 41.10 mW (1.4:
39.824 mW) and the top's own cells and SRAMs at most 26.0 mW (1.4:
25.415 mW). The lane's goal is a goal of the lane's mission-grade configuration and
the block's of the top's, and the top's own part is checked by
``scripts/power_breakdown.py --own-max 26.0`` on the top's mission-grade
run. The
fast grade has no power goal; its figure is set beside 1.3's 394.24 mW. At
the fast grade dynamic power scales with the clock, so the estimate is
1.4's power times 1.176 plus S1's cost: about 48 mW a lane and about
414 mW for the block (8 x 47.954 + 25.415 x 1.176 with the trial lanes). IR drop is judged at the fast grade's power, the
higher one (estimate 0.45% lane, 0.93% top, against 1.0% and 2.0%).
The power check runs at the typical corner, where the cells' leakage is a
few hundredths of a milliwatt, so the goals do not bound the leakage of
faster cells; the SLVT share (at most 32% at each level) does.

What holds and how it is checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function: the locked bench at both grades in the four sign-off runs
  (the fast configurations run it at 800 ps through their design files),
  the lane bench, the deskew trials on the RTL at both periods (20 resets)
  and on the lane netlist and both netlists at 800 ps (4 resets), the unit
  tests and the four-state reset at both periods, and the scan shift of
  every chain. No RTL change, so no comparison with 1.4 and no new mutant
  draw; the lane's mutant 'tool:' row of 1.4 stands for both lane
  configurations while its reason holds.
- Sizes, dies, pins, pin order, the spare pool and its tie nets on M1 to
  M3: unchanged inputs of the rebuilt layouts; the spare report, the
  outline goal and the hand-off read-back check them.
- Clock: lane tree skew at most 60 ps, block 100 ps, insertion as 1.4's
  targets (``scripts/timing_checks.sh clock``); arrivals within 10 ps of
  1.3 (``scripts/clock_arrival.py``); the top's tree form
  (``scripts/tree_form.sh`` on both levels).
- Floors: at the fast grade +10 ps setup and +5 ps hold, at the mission's
  +15 and +5, at each level (the configurations' goals) and in flat timing
  (``scripts/timing_checks.sh flat`` at each grade); the ``core_clk`` and
  ``axi_clk`` window at 20 ps (``scripts/timing_checks.sh window``, seen
  to fail on a test offset). SLVT at most 32% (``scripts/slvt_share.py``).
- Records: ``runs/speed_baseline_1_4.rst`` (baseline),
  ``runs/speed_record_1_5.rst`` (each item's estimated and measured gain
  and cost), ``runs/compare_1_4_1_5.rst`` (1.4 against 1.5 at both grades:
  slack by class, mode and corner, flat timing, skew, insertion, arrivals,
  the window, power by group in both windows, IR, SLVT share, cells),
  ``runs/flow_correlation.rst``, and pictures of both levels.
- The three-attempt rule: a target that three different, well-founded
  attempts miss stays in the pending list with its best figure (for the
  clock, the highest period at which each level closes) and cause.

The first form of this section was read by one reader with no part in it,
against the specification, the plan's timing and clocking sections and the
baseline. Its findings, T1 to T14, and what was changed for each are in the
design review, section Faster speed grade (release 1.5).

Clock domain crossings
----------------------

Each lane has two Gray pointers (the write pointer into ``core_clk`` and the
read pointer into ``rx_clk``), each through a two-flop synchronizer. Each
pointer is bounded by a maximum delay of 700 ps from launch to the first
synchronizer flop, without clock latency and with hold not checked. Its bits
are placed and routed together so that their arrival spread stays within
120 ps. Status bits cross through synchronizers, and every asynchronous input
and crossing is bounded at 700 ps. ``core_clk`` and ``axi_clk`` are
synchronous and timed against each other on their nearest edges.

Floorplan
---------

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Basis
   * - scan flops
     - 2,190 um²
     - 6,000 at 1.35 x 0.27 um (0.365 um²)
   * - other cells
     - 1,840 um²
     - 23,000 at an average of 0.08 um²
   * - SRAMs
     - 1,592 um²
     - four 8.36 x 33.6 um (1,124 um²) and two 8.36 x 28.0 um (468 um²)
   * - core
     - 10,610 um²
     - (2,190 + 1,840 + 1,592) / 0.53
   * - core outline
     - about 56 x 190 um
     - height to width 3.4, long side north to south
   * - die outline, goals
     - at most 59.30 x 196.40 um and 11,650 um²
     - the frozen netlist's cells (4,295 um²) and SRAMs at 53%, in whole
       sites and rows, with 1.08 um margins; built 59.292 x 196.29 um

Data flows from south to north. The receiver and elastic buffer sit at the
south edge, the overlap-save buffer and premultiplier above them, then the
FFT stages, and the spectrum multiplier, bit-reversal buffer and power
detector near the north edge. The six SRAMs stand in two columns on the long
edges in data-flow order, with their pins (all on the macro's west edge, M4)
facing the interior. The west column holds the overlap-save buffer, the
256-sample delay line and one bit-reversal macro, and the east column the
128 and 64-sample delay lines and the other bit-reversal macro. Each column
is at most 3 x 33.6 = 100.8 um high, which leaves rows along both edges.

The link pins (23) are on the south edge. The ``bc_``, ``cfg_``, ``pw_`` and
``st_`` pins, the scan pins, ``core_clk`` and ``core_rst_n`` (115 in all) are
on the north edge on M5. At a 0.048 um track pitch the 56 um edge has about
1,160 tracks, about ten per pin.

Top
~~~

The outline is a 2:1 rectangle with the long side south. The eight lanes
stand in one row in lane order from west to east, each above its own link
pins, with seven plain channels of 10 um between them.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Estimate
     - Basis
   * - width
     - about 550 um
     - 8 x 56 + 7 x 10 = 518 um of lanes and channels, plus 16 um at each
       side
   * - height
     - about 275 um
     - half the width. 190 um of lanes, a south strip of 15 um and a north
       strip of 60 um make 265 um, plus 5 um at each edge
   * - top SRAMs
     - 7,022 um²
     - ten 16.72 x 42.0 um
   * - top cells
     - about 2,000 um²
     - 13,000 cells, about a quarter of them flops

The lanes' width bounds the top's outline, since the top holds eight of them
with seven 10 um channels and a 14 um strip at each side. At the lane's goal
of 59.30 um that is at most 8 x 59.30 + 7 x 10 + 2 x 14 = 572.4 um of core,
and with a 2:1 die the top's goals are at most 166,000 um² with a width to
height ratio of 1.99 to 2.01. The built lane (59.292 um, on a 69.312 um lane
pitch) gives a 574.668 x 287.28 um die (165,090 um², ratio 2.0004).

The north strip holds the top's logic and its ten SRAMs. Each lane's
integrator stands above its lane, and the two table SRAMs stand at the
centre, above lanes 3 and 4. The 42 um macros leave 18 um of rows in the
strip for the registers, the broadcast and the readout. The broadcast runs
from the centre outward, with one register stage at the centre and one above
each lane, so every lane sees the same depth. The readout collects the
integrators from west to east and leaves at the east edge. The pass-through
bus runs along the strip on M6 and M7. Each port segment has
941 - 510 - 28 = 403 ps before on-chip variation and setup, and the segment
between the two stages a whole period. The first pass showed a 180 um port
segment at about that budget (-2.0 ps with the stage a third of the width in),
so the stages stand a fifth of the width from each edge, about 115 um, and
the middle segment of about 345 um is buffered against a whole period. The
floorplan holds each stage in a fence at 0.2 and 0.8 of the width, and the
floorplan check holds their cells there within 0.03 of the width.

The south strip holds the link port buffers and the SYSREF capture register,
because every switching port needs a buffer between it and a lane pin.
``sysref`` is captured below the centre channel and registered north through
that channel. The channels are plain, at most 12 um wide, and hold no cells,
because rows under 14 um beside a macro get no taps. They carry ``sysref``
and supply straps.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Budget
   * - Lane links
     - ``rx_clk0..7``, ``rx_data0..7[19:0]``
     - south, under each lane
     - input 1,320 ps max and 200 ps min against ``rx_clkN`` at the pin
   * - Link resets and sync
     - ``rx_rst_n0..7``, ``rx_sync_n0..7``
     - south, under each lane
     - asynchronous, bounded by a maximum delay
   * - SYSREF
     - ``sysref``
     - south, centre channel
     - input 470 ps
   * - Register bus
     - ``s_axi_*``
     - north
     - 1,030 ps in and out on ``axi_clk``
   * - Sequencer
     - ``seq_phase``, ``seq_blank``
     - north
     - input 420 ps
   * - Readout
     - ``ro_data``, ``ro_valid``, ``ro_last``, ``ro_ready``
     - east
     - 470 ps in and out
   * - Pass-through
     - ``cd_in_*`` (west), ``cd_out_*`` (east)
     - west, east
     - 510 ps in and out
   * - Clocks and resets
     - ``core_clk``, ``axi_clk``, ``scan_clk``, ``core_rst_n``,
       ``axi_rst_n``
     - north
     - resets asynchronous, bounded by a maximum delay
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - 4 ns in and out on ``scan_clk``

The pass-through has a fixed latency of three cycles from the continuum
detector's register to the formatter's register, so exactly two of its stages
are inside the outline.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every ``core_clk`` input and output of the lane is registered at the lane
boundary, and the top drives or reads it from one register stage in the north
strip, above the lane. The top's share of such a path is 420 ps, 45% of the
period.

.. list-table::
   :header-rows: 1

   * - Top share of a lane ``core_clk`` path
     - ps
   * - top register, clock to output
     - 60
   * - two buffers and up to 80 um of wire
     - 120
   * - skew between the top and lane registers
     - 100
   * - margin
     - 140
   * - total, as input and output delay at the lane pins
     - 420

The lane keeps 941 - 420 - 28 = 493 ps for its own buffer, wire and register
in both directions.
At the fast grade the margin shrinks to 77 ps and the top's share to 357 ps
(section Faster speed grade, Lane port budgets at the fast grade).

Each ``rx_data`` bit passes one buffer in the south strip and at most 30 um
of wire (60 ps), and ``rx_clk`` its own buffer and wire (at most 50 ps).
Against ``rx_clk`` at the lane pin the top's 1,320 ps maximum and 200 ps
minimum become 1,320 + 60 = 1,380 ps and 200 - 50 = 150 ps. The link capture
registers must therefore keep their clock latency below about 140 ps, or the
data would need hold buffers.

Clock distribution
------------------

``core_clk`` enters at the north centre, passes the test mux and is
distributed along the north strip to the top's registers and to each lane's
``core_clk`` pin. Each lane builds its own tree, and the top balances its
registers against the lane's internal latency.

.. list-table::
   :header-rows: 1

   * - Budget
     - Specification
     - Top
     - Lane
     - Margin
   * - ``core_clk`` insertion delay
     - 600 ps
     - 300 ps
     - 250 ps
     - 50 ps
   * - ``core_clk`` skew
     - 80 ps in a lane, 100 ps across the block
     - 40 ps for lane pin spread and top registers
     - 60 ps
     - 20 ps in the lane
   * - ``rx_clk`` insertion delay
     - 600 ps
     - 50 ps (port buffer and wire)
     - 550 ps
     -
   * - ``rx_clk`` skew
     - 80 ps
     -
     - 80 ps
     -

The lanes are copies, so the block skew is at least a lane's own skew plus
the spread of the eight lane pins. A lane built to the specification's
80 ps would leave the top 20 ps, and a lane at 78 ps with pins 25 ps apart
would already reach 103 ps. The lane tree is therefore built to 60 ps, which
leaves 40 ps for the pin spread and the top's registers at the slow and the
fast corner. ``axi_clk``'s own tree is short (about 120 ps against 470 ps)
and shares paths with the top's ``core_clk`` registers. While shifting, the
tree builder balances ``scan_clk`` through both muxes itself. The clock
report judges the difference of the mean insertions at the slow and the fast
corner against 30 ps.

The two sysref registers in the south strip, 200 um down the centre channel
from every other ``core_clk`` sink, are driven by a buffer of their own at
the top of the channel, placed before the tree is built (from release 1.4).
From release 1.5 the top's tree builds leaves of at most 16 registers: with
leaves of up to 64, a register moved by two sites regrouped the leaves of
its stage and the builder balanced the upper levels anew against the lanes'
latency, so that the top's flops came out one buffer deeper or shallower,
up to 25 ps apart (``runs/clock_arrival_1_5.rst``). The tree form check
moves three registers by two sites and asks for the same tree.

The chip times its registers that face the block to the block's mean clock
arrival at the port registers of release 1.3, within 10 ps at SS and FF
(Clock arrival). From release 1.5 each of ``core_clk``, ``axi_clk`` (top)
and ``rx_clk`` (lane) is delayed after its tree by a chain of the tree's
own buffers at its functional input to the test mux, beside its pin, one
stage at a time while each brings the mean insertion nearer a target in the
flow's estimate at the slow corner: for ``core_clk`` and ``axi_clk`` the
mean over the registers that face the ports, for ``rx_clk`` over all its
registers. The targets are the 1.3 arrivals plus what the flow's estimate
read above the extracted layout for the tree of this release, so a new tree
form needs them measured again. A chain of fixed length (one BUFx4f on
``core_clk`` in 1.4) and ``axi_clk`` balanced to ``core_clk``'s estimate
held the arrivals only for the tree they were sized on. The chains are of
the tree's own cells, so they scale with the tree at the fast corner.

Each ``rx_clkN`` goes straight from its south pin to lane N, where a small
tree serves the receiver and the write side of the elastic buffer.

Power grid
----------

The lane grid uses the M1 and M2 rails of the rows and vertical M5 straps
(VDD and VSS pairs, 0.216 um wide at a 4.32 um pitch), which are also the
lane's supply pins. The SRAM supply rows on M4 connect to the M5 straps above
them. The top's M6 straps cross the lanes' straps and its own M5 straps, and
its M7 straps are the block's supply pins.

The specification allows a static drop of 3% on each rail. The two levels
add. The first full pass measured 0.60% in the lane and 3.65% at the top,
where the lanes draw 8 x 43.5 mW, so the budget is split into 1.0% (7.0 mV)
inside the lane and 2.0% (14.0 mV) at the top. The top's grid is sized for
1.8%, which keeps 0.2 point for the cells and routing added after the grid
stage.

Sign-off charges a block's current at the centre of each of its pin shapes,
which for a lane strap is its middle and the two short stubs at its ends.
The first pass's current map showed where the top's drop lay: each VDD strap
of lane 3 carried 2.0 mA through the 3.0 um of 0.12 um M5 between its middle
and the nearest M6 strap (11.6 ohm, 23.5 mV of the 25.5 mV worst drop).
M7 is fed along its whole length and carried no drop, which is why a
fourfold wider M7 had moved the figure by 0.15 point.

The top's M6 straps therefore lie on those rows. A VDD strap is centred on
the south ends of the lane straps, a VDD and VSS pair straddles their middle,
and a VSS strap is centred on their north ends. That needs a pitch that
divides half the distance between the two end straps,
(196.29 - 0.024 - 0.512) / 2 = 97.877 um, and the nearest pitch below 5.4 um
is 97.877 / 19 = 5.151 um. The straps are 0.416 um wide with 0.096 um
between the two of a pair, and every crossing with a lane strap has a full
array of 18 V5 cuts (3 x 6), where the 0.12 um straps took 2. M7 is 0.544 um
wide at a 10.8 um pitch over the lanes, channels and strips alike, and every
M6 to M7 crossing has an array of 35 V6 cuts.

The lane's run is fed where the top's M6 straps cross its M5 straps (546
points on each net, 14 straps by 39 rows), so its 1.0% covers its own straps
and V5 vias. ``scripts/lane_ir_sources.py`` writes the points into the lane's
sign-off configuration from the top's grid.

.. list-table::
   :header-rows: 1

   * - Static drop, VDD / VSS
     - Limit
     - Figure
     - Source
   * - lane, worst
     - 1.0%
     - 0.60% / 0.61%
     - the lane's whole sign-off run at commit d823f84, fed at the
       crossings (0.54% / 0.51% before the V4 arrays of the SRAM rows were
       changed, commit f4fbffd)
   * - lane, SRAM supply pins
     - 1.0%
     - 0.60% / 0.61%
     - the same run's voltage map: the 64-sample delay line holds the
       worst node, since its M4 rows now take three V4 cuts a crossing
   * - top, grid stage
     - 1.8% (sizing)
     - 0.90% / 0.67%
     - ``make ir_estimate``, lanes and SRAMs only
   * - top, routed
     - 2.0%
     - 0.90% / 0.67%
     - the top's whole sign-off run at commit d823f84

Sign-off charges each SRAM with the specification's figure (1.5 mW for a
two-port and 1.0 mW for a 256x64) on top of the energy that the SRAM Liberty
charges on each clock edge, 1.345 pJ, or 2.86 mW for a clock pin toggling
at 1.0625 GHz. The grids are sized for that sum. The SRAM clock pins are
gated by their port enables in the wrappers, so idle ports cost nothing.

.. list-table::
   :header-rows: 1

   * - SRAM power, every clock pin toggling (upper bound, estimate)
     - Per macro
     - Per level
   * - lane, six two-ports
     - 2 x 2.86 + 1.5 = 7.2 mW
     - 43.3 mW
   * - top, ten single-ports
     - 2.86 + 1.0 = 3.9 mW
     - 38.6 mW

In release 1.4 the whole workload run gives the lane 37.4 mW, of which the
six SRAMs draw 20.9 mW on 14% of its area (39.8 and 21.7 mW while the block
runs).

Scan
----

Full scan uses mux scan flops. Each lane has two chains of about 3,000 flops
(estimate). The top has sixteen chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, and chains 2N and 2N+1 each pass a segment of the top's
own registers and then one of lane N's chains, with a lockup latch where the
clock tree changes. Every chain is then about 3,200 flops long (estimate),
which takes about 32 us to load at 100 MHz.

Clock gates are integrated gates whose test enable is tied to ``scan_en`` or
``test_mode``. SRAMs, clock gates, clock muxes and synchronizers are
instantiated through wrappers. A scan shift simulation passes a pattern
through every chain at each level.

Sign-off
--------

Each level has its own sign-off configuration with the locked limits. The
lane is signed off first, and then the top with the lane as a hardened
block. The project's own scripts check flat timing across the hierarchy,
skew and insertion, utilization, the SLVT share, the Gray pointer spread and
delay, the scan shift of every chain, the four-state reset simulation and
the deskew simulation. The workload run prints ``FIGURE cycles_per_block``
with the core cycles per 256-channel block of a lane, which must be 1,024.

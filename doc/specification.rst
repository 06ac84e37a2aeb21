.. ===========================================================================
.. specification.rst : Eldana-LRX block specification
.. ===========================================================================

=======================================
Eldana-LRX receiver block specification
=======================================

1 Design
========

Eldana-LRX is the four-channel receiver and range-unwrapping block of a
frequency-hopped AMCW lidar SoC, built on IHP SG13G2 at a 125 MHz core clock.
It measures the phase and amplitude of each laser hop on four ADC channels,
unwraps range from eight hops per pixel and streams one point per channel and
pixel to the SoC's DMA.

The block is built as two levels. The partition ``lrx_channel`` is hardened
once and placed four times (``u_channel0`` to ``u_channel3``). The top
``eldana_lrx`` holds the clock and reset logic, the AXI4-Lite slave and its
register file, the bridge to the core register bus, the hop sequencer, the
point assembler, the frame-bus pass-through and one register stage per
direction above each partition.

One laser serves all four channels, so every channel integrates the same hop
at the same time. The sequencer issues a hop command on ``clk_core``. Each
partition's front end integrates its ADC samples on its own ``clk_rx`` for the
commanded dwell, converts I and Q to phase and amplitude and writes a 64-bit
hop record into an asynchronous FIFO. The partition's core side corrects the
record from the calibration table, stores it in a ping-pong buffer and, once a
buffer holds 32 complete pixels, runs the range search over them. Results go
to the point assembler, which emits them by pixel and channel. Interference
flags go back to the sequencer, which counts them per frequency and avoids
frequencies whose count is high.

2 Parameters and formats
========================

2.1 Parameters
--------------

The following table lists the design parameters. They are constants of the
package ``lrx_pkg``.

=================  =======  ==================================================
Name               Value    Meaning
=================  =======  ==================================================
SEARCH_LANES       12       search lanes L (4 to 16)
CANDIDATES         1024     range candidates per pixel
HOPS               8        hops per pixel
PIXELS_PER_HALF    32       pixels in one ping-pong half
FIFO_DEPTH         8        record FIFO entries
FLAG_QUEUE_DEPTH   8        interference flags queued per partition
DEADLINE_MARGIN    48       core cycles added to settle and dwell for a record
SCAN_CHAINS        4        scan chains per partition and in the top's own logic
=================  =======  ==================================================

2.2 Hop record
--------------

A hop record is 64 bits. The same format is written into the record FIFO by
the front end, corrected by the record writer and stored in the ping-pong
buffers. Bits not listed are zero.

=========  ========  ============================================================
Bits       Field     Meaning
=========  ========  ============================================================
63:56      pixel     pixel number, modulo 256
55:53      hop       hop index within the pixel, 0 to 7
52:45      freq      frequency index, 0 to 255
44:29      phase     phase in turns, unsigned, 2^16 = one turn
28:13      amp       amplitude, unsigned
12         missing   1 for a placeholder (hop not live or record late)
11:0       zero
=========  ========  ============================================================

A placeholder has phase 0, amplitude 0 and missing 1, with the pixel, hop and
frequency of its hop.

2.3 Search result
-----------------

The partition's result ``res_data[63:0]`` is as follows.

=========  ============  =======================================================
Bits       Field         Meaning
=========  ============  =======================================================
63:56      pixel         pixel number, modulo 256
55:46      range         best candidate c, 0 to 1023
45:27      cost          cost of the best candidate, 19 bits
26:19      interference  bit h set when hop h is flagged
18:11      missing       bit h set when hop h is a placeholder
10:0       amplitude     sum of a8 over the present hops (section 5.6)
=========  ============  =======================================================

2.4 Point
---------

The point stream ``pt_data[63:0]`` carries one point per channel and pixel.

=========  ============  =======================================================
Bits       Field         Meaning
=========  ============  =======================================================
63:56      pixel         pixel number, modulo 256
55:54      channel       channel 0 to 3
53:44      range         best candidate c
43:27      cost          min(cost, 131071)
26:19      interference  as in the result
18:11      missing       as in the result; a channel's pixel is blanked when
                         this field is not zero
10:0       amplitude     as in the result
=========  ============  =======================================================

3 Clocks, modes and resets
==========================

3.1 Clocks
----------

=============  ======================================================  ========
Clock          Source                                                  Period
=============  ======================================================  ========
clk_core       port ``clk_core``, north edge                           8.0 ns
clk_cfg        clk_core through a clock gate enabled on alternate      16.0 ns
               cycles, in the top
clk_rx0..3     port ``clk_rxN``, south edge, forwarded by ADC N;       8.0 ns
               ``clk_rx`` at the partition
=============  ======================================================  ========

``clk_rx0..3`` are asynchronous to every other clock and to each other.
``clk_cfg`` is synchronous to ``clk_core``. The gate's enable is a flop that
toggles on every ``clk_core`` edge. The output ``cfg_phase`` is that enable
flop: it is high in the ``clk_core`` cycle that ends on a ``clk_cfg`` rising
edge. Because ``clk_cfg`` and ``clk_core`` share one source, transfers between
them are timed as ordinary synchronous paths, without exceptions.

3.2 Modes
---------

``func`` is the functional mode. ``shift`` is scan shift with every clock at
25 MHz, ``scan_en`` and ``test_mode`` high, the ``clk_cfg`` gate held open by
its test enable (``test_mode``) and every asynchronous reset held inactive by
``test_mode``.

3.3 Resets
----------

Every reset is asserted asynchronously and released synchronously.

==============  ==========================================================  ===========
Reset           Release and scope                                            Minimum
==============  ==========================================================  ===========
rst_core_n      two-flop synchronizer on clk_core in the top, then one       48 ns and 3
                retiming flop in each partition. Clears the top (the         clk_cfg
                pass-through aside), every partition's core side and,        cycles
                through the front-end reset, every front end. The clk_cfg
                domain's reset is the synchronized core reset retimed by
                one flop on clk_cfg.
rxN_rst_n       partition N only. Joined (AND) with the partition's core     3 cycles of
                reset ahead of a two-flop synchronizer on clk_rx, which      clk_rxN and
                clears the front end, the hop crossing's clk_rx side and     3 of
                the FIFO's write side. A two-flop synchronizer on clk_core   clk_core,
                carries both edges to the core side, which then clears the   after
                FIFO's read side and the crossing's clk_core side            clk_rxN runs
                synchronously.
==============  ==========================================================  ===========

A reset of one domain alone has these effects:

* ``rxN_rst_n`` alone: partition N's front end stops, its FIFO empties and its
  pending hop is lost. The record writer, buffers, search and register file of
  partition N keep running, and every hop of N issued while it is not live
  becomes a placeholder. Other channels are not affected.
* ``rst_core_n`` alone: the whole block restarts, including every front end.
  The frame-bus pass-through is not reset and keeps its two-cycle latency
  during and after the reset.

The record FIFO's storage is not reset. On the core side, the channel reset is
used only after its two-flop synchronizer. While it is asserted there, FIFO
reads are blocked and the read pointer is cleared. The write pointer's
synchronized copy passes two further flops on ``clk_core`` before it is
compared, so that reads are blocked before an asynchronously cleared write
pointer can be seen.

No port accepts a transfer while the logic behind it is in reset. After
``rst_core_n`` the sequencer writes zero to all 256 flag-table entries (256
``clk_core`` cycles) before it issues the first hop, and AXI accesses to the
table wait until this is done.

4 Channel blanking and restart
==============================

When the SoC blanks channel N it raises ``rxN_blank_req``. The partition
completes the hop in progress, writes its record, takes no further hop and
raises ``rxN_blank_ack`` once no live hop of N is outstanding. The SoC then
stops ``clk_rxN``, asserts ``rxN_rst_n``, restarts the clock, releases the
reset and drops the request. The SoC can also stop the clock at any other
point, a FIFO write included. The reset then clears the front end and both
FIFO pointer sets, and the partial record is lost.

A hop command is live for channel N when, on ``clk_core`` in the cycle that the
partition takes the command, ``blank_req`` is low and the front-end ready
status, returned through a two-flop synchronizer, is high. This is the only
place where a hop's liveness is decided. The front end integrates only live
commands. The record writer writes a placeholder for every hop that is not
live, when it is issued, and for every live hop whose record has not arrived
by its deadline of ``SETTLE + dwell + DEADLINE_MARGIN`` core cycles after the
command. A record that arrives after its deadline is dropped by its pixel and
hop tag. Every pixel therefore completes, and a pixel with a missing hop
carries that hop in its missing field.

After the later of the request's drop and the returned ready status, the first
valid record is due within two hops.

4.1 Sample-count origin
-----------------------

The NCO's phase follows a free-running sample count. Each ADC delivers a
marker ``rxN_adc_marker``, timed like the ADC data, that is high for one
``clk_rxN`` cycle at a fixed phase of the laser's modulation reference and
recurs with a period that is a multiple of every modulation period in use.
After every front-end reset the sample count waits for the first marker, and
is loaded there with zero (the even sample of the marker cycle is sample 0).
The front end's ready status rises in the same cycle. Every restart therefore
gives the count the same origin relative to the laser, and the calibration
stays valid. Later markers are ignored.

5 Partition lrx_channel
=======================

5.1 Pipeline
------------

================  ========  ======================================================
Unit              Clock     Function
================  ========  ======================================================
hop crossing      both      fields held on clk_core, toggle request through a
                            two-flop synchronizer, fields loaded on clk_rx
adc capture       clk_rx    two 12-bit two's complement samples and the marker,
                            registered at the pins
nco               clk_rx    phase of each sample from the sample count and the
                            hop's step, sine and cosine table in logic
correlator        clk_rx    four 12 x 12 products per cycle, I and Q accumulators
cordic            clk_rx    vectoring, phase and amplitude
record FIFO       both      8 x 64 flops, Gray pointers, two-flop synchronizers
record writer     clk_core  deadline tracking, calibration lookup and correction,
                            placeholders, ping-pong write
search engine     clk_core  L lanes, minimum and interference flags per pixel
channel control   clk_core  registers, live decision, blank handshake, counters,
                            buffer credits
================  ========  ======================================================

5.2 Front end
-------------

``adc_data[11:0]`` is the earlier sample (even sample number) and
``adc_data[23:12]`` the later one, both two's complement.

When a command is loaded on ``clk_rx``, the front end waits ``SETTLE`` cycles,
then integrates ``dwell`` cycles (``2 x dwell`` samples), then converts and
writes the record. A command loaded while the front end is busy restarts it
with the new command, and the old hop's record is never written.

NCO. For sample number s (16 bits, wrapping) and hop step ``step`` (16 bits)
the phase is ``theta = (s * step) mod 2^16`` and the table index is
``k = theta >> 8``. The table holds ``C[k] = round(2047 * cos(2 pi k / 256))``
and ``S[k] = round(2047 * sin(2 pi k / 256))``, 12-bit signed, with Python's
rounding of halves to even.

Correlator. Over the dwell, ``I = sum(x_s * C[k_s])`` and
``Q = sum(-x_s * S[k_s])``, each 34-bit signed. ``dwell`` is at most 1023.

CORDIC. ``x0 = I >>> 14`` and ``y0 = Q >>> 14`` (arithmetic shifts, 20-bit
signed). If ``x0 < 0`` then ``x = -x0``, ``y = -y0``, ``z = 0x8000``; otherwise
``x = x0``, ``y = y0``, ``z = 0``. Then for ``i = 0 .. 13``: if ``y >= 0`` then
``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, otherwise
``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``, where
``A[i] = round(atan(2^-i) / (2 pi) * 65536)``. All of x, y and z use
arithmetic that does not overflow (x and y 22-bit signed). The phase is
``z mod 2^16`` and the amplitude is ``min(65535, x >> 5)``.

5.3 Hop crossing and record FIFO
--------------------------------

On a live command, the core side holds pixel, hop, frequency, step, dwell and
the SETTLE register and toggles a request flop. The clk_rx side passes the
toggle through a two-flop synchronizer and loads the held fields on each
change. After a front-end reset the clk_rx side takes the synchronized toggle
as its new reference, so a reset never creates a command. The record FIFO is
8 entries of 64 flops with Gray-coded pointers. A record that finds the FIFO
full is dropped (its hop then misses its deadline).

5.4 Record writer
-----------------

The writer keeps the outstanding live hops in issue order, each with its
pixel, hop, frequency and deadline. Each record read from the FIFO is compared
with the oldest outstanding hop. If pixel and hop match, the hop is removed
and the record is corrected and written. Otherwise the record is dropped and
counted as late. When the oldest outstanding hop reaches its deadline it is
removed and a placeholder is written. A hop that is not live gets its
placeholder when it is issued.

Correction. The calibration word for frequency f holds the phase offset in
bits 31:16 and the gain in bits 15:0 (unsigned, 0x4000 = 1.0). The corrected
phase is ``(phase - offset) mod 2^16`` and the corrected amplitude is
``min(65535, (amp * gain) >> 14)``.

Every record or placeholder is written at address ``{pixel[4:0], hop}`` of
buffer ``pixel[5]``. A half is complete after 256 writes, and is then queued
for the search.

The calibration SRAM has one port. When a record's lookup and a configuration
access need it in the same cycle, the lookup is served first and the
configuration access waits. A record looked up in the same cycle as a
configuration write to its entry is corrected with the old entry.

5.5 Buffer credits
------------------

``buf_free[b]`` falls in the cycle after the partition takes a hop command for
a pixel with ``pixel[5] = b``, and rises when the search has emitted the
result of the last pixel of half b. It is high after reset.

5.6 Search engine
-----------------

For each pixel the search reads the pixel's eight records and tests the
candidates c = 0 to 1023. For hop h with frequency f_h,

* ``k_h = (SEARCH_K0 + SEARCH_K1 * f_h) mod 2^16``
* ``p = (c * k_h) mod 2^16``, the predicted phase
* ``r = (phase_h - p) mod 2^16`` read as a 16-bit signed number, and
  ``e = |r|`` (0 to 32768)
* ``a8 = amp_h >> 8`` and ``e8 = min(255, e >> 7)``
* the term is ``a8 * e8``, or zero when the hop is missing.

The cost of c is the sum of its eight terms. The minimum wins, with the lowest
c on a tie. Hop h is flagged as interference when it is present and its ``e``
at the winning candidate is greater than ``FLAG_THRESHOLD``. A missing hop adds
nothing to the cost and is never flagged. The amplitude field is the sum of
``a8`` over the present hops.

The terms of a pixel are taken in the order ``t = 8 c + h`` and dealt to the L
lanes in that order, L per cycle, so a pixel takes ceil(8192 / L) cycles
(683 at L = 12). Partial sums are combined per candidate. Loading the next
pixel, the minimum and the flags overlap the search, so that in steady state a
result leaves every ceil(8192 / L) cycles. A pixel's result is emitted, then
one flag per flagged hop (lowest hop first) enters the flag queue. The search
waits while the result port or the flag queue is full.

5.7 Channel control and registers
---------------------------------

The partition's registers are addressed by ``cfg_addr[3:0]`` and are 32 bits
wide. Each request (``cfg_valid`` and ``cfg_ready`` high) gets exactly one
response (``cfg_rvalid`` high for one cycle, ``cfg_rdata`` valid for a read and
zero for a write).

=======  ===============  ====  ================================================
Address  Name             Type  Bits
=======  ===============  ====  ================================================
0        SETTLE           RW    7:0 clk_rx cycles from command load to dwell
1        SEARCH_K0        RW    15:0
2        SEARCH_K1        RW    15:0
3        FLAG_THRESHOLD   RW    15:0
4        CAL_ADDR         RW    7:0, increments after each CAL_DATA access
5        CAL_DATA         RW    31:0, calibration entry CAL_ADDR
6        STATUS           RO    0 ready, 1 channel reset active, 2 blank_ack,
                                3 live
7        RECORD_COUNT     RO    15:0 corrected records written
8        MISSING_COUNT    RO    15:0 placeholders written
9        LATE_COUNT       RO    15:0 records dropped as late
10       RESULT_COUNT     RO    15:0 results emitted
11-15    reserved         RO    read as zero
=======  ===============  ====  ================================================

Counters wrap. Every register is cleared by the core reset.

6 Top eldana_lrx
================

6.1 Hop sequencer
-----------------

With CONTROL.run set, the sequencer issues pixels 0, 1, 2, ... after reset
(pixel tag = count mod 256), each as eight hops h = 0 to 7 spaced HOP_PERIOD
``clk_core`` cycles apart. A pixel p starts only when

* if ``p mod 32 = 0``: ``buf_free[(p >> 5) mod 2]`` is high from all four
  partitions, and
* ``p - e < 256``, where e is the count of pixels whose four points the
  assembler has emitted.

Otherwise hop 0 waits, and ``hop_valid`` stays low. Each hop command carries
the pixel, hop index, frequency index f, ``step = (STEP_BASE + f * STEP_DELTA)
mod 2^16`` and HOP_DWELL. The same command goes to all four partitions, and
``hop_code[7:0] = f`` with ``hop_valid`` goes to the laser's synthesizer.

Frequency choice. Hop h draws from band h, f = 32 h + j. Each band keeps a
rotation pointer ``ptr_h`` (reset 0). The candidates j are taken in the order
``ptr_h, ptr_h + 1, ... (mod 32)``. The first whose frequency is not over
threshold is used. If all 32 are over threshold, the one with the lowest flag
count is used, the first in the same order on ties. Then ``ptr_h = j + 1``.
A frequency is over threshold when its flag count is greater than FLAG_LIMIT.
The choice may be prepared up to one hop period before the hop issues.

Flag table. Entry f holds the flag count in bits 31:16 and the use count in
bits 15:0, both saturating. Each hop adds one to its frequency's use count and
each interference flag adds one to the flag count. Every AGE_INTERVAL pixels
(0 disables) all counts are halved. A 256-bit over-threshold vector is updated
on every write of an entry. An AXI access to the table and an update are
served one at a time, in arrival order, and neither is lost.

6.2 Point assembler
-------------------

Results are written at ``{pixel[6:0], channel}`` of buffer ``pixel[7]``, with a
presence bit per entry. The assembler emits pixel e's four points, channel 0
first, as soon as all four are present, then moves to pixel e + 1. A write
takes an SRAM port ahead of a read.

6.3 Channel stages and pass-through
-----------------------------------

Every valid/ready interface between the top's units and the partitions passes
one register stage in each direction with a two-entry skid buffer, so no
transfer is lost or duplicated. The frame bus ``fb_in_data[127:0]`` and
``fb_in_side[15:0]`` pass two register stages to ``fb_out_*``, with no reset.

6.4 AXI4-Lite registers
-----------------------

The slave runs on clk_cfg with a 16-bit address and 32-bit data. It serves one
transfer at a time. When a write and a read are both pending, the write is
served first. Every register is written as a whole word: a write whose WSTRB
is not 4'b1111 changes nothing and answers SLVERR. An unmapped address answers
SLVERR, with read data zero, and a write to a read-only register answers OKAY
and changes nothing.

=====================  ================  ====  ====================================
Address                Name              Type  Bits
=====================  ================  ====  ====================================
0x0000                 ID                RO    0x4C525801
0x0004                 CONTROL           RW    0 run
0x0008                 HOP_PERIOD        RW    15:0 core cycles, at least 64
0x000C                 HOP_DWELL         RW    9:0 clk_rx cycles
0x0010                 STEP_BASE         RW    15:0
0x0014                 STEP_DELTA        RW    15:0
0x0018                 FLAG_LIMIT        RW    15:0
0x001C                 AGE_INTERVAL      RW    15:0 pixels, 0 disables aging
0x0020                 STATUS            RO    0 table ready, 1 pixel in progress,
                                               7:4 blank_ack of channels 3..0
0x0024                 PIXEL_COUNT       RO    15:0 pixels started
0x0028                 POINT_COUNT       RO    15:0 points emitted
0x0400 + 4 f           FLAG_TABLE[f]     RW    31:16 flag count, 15:0 use count
0x1000 + 0x100 N + 4 r CHANNEL N reg r   as    partition register r (section 5.7)
=====================  ================  ====  ====================================

7 Ports
=======

7.1 Partition lrx_channel
-------------------------

==============  =====  ===========  ========  ===========================================
Port            Dir    Width        Clock     Meaning
==============  =====  ===========  ========  ===========================================
clk_core        in     1                      core clock
rst_core_n      in     1                      synchronized core reset from the top
clk_rx          in     1                      ADC clock, south edge
rx_rst_n        in     1            async     channel reset
adc_data        in     24           clk_rx    two samples, south edge
adc_marker      in     1            clk_rx    sample-count marker, south edge
hop_valid       in     1            clk_core  hop command
hop_pixel       in     8            clk_core
hop_index       in     3            clk_core
hop_freq        in     8            clk_core
hop_step        in     16           clk_core
hop_dwell       in     10           clk_core
cfg_valid       in     1            clk_core  register request
cfg_write       in     1            clk_core
cfg_addr        in     4            clk_core
cfg_wdata       in     32           clk_core
cfg_ready       out    1            clk_core
cfg_rdata       out    32           clk_core
cfg_rvalid      out    1            clk_core
res_valid       out    1            clk_core  search result
res_data        out    64           clk_core
res_ready       in     1            clk_core
flag_valid      out    1            clk_core  interference flag
flag_freq       out    8            clk_core
flag_ready      in     1            clk_core
buf_free        out    2            clk_core  ping-pong halves free
blank_req       in     1            clk_core
blank_ack       out    1            clk_core
scan_en         in     1
test_mode       in     1
scan_in         in     4
scan_out        out    4
==============  =====  ===========  ========  ===========================================

7.2 Top eldana_lrx
------------------

==================  =====  =====  ========  ==========================================
Port                Dir    Width  Clock     Meaning
==================  =====  =====  ========  ==========================================
clk_core            in     1                core clock, north edge
rst_core_n          in     1      async     core reset, north edge
clk_rxN             in     1                ADC N clock, south edge (N = 0..3)
rxN_adc_data        in     24     clk_rxN   ADC N samples, south edge
rxN_adc_marker      in     1      clk_rxN   ADC N marker, south edge
rxN_rst_n           in     1      async     channel reset, north edge
rxN_blank_req       in     1      clk_core  north edge
rxN_blank_ack       out    1      clk_core  north edge
axi_awvalid         in     1      clk_cfg   AXI4-Lite write address
axi_awready         out    1      clk_cfg
axi_awaddr          in     16     clk_cfg
axi_wvalid          in     1      clk_cfg
axi_wready          out    1      clk_cfg
axi_wdata           in     32     clk_cfg
axi_wstrb           in     4      clk_cfg   must be 4'b1111
axi_bvalid          out    1      clk_cfg
axi_bready          in     1      clk_cfg
axi_bresp           out    2      clk_cfg
axi_arvalid         in     1      clk_cfg
axi_arready         out    1      clk_cfg
axi_araddr          in     16     clk_cfg
axi_rvalid          out    1      clk_cfg
axi_rready          in     1      clk_cfg
axi_rdata           out    32     clk_cfg
axi_rresp           out    2      clk_cfg
cfg_phase           out    1      clk_core  high in the cycle ending on a clk_cfg edge
pt_valid            out    1      clk_core  point stream
pt_ready            in     1      clk_core
pt_data             out    64     clk_core
hop_valid           out    1      clk_core  hop code to the synthesizer
hop_code            out    8      clk_core
fb_in_data          in     128    clk_core  frame bus, west edge
fb_in_side          in     16     clk_core
fb_out_data         out    128    clk_core  frame bus, east edge
fb_out_side         out    16     clk_core
scan_en             in     1
test_mode           in     1
scan_in             in     20            [4N+k] partition N chain k, [16..19] top
scan_out            out    20
==================  =====  =====  ========  ==========================================

The slave has no AWPROT or ARPROT inputs, and the interconnect leaves them
unconnected.

8 Throughput figures
====================

The workload run prints ``FIGURE pixel_cycles N``, the mean interval in core
cycles between successive search results of one channel within one buffer
half, and ``FIGURE search_lanes L``.

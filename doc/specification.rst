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
record from the calibration table and stores it in a ping-pong buffer. Once a
buffer holds 32 complete pixels, the range search runs over them. Results go
to the point assembler, which emits them by pixel and channel. Interference
flags go back to the sequencer, which counts them per frequency and avoids
frequencies whose count is high.

2 Parameters and formats
========================

2.1 Parameters
--------------

The design parameters are constants of the package ``lrx_pkg`` and are listed
in the following table.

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

A hop record is 64 bits. The front end writes it into the record FIFO, the
record writer corrects it, and the ping-pong buffers store it, all in the same
format. Its fields are given in the following table. Bits not listed are zero.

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

A placeholder carries the pixel, hop and frequency of its hop, with phase 0,
amplitude 0 and missing 1. It is stored as it is, without calibration
correction.

2.3 Search result
-----------------

The partition's result ``res_data[63:0]`` has the fields in the following
table.

=========  ============  =======================================================
Bits       Field         Meaning
=========  ============  =======================================================
63:56      pixel         pixel number, modulo 256
55:46      range         best candidate c, 0 to 1023
45:27      cost          cost of the best candidate, 19 bits
26:19      interference  bit h set when hop h is flagged
18:11      missing       bit h set when hop h is a placeholder
10:0       amplitude     sum of a8 over the present hops (section 4.6)
=========  ============  =======================================================

2.4 Point
---------

The point stream ``pt_data[63:0]`` carries one point per channel and pixel,
with the fields in the following table.

=========  ============  =======================================================
Bits       Field         Meaning
=========  ============  =======================================================
63:56      pixel         pixel number, modulo 256
55:54      channel       channel 0 to 3
53:44      range         best candidate c
43:27      cost          min(cost, 131071)
26:19      interference  as in the result
18:11      missing       as in the result
10:0       amplitude     as in the result
=========  ============  =======================================================

A channel's pixel is blanked when its missing field is not zero.

3 Clocks and modes
==================

3.1 Clocks
----------

The block has six clocks, listed in the following table with their periods
at the two speed grades: 150 MHz (release 1.2) and 125 MHz (release 1.1).
The grade is one variable of the constraints and the flow (section 10.2).

=============  ================================================  =========  =========
Clock          Source                                            150 MHz    125 MHz
=============  ================================================  =========  =========
clk_core       port ``clk_core``, north edge                     6.667 ns   8.0 ns
clk_cfg        clk_core through a clock gate enabled on          13.333 ns  16.0 ns
               alternate cycles, in the top
clk_rx0..3     port ``clk_rxN``, south edge, forwarded by ADC    6.667 ns   8.0 ns
               N, named ``clk_rx`` at the partition
=============  ================================================  =========  =========

``clk_rx0..3`` are asynchronous to every other clock and to each other.
``clk_cfg`` is synchronous to ``clk_core``. The gate's enable is a flop that
toggles on every ``clk_core`` edge, and the output ``cfg_phase`` is that flop.
It is high in the ``clk_core`` cycle that ends on a ``clk_cfg`` rising edge.
Because ``clk_cfg`` and ``clk_core`` share one source, transfers between them
are timed as ordinary synchronous paths, without exceptions.

The record deadline (section 4.4) counts SETTLE and the dwell as ``clk_core``
cycles, while the front end counts them on ``clk_rxN``. ``clk_rxN`` may
therefore be at most 1% slower than ``clk_core``, and at the 150 MHz grade
the ADCs must run at 150 MHz. The limit follows from the latest arrival of a
live record at the record writer, counted from the core cycle in which the
partition takes its command, which is made up as in the following table.

===============================================  ========  ====================
Step                                             Clock     Cycles, at most
===============================================  ========  ====================
request toggle of the hop crossing               clk_core  1
crossing synchronizer with its sampling, load    clk_rx    5
and accept
settle margin, SETTLE and dwell                  clk_rx    SETTLE + dwell + 3
flush, CORDIC and FIFO write                     clk_rx    17
FIFO pointer synchronizer with its sampling,     clk_core  5
and the two further flops
intake register of the writer                    clk_core  1
===============================================  ========  ====================

With both clocks at one period this is SETTLE + dwell + 32 cycles against
the deadline's SETTLE + dwell + DEADLINE_MARGIN, and the record must arrive
before the deadline cycle, so 48 - 32 - 1 = 15 core cycles are spare. A
longer ``clk_rxN`` period stretches the SETTLE + dwell + 25 cycles on
``clk_rx``. The longest hop (SETTLE 255 and dwell 1,023, the widest values
of the interface specification, section 3) takes 1,303 of them, which may
grow by at most 15 core cycles, so the ``clk_rxN`` period may exceed the
``clk_core`` period by at most 15 / 1,303 = 1.15%. The limit is set at 1%.

3.2 Modes
---------

``func`` is the functional mode. ``shift`` is scan shift with every clock at
25 MHz and ``scan_en`` and ``test_mode`` high. In ``shift`` the ``clk_cfg``
gate is held open by its test enable (``test_mode``). With ``test_mode`` high
each reset synchronizer and retiming flop is bypassed, so that every reset
tree follows the reset port of its own clock directly: ``rst_core_n`` the
``clk_core`` and ``clk_cfg`` trees, and ``rxN_rst_n`` the ``clk_rxN`` tree of
partition N, which the core reset then does not reach. The synchronizer
flops themselves are then held out of reset and shift like any other flop.
The tester holds the reset ports inactive during shift and may pulse them
between patterns, and recovery and removal are timed from the ports in
``shift`` as in ``func``.

3.3 Clock gates
---------------

Registers that load once a hop or a pixel, and pipelines while they are
idle, are clocked through gates. Every gate is an ``sg13g2_slgcp_1``, a
latch gate whose output follows the clock while its enable, latched while
the clock is low, or its test enable is high. The gates are of two kinds.

Synthesis turns an enable of the RTL into a gate where 4 to 8 bits share it.
These gates drive their bank over a small tree of their own, and their test
enable is ``scan_en``. The RTL places a gate behind the wrapper
``lrx_clock_gate`` where a bank has no enable of its own, or where it is
clocked by ``clk_rx``, since synthesis makes no gate on that clock. The RTL
gates are listed in the following table. The partition's gates take
``scan_en`` as their test enable, and the top's ``clk_cfg`` gate takes
``test_mode``.

===============================  ========  ==============================================
Gate                             Clock     Enable
===============================  ========  ==============================================
u_search.u_ring_gate             clk_core  pixel start, search active, or fewer than 16
                                           cycles after the last window
u_search.g_lane[n].u_lane_gate   clk_core  as the ring's, one gate for each lane
u_search.u_reduce_gate           clk_core  as the ring's
u_record_fifo.g_entry[n]         clk_rx    a write of entry n
.u_entry_gate
u_front_end.u_correlator         clk_rx    ``integrate``
.u_product_gate
u_front_end.u_correlator         clk_rx    clear, or accumulate
.u_sum_gate
u_clock_reset.u_cfg_gate (top)   clk_core  ``cfg_phase``, which makes ``clk_cfg``
===============================  ========  ==============================================

A gate closes only over registers whose held value nothing takes: the
search's valid flags are low within 12 cycles of the last window, and a FIFO
entry or a correlator product is read only after its own load. In ``shift``
every gate is open. In scan capture (``scan_en`` low, ``test_mode`` high)
every gate of the partition follows its enable, so capture patterns can
test the enable logic. The ``clk_cfg`` gate alone is held open by
``test_mode``, so that ``clk_cfg`` runs with ``clk_core`` in capture as in
shift. A gate has no reset. During a reset the asynchronous clears act
without a clock, and the RTL gates are shut until the search starts, the
FIFO is written or a dwell integrates.

4 Partition lrx_channel
=======================

4.1 Pipeline
------------

The partition's units are listed in data-flow order in the following table.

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

4.2 Front end
-------------

``adc_data[11:0]`` is the earlier sample (even sample number) and
``adc_data[23:12]`` the later one, both two's complement.

The NCO's phase follows a free-running sample count. Each ADC delivers a
marker ``rxN_adc_marker``, timed like the ADC data, that is high for one
``clk_rxN`` cycle at a fixed phase of the laser's modulation reference. It
recurs with a period that is a multiple of every modulation period in use.
After every front-end reset the sample count waits for the first marker and is
loaded there with zero, so the even sample of the marker cycle is sample 0.
In the cycle n cycles after the marker the samples are numbered 2n and 2n + 1,
modulo 2^16. Later markers are ignored. The front end's ready status rises in
the marker cycle.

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
signed). If ``x0 < 0`` then ``x = -x0``, ``y = -y0``, ``z = 0x8000``, and
otherwise ``x = x0``, ``y = y0``, ``z = 0``. Then for ``i = 0 .. 13``, if
``y >= 0`` then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, and
otherwise ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``, where
``A[i] = round(atan(2^-i) / (2 pi) * 65536)``. The arithmetic on x, y and z
does not overflow (x and y are 22-bit signed). The phase is ``z mod 2^16`` and
the amplitude is ``min(65535, x >> 5)``.

4.3 Hop crossing and record FIFO
--------------------------------

On a live command, the core side holds pixel, hop, frequency, step, dwell and
the SETTLE register and toggles a request flop. The clk_rx side passes the
toggle through a two-flop synchronizer and loads the held fields on each
change. After a front-end reset the clk_rx side takes the synchronized toggle
as its new reference, so a reset never creates a command.

The record FIFO is 8 entries of 64 flops with Gray-coded pointers. A record
that finds the FIFO full is dropped, and its hop then misses its deadline.

4.4 Record writer
-----------------

The writer lists up to four outstanding live hops in issue order, each with
its pixel, hop, frequency and deadline. The deadline of a live hop whose
command the partition takes in core cycle t is cycle
``t + SETTLE + dwell + DEADLINE_MARGIN``, with SETTLE and dwell as held with
the command and counted as core cycles. Deadlines need not follow issue
order, because SETTLE and the dwell can fall from one hop to the next.

A record arrives when the writer takes it from the FIFO, and it must arrive
before its hop's deadline cycle. It is compared with every listed hop whose
deadline has not come. If its pixel and hop match one of them, the record is
corrected and written, and that hop is removed. A record that matches none of
them, such as one that arrives in its hop's deadline cycle or later, is
dropped and counted as late.

The front end takes commands in order, and a new command abandons the one in
progress. A record or a deadline of one listed hop therefore shows that
every hop listed before it has lost its record. Those hops are removed one a
cycle, oldest first, each with its placeholder, and the record waits in the
writer's intake until their placeholders are written. A hop whose deadline
has come is removed in the same way once the hops before it have gone, so its
placeholder can follow its deadline by a few cycles. A live hop that finds
four hops listed removes the oldest with its placeholder. A hop that is not
live gets its placeholder when it is issued (section 7.2).

Correction. The calibration word for frequency f holds the phase offset in
bits 31:16 and the gain in bits 15:0 (unsigned, 0x4000 = 1.0). The corrected
phase is ``(phase - offset) mod 2^16`` and the corrected amplitude is
``min(65535, (amp * gain) >> 14)``. Placeholders are not corrected.

Every record or placeholder is written at address ``{pixel[4:0], hop}`` of
buffer ``pixel[5]``. A half is complete after 256 writes, and is then queued
for the search.

The calibration SRAM has one port. When a record's lookup and a configuration
access need it in the same cycle, the lookup is served first and the
configuration access waits. A record looked up in the same cycle as a
configuration write to its entry is corrected with the old entry.

4.5 Buffer credits
------------------

``buf_free[b]`` falls in the cycle after the partition takes a hop command for
a pixel with ``pixel[5] = b``. It rises when the search has emitted the result
of the last pixel of half b. It is high after reset.

4.6 Search engine
-----------------

For each pixel the search reads the pixel's eight records and tests the
candidates c = 0 to 1023. The term of hop h, with frequency f_h, is computed
as follows:

* ``k_h = (SEARCH_K0 + SEARCH_K1 * f_h) mod 2^16``
* ``p = (c * k_h) mod 2^16``, the predicted phase
* ``r = (phase_h - p) mod 2^16`` read as a 16-bit signed number, and
  ``e = |r|`` (0 to 32768)
* ``a8 = amp_h >> 8`` and ``e8 = min(255, e >> 7)``
* the term is ``a8 * e8``, or zero when the hop is missing.

The cost of c is the sum of its eight terms. The minimum wins, with the lowest
c on a tie. Hop h is flagged as interference when it is present and its ``e``
at the winning candidate is greater than ``FLAG_THRESHOLD``. This holds for a
present hop with ``a8 = 0`` as well, which adds nothing to the cost but is
flagged when its ``e`` exceeds the threshold. A missing hop adds nothing to the
cost and is never flagged. The amplitude field is the sum of ``a8`` over the
present hops.

The terms of a pixel are taken in the order ``t = 8 c + h`` and dealt to the L
lanes in that order, L per cycle, so a pixel takes ceil(8192 / L) cycles
(683 at L = 12). Partial sums are combined per candidate. Loading the next
pixel, the minimum and the flags overlap the search, so that in steady state a
result leaves every ceil(8192 / L) cycles. A pixel's result is emitted first.
Then one flag per flagged hop, lowest hop first, enters the flag queue. The
search waits while the result port or the flag queue is full.

4.7 Channel control and registers
---------------------------------

The partition's registers are 32 bits wide and addressed by ``cfg_addr[3:0]``.
Each request (``cfg_valid`` and ``cfg_ready`` high) gets exactly one response,
with ``cfg_rvalid`` high for one cycle and ``cfg_rdata`` holding the read data
for a read and zero for a write. Counters wrap. Every register is cleared by
the core reset. CAL_DATA reads or writes calibration entry CAL_ADDR, and
CAL_ADDR then increments. The register map, with each register's reset value
and side effects, is given in the interface specification, section 3.2.

STATUS bit 4, records lost, tells the SoC's firmware that a hop of the
channel has lost its record, without the wrap of MISSING_COUNT and
LATE_COUNT. It sets at every placeholder written and every record dropped as
late, and stays set until a write to STATUS with bit 4 set clears it (write
one to clear). Bits 3:0 of STATUS stay read-only, and a write with bit 4
clear changes nothing. The core reset clears the bit, and a channel reset
keeps it, as it keeps the partition's other registers. A broadcast write to
register 6 (AXI address 0x1418) with bit 4 set clears it in all four
channels at the same edge.

Its cycles follow the channel control's request handling. The following
list names clk_core cycles by the edge that ends them, as the interface
specification does (section 1), and counts edges at the partition's ports,
with the request taken at edge t (``cfg_valid`` and ``cfg_ready`` high).

* The request passes the partition's input register at edge t and is held at
  edge t + 1. A write takes effect at edge t + 2. A read returns the
  registers as they stand after edge t + 1, captured at edge t + 2, and its
  response, ``cfg_rvalid`` high, is in the cycle that ends at edge t + 3.
* A placeholder or late record is counted, by MISSING_COUNT or LATE_COUNT,
  at some edge e, and bit 4 sets at the same edge e. A read taken at edge
  e - 1 or later is the first to return the bit set; a read taken at edge
  e - 2 or earlier returns it as it was before.
* A write with bit 4 set taken at edge t clears the bit at edge t + 2. A set
  at edge t + 1 or earlier is cleared. A set at edge t + 2, the clear's own
  edge, wins: the bit is set after that edge.
* ``cfg_ready`` rises again at edge t + 3, so the next request is taken at
  edge t + 4 or later. A read taken at edge r after the clearing write
  returns bit 4 set if and only if a placeholder or late record was counted
  at an edge from t + 2 to r + 1, and 0 otherwise. A read taken at edge t
  itself is not possible, since a partition takes one request at a time.

At the AXI port these cycles are not fixed (interface specification,
section 4.1), so a read issued after the response of a clearing write
returns bit 4 set exactly when a placeholder or late record of the channel
was counted at the clear's edge or after it.

5 Top eldana_lrx
================

5.1 Hop sequencer
-----------------

With CONTROL.run set, the sequencer issues pixels 0, 1, 2 and onwards after
reset, with the pixel tag equal to the count modulo 256. Each pixel is eight
hops h = 0 to 7 spaced HOP_PERIOD ``clk_core`` cycles apart. A pixel p starts
only when both of these hold:

* if ``p mod 32 = 0``, ``buf_free[(p >> 5) mod 2]`` is high from all four
  partitions
* ``p - e < 256``, where e is the count of pixels whose four points the
  assembler has emitted.

Otherwise hop 0 waits, and ``hop_valid`` stays low. Each hop command carries
the pixel, the hop index, the frequency index f,
``step = (STEP_BASE + f * STEP_DELTA) mod 2^16`` and HOP_DWELL. The same
command goes to all four partitions, and ``hop_code[7:0] = f`` with
``hop_valid`` goes to the laser's synthesizer.

Frequency choice. Hop h draws from band h, with f = 32 h + j. Each band keeps a
rotation pointer ``ptr_h``, which is 0 after reset. The candidates j are taken
in the order ``ptr_h``, ``ptr_h + 1`` and onwards, modulo 32. The first whose
frequency is not over threshold is used. If all 32 are over threshold, the one
with the lowest flag count is used, the first in the same order on ties. Then
``ptr_h`` becomes ``j + 1``. A frequency is over threshold when its flag count
is greater than FLAG_LIMIT. The choice can be made from the table as it stands
up to one hop period before the hop issues.

Flag table. Entry f holds the flag count in bits 31:16 and the use count in
bits 15:0, both saturating. Each hop adds one to its frequency's use count and
each interference flag adds one to the flag count. A 256-bit over-threshold
vector is updated on every write of an entry, so a change of FLAG_LIMIT takes
effect for each entry at its next write. An AXI access to the table and an
update are served one at a time, in arrival order, and neither is lost.

Aging. Pixels are counted from the core reset or from the last halving, also
while AGE_INTERVAL is 0, and the count wraps at 65,536. When AGE_INTERVAL is
not zero, a halving of all counts is requested after the last hop of the
first pixel that brings this count to AGE_INTERVAL or above. A write while
running therefore applies to the count as it stands. AGE_INTERVAL = 0
disables aging. The core reset clears the count and any halvings owed,
and the table is cleared after it.

A halving pass reads and rewrites entries 0 to 255 in turn, one
read-modify-write each, in the same arbitration as the other updates, and
ends within 4,096 core cycles. A pass starts as soon as a halving is
requested and no pass is running, and no pass runs while no halving is owed.
Halvings requested while a pass runs are counted, and the next pass starts
when the running one ends and divides every count by 2^k for the k halvings
owed at its start. Every halving thus reaches every entry within 8,192 core
cycles of the hop that requested it, and none is lost. Requests come at most
once a pixel, at least 512 cycles apart, so no more than eight can gather
during a pass, and the count of owed halvings saturates at 15 without being
reached.

A use or flag increment is a read-modify-write of its own, served before or
after the pass's update of the same entry in arrival order. A count n that
meets one increment and a pass applying k halvings ends as
floor((n + 1) / 2^k) or floor(n / 2^k) + 1. An AXI write of an entry during a
pass is halved only if the pass reaches that entry after the write.

5.2 Point assembler
-------------------

Results are written at ``{pixel[6:0], channel}`` of buffer ``pixel[7]``, with a
presence bit per entry. The assembler emits pixel e's four points, channel 0
first, as soon as all four are present, then moves to pixel e + 1. It starts at
pixel 0 after reset, and its pixel number wraps modulo 256. A write takes an
SRAM port ahead of a read.

A read passes the port registers, the macro's read edge and a second cycle for
the macro's access time, and its data is captured at the macro two cycles
after the read edge (section 10.4). One read is in flight at a time, and the
buffer being read takes no access, neither read nor write, at the edge
between its read and the capture: a write for that buffer waits a cycle in
its channel's skid buffer. A point thus reaches the point skid buffer five
cycles after its read is issued, and the assembler issues a read at most
every fifth cycle, 20 cycles for a pixel's four points against the 683 of a
pixel.

5.3 Channel stages and pass-through
-----------------------------------

Every valid/ready interface between the top's units and the partitions passes
one register stage in each direction with a two-entry skid buffer, so no
transfer is lost or duplicated. The frame bus ``fb_in_data[127:0]`` and
``fb_in_side[15:0]`` passes two register stages to ``fb_out_*``, with no reset.

5.4 AXI4-Lite slave
-------------------

The slave runs on clk_cfg with a 16-bit address and 32-bit data. It serves one
transfer at a time, and every register is written as a whole word. The
choice between a write and a read that are both pending, and the response to
every access, are given in the interface specification, section 4.1. The
slave has no AWPROT or ARPROT inputs, and the interconnect leaves them
unconnected. The register map is given in the interface specification,
section 3.1.

ID, at address 0x0000, reads 0x4C525803. Bits 31:8 are the block identifier
0x4C5258 ("LRX"). Bits 7:0 are the layout's revision, which every new layout
or metal fix raises by one. The following table lists the revisions.

========  ========  ==========================================================
Revision  Release   Layout
========  ========  ==========================================================
0x01      1.4       First layout of release 1.4's RTL
0x02      1.5       Metal fix of 0x01 that adds STATUS bit 4 of each channel
0x03      1.6       New layout with the repairs of the record writer, aging
                    and the calibration SRAM's controls
========  ========  ==========================================================

5.5 Memories
------------

The block contains fifteen SRAM macros, listed in the following table. Each is
behind a wrapper, with A_DLY tied high and the BIST port tied off.

================================  ===============================  =====  =========================
Instance                          Macro                            Count  Use
================================  ===============================  =====  =========================
u_channelN/u_calibration          RM_IHPSG13_1P_256x32_c2_bm_bist  4      phase offset and gain
u_channelN/u_buffer0, u_buffer1   RM_IHPSG13_1P_256x64_c2_bm_bist  8      ping-pong hop records
u_sequencer/u_flag_table          RM_IHPSG13_1P_256x32_c2_bm_bist  1      flag and use counts
u_assembler/u_buffer0, u_buffer1  RM_IHPSG13_1P_512x64_c2_bm_bist  2      ping-pong point buffers
================================  ===============================  =====  =========================

6 Resets
========

Every reset is asserted asynchronously and released synchronously. The two
resets are described in the following table.

==============  ==========================================================  ===========
Reset           Release and scope                                           Minimum
==============  ==========================================================  ===========
rst_core_n      Two-flop synchronizer on clk_core in the top, then one      48 ns and 3
                retiming flop in each partition. Clears the top except      clk_cfg
                the pass-through, every partition's core side and,          cycles
                through the front-end reset, every front end. The clk_cfg
                domain's reset is the synchronized core reset retimed by
                one flop on clk_cfg.
rxN_rst_n       Partition N only. Joined (AND) with the partition's core    3 cycles of
                reset ahead of a two-flop synchronizer on clk_rx, which     clk_rxN and
                clears the front end, the hop crossing's clk_rx side and    3 of
                the FIFO's write side. A two-flop synchronizer on clk_core  clk_core,
                carries both edges to the core side, which then clears the  after
                FIFO's read side and the crossing's clk_core side           clk_rxN runs
                synchronously.
==============  ==========================================================  ===========

A reset of one domain alone has the following effects:

* ``rxN_rst_n`` alone stops partition N's front end, empties its FIFO and
  loses its pending hop. The record writer, buffers, search and register file
  of partition N keep running, and every hop of N issued while it is not live
  becomes a placeholder. Other channels are not affected.
* ``rst_core_n`` alone restarts the whole block, including every front end.
  The frame-bus pass-through is not reset and keeps its two-cycle latency
  during and after the reset.

The record FIFO's storage is not reset. On the core side, the channel reset is
used only after its two-flop synchronizer. While it is asserted there, FIFO
reads are blocked and the read pointer is cleared. The write pointer's
synchronized copy passes two further flops on ``clk_core`` before it is
compared, so that reads are blocked before an asynchronously cleared write
pointer can be seen.

The calibration SRAMs keep their contents through every reset, so a reset
must never change their pins between two ``clk_core`` edges. The registers
that drive those pins are therefore cleared synchronously or not at all. The
record writer's lookup valid (``lookup_stage_valid``) clears at the first
``clk_core`` edge at which the partition's core reset is seen, and its lookup
frequency has no reset. In the channel control, the held request
(``held_valid``, ``held_write`` and ``held_addr``) and CAL_ADDR
(``cal_pointer``) clear one edge later, by the core reset after one further
flop on ``clk_core``, which is the second or third edge after the core reset
asserts at the partition. This is well within the reset's minimum length, and
``clk_core`` must run during the reset. A CAL_DATA write that is held when the
reset asserts is therefore written to its own entry before the held request
clears, since the lookups that take the SRAM first have cleared by then. The
held write data (``held_wdata``) has no reset. A structural check of both
levels' RTL (``make memory-controls``) fails on every register with an
asynchronous clear or set, and every input port, that reaches an input pin of
these SRAMs other than a clock without passing a clocked register. A
simulation of the channel control and its SRAM (``make calibration-reset``)
cuts a CAL_DATA write, alone and behind lookups, with a core reset at seven
points of the cycle, and fails on any pin change away from an edge and on any
entry but the written one that changes.

No port accepts a transfer while the logic behind it is in reset. After
``rst_core_n`` the sequencer writes zero to all 256 flag-table entries, which
takes 256 ``clk_core`` cycles, before it issues the first hop. AXI accesses to
the table wait until this is done. The first cycle at which each port accepts
a transfer after each reset is given in the interface specification,
section 5.

7 Channel blanking and restart
==============================

7.1 Blank handshake
-------------------

When the SoC blanks channel N it raises ``rxN_blank_req``. The partition
completes the hop in progress, writes its record, takes no further hop and
raises ``rxN_blank_ack`` once no live hop of N is outstanding. The SoC then
stops ``clk_rxN``, asserts ``rxN_rst_n``, restarts the clock, releases the
reset and drops the request.

The SoC can also stop the clock at any other point, a FIFO write included.
The reset then clears the front end and both FIFO pointer sets, and the
partial record is lost.

7.2 Live decision
-----------------

A hop command is live for channel N when, on ``clk_core`` in the cycle that the
partition takes the command, ``blank_req`` is low and the front-end ready
status, returned through a two-flop synchronizer, is high. This is the only
place where a hop's liveness is decided. The front end integrates only live
commands. The record writer writes a placeholder for every hop that is not
live, when it is issued, and for every live hop whose record has not arrived
by its deadline (section 4.4). A record that arrives after its deadline is
dropped by its pixel and hop tag. Every pixel therefore completes, and a pixel
with a missing hop carries that hop in its missing field.

Which hops are live after the later of the request's drop and the returned
ready status is given in the interface specification, section 4.5.

7.3 Sample-count origin after a restart
---------------------------------------

A restart clears the sample count, which then waits for the first marker after
the front-end reset and is loaded with zero there (section 4.2). The front
end's ready status rises in the same cycle, so no hop is live before the count
has its origin. Every restart therefore gives the count the same origin
relative to the laser, and the calibration stays valid.

8 Ports
=======

The ports of both levels are listed in the interface specification, section 2.

9 Floorplan
===========

9.1 Sizing
----------

The first floorplan follows from the cell estimates of section 10.1 at 62%
utilization, taking 20 um2 for an average placed cell after scan, the clock
tree and repair. It is re-derived from the first synthesis. The SRAM macros
have the sizes in the following table.

A level's utilization is the area of its own standard cells and SRAM macros,
with filler and decap cells left out, divided by its own core area. For the
partition that is the whole core. For the top it is the strip, the full
width of the core from the partitions' north edge to the core's north edge,
because the partitions and the channels and gap around them are not the
top's to fill. The top's port buffers and repeaters in the gap and channels
are still counted among its cells, so the figure errs high. The flow, the
floorplan check, the target check and the spare report all use this
definition, and the 62% target applies to it at both levels. A level meets
the target when its figure, given to 0.1%, lies from 60% to 62%.

===============================  ===================  ==========
Macro                            Size (um)            Area (um2)
===============================  ===================  ==========
RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78      49,490
RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78      93,180
RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34      150,100
===============================  ===================  ==========

A partition holds one 256x32 and two 256x64 macros, 49,490 + 2 x 93,180 =
235,850 um2. The strip holds one 256x32 and two 512x64 macros,
49,490 + 2 x 150,100 = 349,690 um2, taken as 349,700 um2. The areas of the
two levels are derived in the following table.

=========  ========================================  ========  ==================
Level      Area                                      Result    Outline
=========  ========================================  ========  ==================
partition  (26,000 x 20 + 235,850) / 0.62 um2        1.22 mm2  1,070 x 1,140 um
strip      (22,000 x 20 + 349,700) / 0.62 um2        1.27 mm2  4,350 x 290 um
=========  ========================================  ========  ==================

The four partitions sit in a row on the south edge with 20 um channels between
them and a 10 um gap below them for the ADC wiring. The row is
4 x 1,070 + 3 x 20 = 4,340 um wide. The strip runs over the full width along
the north edge, where 1.27 mm2 gives about 290 um. The height is then
10 + 1,140 + 290 = 1,440 um. Rounded up, the die is about 4,350 x 1,450 um
(6.3 mm2, 3:1).

The outline is built at the largest size that the 7 mm2 cap allows at 3:1,
so that the partitions reach 62% utilization with their routed cells. Each
partition is 1,125.60 x 1,171.80 um, and the partitions of channels 2 and 3
are mirrored, so that every partition's north pins, which lie over its east
side, face the top's units at the centre. The gap below the partitions is
18.9 um, because every switching top port needs a buffer at its pin and the
ADC ports' buffers stand in two rows there. The die is
4,582.56 x 1,527.12 um (6.998 mm2, 3.0008:1), and the strip is 336 um high.

9.2 Partition
-------------

Inside a partition, data flows north. The front end sits at the south edge
beside the ADC pins, with ``clk_rx`` entering there too. The record FIFO and
record writer lie above it, beside the calibration SRAM.

The two ping-pong SRAMs face each other against the west edge in the north
part. Buffer 0 is placed at the north edge in R0 with its pins down, and
buffer 1 in MX with its pins up. The search lanes fill the gap between their
pin rows. The gap is sized from the search engine's area, 13,000 x 20 / 0.62,
about 420,000 um2, which is about 400 um across the full width. The lanes
extend into the east column beside the SRAMs. That column, about 285 um wide
(1,070 - 784.48), also carries the north-edge pins, the result and flag ports
and the traffic from the writer. The south band below buffer 1, about 500 um
high, holds the front end, the FIFO, the writer and the calibration SRAM.
Global placement starts from this plan, with the registers of the front end,
the FIFO, the writer and the channel control in the south band and those of
the search lanes between the pin rows and in the east column, because from
its own start the placer can swap the two groups.

Partitions route Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1. Their supply pins are the TopMetal1 straps, and Metal5 straps cross
each SRAM's Metal4 supply pins.

9.3 Strip
---------

In the strip, the SRAMs sit against the north edge in R0, with their pins
facing the logic below them. The 512x64 buffers are 191.34 um high, which
leaves about 100 um of the strip below them for logic. The north pins gather
between the two 512x64 buffers at the centre, where ``clk_core`` enters. Each channel's register
stages sit above its partition.

The frame bus enters on the west edge and leaves on the east edge within the
strip's height. Its first stage sits about 1 mm from the west edge and its
second about 1 mm from the east edge. It runs as a straight corridor on
Metal5, which passes over the SRAMs.

The 2.7 mm line between the two stages has planned repeaters: one
sg13g2_buf_4 every 500 um, five on each of the 144 bits, put in by the flow
before global placement on the straight line from each first-stage register
to its second-stage register. Where a row lies within 10 um of its place on
the line a repeater is held there during global placement; over the SRAMs,
which leave no rows near the upper bits' lines, the placer places it. The
repair neither removes nor resizes them. With the flow's wire values, a
500 um segment is 342 ohm and 48 fF on Metal5, or 772 ohm and 102 fF on
Metal3 (the strip's other east-west layer), with the slow corner's 1.12 on
capacitance. By the slow corner's table, sg13g2_buf_4 drives these loads with
output slews of about 0.10 and 0.18 ns, under the plan's target of 0.25 ns,
and delays of about 0.17 and 0.24 ns. The line's delay per mm is recorded in the run
records (runs/r24), against the repair's own buffering of the same line.
The ends of the bus, about 0.85 and 1 mm between the ports and the stages,
are left to the repair.

The ``clk_core`` tree is an H-tree from the centre to the four partitions'
clock pins at the middle of their north edges, with the top's own leaves
built below it. The top routes to TopMetal1. TopMetal2 straps, the SoC's
power, are the top's supply pins and join the partitions' TopMetal1 straps.

9.4 Spare cells
---------------

Both levels carry spare cells, so that a later functional fix can be made in
the metal and via layers alone. They stand in clusters next to the control
logic that such a fix is most likely to touch. The following table lists the
units and their clusters. A unit's registers are found by name in the final
database, with its data arrays left out.

=========  ===================================  ========
Level      Unit                                 Clusters
=========  ===================================  ========
partition  channel control                      5
partition  record writer                        6
partition  search control                       10
partition  front end control                    3
top        AXI slave                            4
top        configuration bridge                 7
top        register file                        5
top        sequencer and flag table control     6
top        assembler control                    3
top        clock and reset                      3
=========  ===================================  ========

A partition cluster holds two ``sg13g2_sdfrbpq_1`` scan flops with reset, two
``sg13g2_nand2_1``, one ``sg13g2_nor2_1``, two ``sg13g2_a21oi_1``, one each of
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_inv_1`` and
``sg13g2_buf_2``, and four ``sg13g2_tielo`` cells, 252.2 um2 in all. A top
cluster has a third ``sg13g2_a21oi_1`` and a fifth tie cell (268.5 um2),
because the top's control logic uses AOI cells about five times as often as
OAI cells. The spares take at least 1% of each level's standard-cell area.

The clusters are placed at the centres of groups of the unit's registers,
found after global placement, and each moves to the least filled room
within 25 um of its centre. At least 80% of each unit's registers must have
a complete cluster within 100 um, counted along x and y. A cluster that a
fix has drawn on is no longer complete and does not count, since it cannot
serve the next fix. The spare report also gives the share within 100 um of
any cluster as placed, as a figure without a bar. Over 100 um of
Metal2 or Metal3 and back, a patch adds about 35 fF of wire to the net that
it taps, which costs a one-drive gate about 0.15 to 0.2 ns at the slow
corner, and the spare gate itself 0.3 ns more.

Every spare input is tied low, eight inputs to a tie cell, and every spare
output is left open. The flops' clock, reset, scan enable and scan inputs are
tied low too, so a flop is held cleared, loads no clock tree and has no
timed path. The spare gates, their tie cells and tie nets are under
dont_touch, which keeps the repair and sizing steps away from them. The
flops are not, because the tree builder stops on a dont_touch flop. No spare
flop is in a scan chain. Spare cells are named ``spare_UNIT_N_CELL_M`` and
their tie cells ``spare_UNIT_N_tie_M``.

A flop that a fix takes into use stays off the scan chains, with its scan
enable (SE) and scan input (SI) still tied low. Joining it to a chain by
metal would change that chain's length, its listing in the hand-off and the
tester's patterns. No chain then shifts its state in or out, and its faults,
and those of the gates that only feed its D input, are not tested in scan
capture. Release 1.6's layout has no such flop, since its records-lost
register is an ordinary scan flop.

10 Budgets
==========

10.1 Cells
----------

The cell estimates of each unit are given in the following table.

==============  =======================================================  ======
Level           Unit                                                     Cells
==============  =======================================================  ======
partition       front end                                                8,000
partition       FIFO and hop crossing                                    1,500
partition       record writer                                            2,000
partition       search engine (about 1,000 a lane)                       13,000
partition       control                                                  1,500
partition       total                                                    26,000
top             AXI and registers                                        5,000
top             bridge                                                   1,500
top             sequencer                                                4,000
top             assembler                                                4,000
top             pass-through (288 flops and the repeaters of 4.35 mm     2,500
                of bus)
top             channel stages with skid buffers                         4,000
top             clocks, resets and test                                  1,000
top             total                                                    22,000
block           four partitions and the top                              126,000
==============  =======================================================  ======

L is set after the first synthesis to bring the partition nearest 26,000
cells, within its range of 4 to 16.

10.2 Clocks
-----------

The clock targets are given in the following table. Setup is met at the slow
corner (1.08 V, 125 C), and hold is also met at the fast corner.

=============  ================  ===============  ============================
Clock          Frequency         Insertion        Skew
=============  ================  ===============  ============================
clk_core       150 (125) MHz     at most 5.1 ns   at most 0.8 ns across
                                                  partitions
clk_cfg        75 (62.5) MHz     at most 5.1 ns
clk_rx0..3     150 (125) MHz     at most 3.5 ns   at most 0.5 ns
=============  ================  ===============  ============================

The frequencies are those of the 150 MHz grade, with the 125 MHz grade's in
brackets. In ``shift`` every clock runs at 25 MHz at both grades. Setup
uncertainty is 0.24 ns (0.48 ns on ``clk_cfg``) at both grades: 3% of the
125 MHz periods, and 3.6% of the 150 MHz periods, which is more than the 3%
that the grade asks, since the locked limits keep 0.24 and 0.48 ns as the
least. Hold uncertainty is 50 ps, with 5% OCV.

The constraints and the flow take the grade from one variable, ``LRX_GRADE``
(150 by default, or 125); sign-off takes it as ``-D grade=N``. The periods,
the crossing bounds of section 10.5 and the budgets between the levels
(half a period) follow it. The port budgets of section 10.3 stay in ns at
both grades, so at 150 MHz they leave 1.333 ns less inside the block.

10.3 Ports
----------

The port budgets of the top are given in the following table. Delays count
from the mean clock arrival, except the ADC's, which count from the clock pin.
Every other input is driven by sg13g2_buf_4 and every output loads 10 fF.

==============================  ========  ======================  =======================
Ports                           Clock     Input delay (min, max)  Output delay (min, max)
==============================  ========  ======================  =======================
rxN_adc_data, rxN_adc_marker    clk_rxN   0.8, 3.6 ns
fb_in, fb_out                   clk_core  0.0, 4.4 ns             0.0, 4.4 ns
pt_*, hop_*                     clk_core  0.0, 3.2 ns             0.0, 3.6 ns
axi_*                           clk_cfg   0.0, 6.4 ns             0.0, 6.4 ns
rxN_blank_*, cfg_phase          clk_core  0.0, 3.2 ns             0.0, 3.6 ns
==============================  ========  ======================  =======================

The ADC data may change 0.8 ns after the clock at the pin, so hold sets the
capture flops' insertion and delay. The capture flops sit at the pins on a
short branch of ``clk_rx``.

10.4 SRAM reads
---------------

At the slow corner the 512x64 gives its data 6.4 to 6.6 ns after its clock,
and the 256x64 and 256x32 give theirs 5.1 to 5.3 ns after it. Each SRAM's
outputs are captured in flops at its pin row with no logic in between.

With the 5% late derate the 512x64 takes up to 6.74 ns, more than the 150 MHz
period, so its capture flops take the data at the second edge after the read
(section 5.2). The constraints give these paths two cycles for setup and keep
hold at the read's own edge, and a monitor bound into the assembler checks,
in every bench run, that the buffer takes no access between the read and the
capture. The 256x64 and 256x32 reads stay single-cycle.

10.5 Resets and crossings
-------------------------

The top's synchronized core reset reaches each partition's retiming flop
within one cycle, and each retiming flop reaches its partition's core-side
flops within one cycle. Recovery and removal are met on every reset tree at
both corners and in both modes.

Crossings between asynchronous clocks are bounded by set_max_delay of one
period of the grade (6.667 ns at 150 MHz), within the limit of 8 ns. The
core reset's path from the top's synchronizer into each partition, and each
channel reset's wire to its partition, get half a period on each side of
the partition's edge.

In the top, the synchronized core reset reaches its clears through a
balanced buffer tree that the flow builds from the synchronizer: its loads
grouped by place, eight to a buffer, level by level, with sg13g2_buf_4 at
the leaves, sg13g2_buf_8 in the two levels above and sg13g2_buf_16 higher.
The top adds no reset stage, so the release cycles of the interface
specification, section 5, hold.

10.6 Power and outline
----------------------

Power in the bench's workload run at 150 MHz, from sign-off's power check,
is at most 34.4 mW for a partition and 180.8 mW for the top with its four
partitions, 30% and 25% below release 1.2. The clock gates of section 3.3
serve it.

Static IR drop is limited to 2% per rail. The drops of the two levels add, so
the limit is shared as 1.0% in the partition and 1.0% in the top. Channels
between partitions are at most 30 um wide, and the whole outline stays under
7 mm2.

11 Throughput figures
=====================

The workload run prints two figure lines. ``FIGURE pixel_cycles N`` gives N,
the mean interval in core cycles between successive search results of one
channel within one buffer half. ``FIGURE search_lanes L`` gives L, the value
of SEARCH_LANES. In sustained operation N is the steady-state interval of
section 4.6.

12 Verification
===============

The self-checking testbench ``eldana_lrx_tb`` drives the top's ports alone and
checks every point, register response, handshake and counter against this
specification, the interface specification and the search model of section
4.6. Its runs are the plusargs entries of the design description, named by
their ``+test=`` plusarg, and each of them is also run on the synthesized and
routed netlists.

Some checks are active in every run. The frame-bus checker compares
``fb_out`` with ``fb_in`` two cycles earlier in every cycle, resets included.
During a core reset every AXI ready and response, ``pt_valid``,
``hop_valid``, ``blank_ack`` and ``cfg_phase`` must be low. After it, the first
edges of the interface specification, section 5.2, are checked at the ports:
``cfg_phase`` high in the cycles that end at odd edges from edge 3, no AXI
ready or response before edge 5, no ``blank_ack`` before edge 5 and no
``hop_valid`` before edge 258. Before the first reset the clocks run for eight
cycles with the resets released, so that every reset net falls from its start
state.

12.1 Runs
---------

The runs are listed in the following table.

=============  ================================================================
Run            Content
=============  ================================================================
workload       sustained operation of all four channels, throughput figures,
               aging of the flag table
blanking       two stops and restarts of each channel (section 12.3)
reset_core     core reset alone in mid-traffic, with accesses held across its
               release, a flag-table write cut by it and points waiting
reset_channel  each channel reset alone in mid-traffic, register accesses
               during and after it, blank requests in the first cycle after
               it, and channel resets over the last hop of a buffer half
reset_sweep    core and channel resets at their minimum lengths in each
               clk_core cycle of every transfer between clocks
reset_min      three seeds, from random flop and SRAM contents: every reset at
               its minimum length at power-on, then the core reset alone, all
               resets together and each channel reset alone in mid-traffic
axi            register map, responses, collisions on the calibration and flag
               tables, then, after a core reset, five halvings requested
               672 cycles apart (AGE_INTERVAL 1), and, after another, a lower
               FLAG_LIMIT with aging off
backpressure   pt_ready held low past both assembler buffers, with one band
               flagged by all four channels
interference   flagging and frequency avoidance
restart        hop commands that restart a busy front end, then STATUS bit 4
               (section 12.4) and records behind restarted hops (section 12.5)
=============  ================================================================

12.2 Reset rules
----------------

The reset rules of section 6 and of the interface specification, section 5,
are checked by the runs in the following table. The clk_cfg domain's reset is
the core reset retimed on clk_cfg (section 6), so every core reset also resets
and releases that domain.

============================================  ======================================
Rule                                          Runs
============================================  ======================================
Core reset alone in mid-traffic               reset_core, reset_min, reset_sweep
Each channel reset alone in mid-traffic       reset_channel, reset_min, reset_sweep
AXI write and read held across the core       reset_core
reset's release, taken at edge 7
Flag-table access answered from edge 258      reset_core
Partition register read taken at edge 7       reset_core
Run set at once, first hop from edge 258      reset_core
Blank request held across the core reset,     reset_core, reset_sweep
acknowledged from edge 5
pt_ready high from the release, first point   reset_core
of pixel 0
Registers, CAL_DATA included, accessible      reset_channel, reset_sweep
during a channel reset and after its release
Hop command in the first cycle after a        reset_channel
channel reset taken as not live
Blank request in the first cycle after a      reset_channel
channel reset
No transfer accepted during a reset           every run
Each reset at its minimum length, alone and   reset_min (seeds 1 to 3)
together, from a random start state
Core and channel reset in each cycle of the   reset_sweep
hop crossing and of a record FIFO write
Core and channel reset in each cycle of the   reset_sweep
blank handshake; a channel reset leaves the
acknowledge's timing unchanged
Core reset in each cycle of a channel         reset_sweep
register write and of a flag-table write;
channel reset in each cycle of a calibration
access
Frame bus two-cycle latency through every     every run
reset
============================================  ======================================

The random start state of the reset_min runs comes from the simulator's
random initialization of every flop and memory, with one seed per run. The
calibration tables are then loaded through the AXI port, as after power-up.

Two further simulations stand beside the bench. The four-state reset
simulation (``make four-state`` on the RTL, ``make four-state-final`` on the
final netlists of both levels with the kit's cell models) starts every
register and SRAM word unknown, holds the resets for ten cycles and then
requires every control output to be known in each of the following 600
cycles, and an ID read to be answered. On the netlists the scan outputs are
scan data, the last register of each chain, and are not judged. A copy of
the top's netlist whose AXI write-response register has lost its reset must
fail it. ``make monitors`` runs every bench run with three monitors bound
in: one on the configuration bridge that fails on a partition's response
arriving while some partition has not yet taken the request, and when it saw
no awaited response at all; one on the point assembler that fails when a
point buffer takes an access at the edge between its read and the capture
two cycles later (section 10.4); and one on the flag table that fails when
its arrival order is read before its first write after a reset. The last two
fail when the runs together saw no read. Each monitor's swapped form must
fail.

12.3 Blanking
-------------

The blanking run stops and restarts each channel twice within the first 32
pixels, once through the blank handshake and once without it, at the
shortest hop period that the search sustains. One clock stop falls after a
record's FIFO write and before its read on clk_core, with the channel reset
asserted in between. The run checks the following:

* the whole simulation lasts under 50,000 core cycles
* every hop of every channel outside its own blank windows carries a valid
  record at the point stream, and each channel writes exactly one record or
  placeholder per hop
* every hop of a stopped channel inside its window is a placeholder, and the
  pixel carries it in its missing field
* after each restart, a valid record arrives within two hops of the later of
  the request's drop and the returned ready status
* no flag is counted for a blanked hop

The run prints its seed, its length, each channel's stop, reset, restart and
release cycles, and the counts of records checked, placeholders and late
records, as lines that begin with ``blanking:``.

12.4 Records lost
-----------------

The restart run ends with the checks of STATUS bit 4 (section 4.7), each
after a core reset, in the following order:

#. Every channel reads 0 after the core reset. One hop is issued with every
   ADC clock stopped before the hop can load. Before the hop's deadline the
   bit reads 0; after it, with the clocks still stopped, MISSING_COUNT is 1,
   LATE_COUNT 0 and the bit reads 1: set by a placeholder alone.
#. A write of 0xFFFFFFEF to channel 0's STATUS leaves the bit set. A write
   of 0x10 to channel 0 and one of 0xFFFFFFFF to channel 1 clear their own
   channel's bit, and channels 2 and 3 still read 1.
#. The clocks run again, and the hop's record comes after its deadline and
   is dropped as late. Channels 0 and 1, cleared before, read LATE_COUNT 1,
   MISSING_COUNT 1 and the bit 1: set by a late record alone.
#. All four channel resets are asserted and released, and every channel
   still reads 1. A broadcast write of 0x10 to 0x1418 then clears all four.
#. With every channel blanked, each hop gets its placeholder when it is
   taken. Channel 0 is probed once a hop, at AXI handshakes swept one cycle
   at a time from 16 cycles before the hop at the top's port to 8 after it,
   by a read of MISSING_COUNT and, on other hops, by a write of 0x10 to
   STATUS followed by a read of STATUS. By section 4.7, the first offset at
   which a read sees the hop's placeholder must be the first at which a
   clear leaves the bit at 0, and the clear one offset earlier meets the
   placeholder in its own cycle and leaves the bit set. The bench cannot see
   the partition's edges, so this rests on the top carrying a read and a
   write handshaken at one edge to the partition alike. The run prints the
   offsets as lines that begin with ``clear meets set:``.
#. Every channel reads 1 at the end of the blanked hops, and 0 after the
   next core reset.

The axi run reads bit 4 as 0 after the power-on reset, and after a write of
0xFFFFFFFF to STATUS, and reads ID as 0x4C525803.

12.5 Record order
-----------------

The restart run ends with four cases of the record writer's list
(section 4.4), each after a core reset and with all four channels. In the
first three a hop has an earlier deadline than restarted hops listed before
it:

#. HOP_DWELL 16, HOP_PERIOD 82, SETTLE 195 and the calibration tables
   loaded. Ten cycles after hop 2 of pixel 1 at the top's port, SETTLE is
   written to 3 by broadcast, and its response comes before the next hop.
   The run stops after pixel 2.
#. HOP_DWELL 512, HOP_PERIOD 90 and SETTLE 3. After five hops HOP_DWELL is
   written to 16 while running, and the run stops after pixel 2.
#. HOP_DWELL 16, HOP_PERIOD 64 and SETTLE 255. Ten cycles after hop 2,
   SETTLE is written to 56 by broadcast, so that every hop but the last is
   restarted and hop 3's deadline comes 135 cycles before hop 2's. MISSING_COUNT is read
   in every channel from 12 cycles after hop 3's deadline, and must be at
   least 4 (hops 0 to 3), with every read taken before hop 2's deadline.
   The run stops after pixel 0.
#. HOP_DWELL 16, HOP_PERIOD 220 and SETTLE 150. Channel c's ADC clock is
   stopped after hop 3 + c, three clk_rx edges before the record FIFO write
   (as measured on the RTL), and started two cycles after hop 11 + c. The
   held record reaches the writer after its deadline, while hop 11 + c, of
   the same hop index, is listed, in a different slot of the list in each
   channel. LATE_COUNT is read 40 cycles after each restart, before hop
   11 + c's record can come, and every channel must have counted its held
   record by then. At the end, every channel must have written every hop
   once, with at least 7 placeholders, and its LATE_COUNT must not have
   moved since that read.

In the first three cases, a hop whose next command follows in fewer cycles
than its SETTLE plus dwell is restarted and expects a placeholder. A hop
whose next command follows DEADLINE_MARGIN cycles or more after that, or
never, expects its record. Any other hop, and a hop that may hold either
value of a write by the rules of the interface specification, section 6,
may be either. In every channel RECORD_COUNT and MISSING_COUNT must fall
within the bounds that these give and add up to the hops issued, and
LATE_COUNT must be 0. In the first case
the bounds are exact: 13 records and 11 placeholders of 24 hops. In the first
two cases STATUS bit 4 must read 1 once the last restarted hop's deadline has
passed, and 0 at the end, after a broadcast clear at that point.
``+test=record_order`` runs the four cases alone.

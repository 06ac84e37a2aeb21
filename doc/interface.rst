.. ===========================================================================
.. interface.rst : Eldana-LRX ports, registers and protocols
.. ===========================================================================

==================================
Eldana-LRX interface specification
==================================

1 Interface
===========

Eldana-LRX is seen by the SoC at the ports of the top ``eldana_lrx``, and the
hardened partition ``lrx_channel`` is seen by the top at its own ports. Every
transfer is sampled on the rising edge of the clock given for its port. The
behaviour behind the ports is specified in the block specification, and the
fields of ``pt_data``, ``res_data`` and the hop record in its section 2.

In this document a clk_core cycle is named by the rising edge that ends it.
After a reset, edge 0 is the first ``clk_core`` rising edge at which the
released reset input is sampled high with recovery met.

2 Ports
=======

2.1 Top eldana_lrx
------------------

The ports of the top are listed in the following table. N is the channel, 0 to
3, and each channel has its own copy of the ports named with N.

==================  =====  =====  ========  =====  ==========================================
Port                Dir    Width  Clock     Edge   Meaning
==================  =====  =====  ========  =====  ==========================================
clk_core            in     1                north  core clock
rst_core_n          in     1      async     north  core reset
clk_rxN             in     1                south  ADC N clock, under partition N
rxN_adc_data        in     24     clk_rxN   south  ADC N samples, [11:0] even, [23:12] odd
rxN_adc_marker      in     1      clk_rxN   south  ADC N sample-count marker
rxN_rst_n           in     1      async     north  channel N reset
rxN_blank_req       in     1      clk_core  north  blank request for channel N
rxN_blank_ack       out    1      clk_core  north  blank acknowledge for channel N
axi_awvalid         in     1      clk_cfg   north  AXI4-Lite write address
axi_awready         out    1      clk_cfg   north
axi_awaddr          in     16     clk_cfg   north
axi_wvalid          in     1      clk_cfg   north  AXI4-Lite write data
axi_wready          out    1      clk_cfg   north
axi_wdata           in     32     clk_cfg   north
axi_wstrb           in     4      clk_cfg   north  must be 4'b1111
axi_bvalid          out    1      clk_cfg   north  AXI4-Lite write response
axi_bready          in     1      clk_cfg   north
axi_bresp           out    2      clk_cfg   north
axi_arvalid         in     1      clk_cfg   north  AXI4-Lite read address
axi_arready         out    1      clk_cfg   north
axi_araddr          in     16     clk_cfg   north
axi_rvalid          out    1      clk_cfg   north  AXI4-Lite read data
axi_rready          in     1      clk_cfg   north
axi_rdata           out    32     clk_cfg   north
axi_rresp           out    2      clk_cfg   north
cfg_phase           out    1      clk_core  north  high in the cycle ending on a clk_cfg edge
pt_valid            out    1      clk_core  north  point stream
pt_ready            in     1      clk_core  north
pt_data             out    64     clk_core  north
hop_valid           out    1      clk_core  north  hop code to the synthesizer
hop_code            out    8      clk_core  north  frequency index f
fb_in_data          in     128    clk_core  west   frame bus in
fb_in_side          in     16     clk_core  west
fb_out_data         out    128    clk_core  east   frame bus out
fb_out_side         out    16     clk_core  east
scan_en             in     1                north  scan enable
test_mode           in     1                north  test mode
scan_in             in     20               north  [4N+k] partition N chain k, [16..19] top
scan_out            out    20               north  as scan_in
==================  =====  =====  ========  =====  ==========================================

The slave has no AWPROT or ARPROT inputs, and the interconnect leaves them
unconnected.

2.2 Partition lrx_channel
-------------------------

The ports of the partition are listed in the following table. Every port
except the clocks and resets is registered inside the partition.

==============  =====  =====  ========  =====  ===========================================
Port            Dir    Width  Clock     Edge   Meaning
==============  =====  =====  ========  =====  ===========================================
clk_core        in     1                north  core clock
rst_core_n      in     1                north  synchronized core reset from the top
clk_rx          in     1                south  ADC clock
rx_rst_n        in     1      async     north  channel reset
adc_data        in     24     clk_rx    south  two samples
adc_marker      in     1      clk_rx    south  sample-count marker
hop_valid       in     1      clk_core  north  hop command
hop_pixel       in     8      clk_core  north
hop_index       in     3      clk_core  north
hop_freq        in     8      clk_core  north
hop_step        in     16     clk_core  north
hop_dwell       in     10     clk_core  north
cfg_valid       in     1      clk_core  north  register request
cfg_write       in     1      clk_core  north
cfg_addr        in     4      clk_core  north
cfg_wdata       in     32     clk_core  north
cfg_ready       out    1      clk_core  north
cfg_rdata       out    32     clk_core  north  register response
cfg_rvalid      out    1      clk_core  north
res_valid       out    1      clk_core  north  search result
res_data        out    64     clk_core  north
res_ready       in     1      clk_core  north
flag_valid      out    1      clk_core  north  interference flag
flag_freq       out    8      clk_core  north
flag_ready      in     1      clk_core  north
buf_free        out    2      clk_core  north  ping-pong halves free
blank_req       in     1      clk_core  north  blank request
blank_ack       out    1      clk_core  north  blank acknowledge
scan_en         in     1                north  scan enable
test_mode       in     1                north  test mode
scan_in         in     4                north  chain k on bit k
scan_out        out    4                north
==============  =====  =====  ========  =====  ===========================================

2.3 Outputs during reset
------------------------

During a core reset every valid and ready output of both levels is low, and
``cfg_phase`` and ``blank_ack`` are low. ``buf_free`` is 2'b11. The frame-bus
outputs keep passing data. A channel reset changes the handshake of no port. It is
seen only through the data, the placeholders among it, and the partition's
STATUS and counters (section 3.2).

3 Registers
===========

3.1 AXI4-Lite map
-----------------

The AXI4-Lite registers are listed in the following table. Addresses are byte
addresses of 32-bit words, and bits not listed read as zero and are ignored
on write. RW registers return the value last written. Every register is
cleared by the core reset.

========================  ====================  ======  ==========  =======================================
Address                   Name                  Access  Reset       Bits and side effects
========================  ====================  ======  ==========  =======================================
0x0000                    ID                    RO      0x4C525803  31:8 block identifier 0x4C5258, 7:0
                                                                    layout revision, raised by every
                                                                    new layout or metal fix (0x03 in
                                                                    release 1.6)
0x0004                    CONTROL               RW      0           0 run. While set, pixels start
                                                                    (block specification, section 5.1).
                                                                    Clearing it stops pixel starts. A
                                                                    pixel in progress completes its
                                                                    eight hops, and a pixel can still
                                                                    start up to one hop period after
                                                                    the response of the clearing write.
0x0008                    HOP_PERIOD            RW      0           15:0 core cycles between hops, at
                                                                    least 64 while run is set
0x000C                    HOP_DWELL             RW      0           9:0 dwell in clk_rx cycles
0x0010                    STEP_BASE             RW      0           15:0
0x0014                    STEP_DELTA            RW      0           15:0
0x0018                    FLAG_LIMIT            RW      0           15:0. Takes effect for each table
                                                                    entry at that entry's next write.
0x001C                    AGE_INTERVAL          RW      0           15:0 pixels between halvings, 0
                                                                    disables aging. Pixels are counted
                                                                    from the core reset or from the
                                                                    last halving, so a halving follows
                                                                    the last hop of the pixel at which
                                                                    that count reaches AGE_INTERVAL or
                                                                    passes it, also after a write while
                                                                    running (block specification,
                                                                    section 5.1).
0x0020                    STATUS                RO      0           0 table ready (1 once the clear has
                                                                    ended), 1 pixel in progress, 7:4
                                                                    blank_ack of channels 3 to 0
0x0024                    PIXEL_COUNT           RO      0           15:0 pixels started, wraps
0x0028                    POINT_COUNT           RO      0           15:0 points emitted, wraps
0x002C-0x03FC             unmapped                                  SLVERR
0x0400 + 4 f              FLAG_TABLE[f]         RW      0           31:16 flag count, 15:0 use count,
                                                                    f = 0 to 255. A write replaces both
                                                                    counts and updates the
                                                                    over-threshold bit of f. Accesses
                                                                    wait for the clear.
0x0800-0x0FFC             unmapped                                  SLVERR
0x1000 + 0x100 N + 4 r    channel N register r  as 3.2  as 3.2      partition register r of channel N,
                                                                    r = 0 to 15 (section 3.2)
0x1040-0x10FC + 0x100 N   unmapped                                  SLVERR
0x1400 + 4 r              broadcast register r  WO      none        write to partition register r of all
                                                                    four channels, answered once all four
                                                                    have answered. A read answers SLVERR
                                                                    with data zero. At 0x1418 (STATUS) a
                                                                    write with bit 4 set clears bit 4 of
                                                                    all four channels.
0x1440-0xFFFC             unmapped                                  SLVERR
========================  ====================  ======  ==========  =======================================

3.2 Partition registers
-----------------------

The partition's registers are listed in the following table. Each is 32 bits
wide at ``cfg_addr``, and at AXI address 0x1000 + 0x100 N + 4 r for channel N.
Every register is cleared by the core reset and kept through a channel reset.
A broadcast write at 0x1400 + 4 r reaches register r of every partition, so
CAL_ADDR followed by 256 CAL_DATA writes loads all four calibration tables at
once.

=======  ===============  ======  ======  ================================================
r        Name             Access  Reset   Bits and side effects
=======  ===============  ======  ======  ================================================
0        SETTLE           RW      0       7:0 clk_rx cycles from command load to dwell.
                                          Held with each live command.
1        SEARCH_K0        RW      0       15:0
2        SEARCH_K1        RW      0       15:0
3        FLAG_THRESHOLD   RW      0       15:0
4        CAL_ADDR         RW      0       7:0 calibration entry for CAL_DATA
5        CAL_DATA         RW      none    31:0 calibration entry CAL_ADDR, phase
                                          offset in 31:16, gain in 15:0. Each read or
                                          write increments CAL_ADDR modulo 256.
6        STATUS[3:0]      RO      0       0 ready, 1 channel reset active, 2 blank_ack,
                                          3 live (the next hop command would be live),
                                          all read-only.
6        STATUS[4]        RW1C    0       4 records lost: set by a placeholder or a
                                          record dropped as late, cleared by a write
                                          with bit 4 set. A write with bit 4 clear
                                          changes nothing.
7        RECORD_COUNT     RO      0       15:0 corrected records written, wraps
8        MISSING_COUNT    RO      0       15:0 placeholders written, wraps
9        LATE_COUNT       RO      0       15:0 records dropped as late, wraps
10       RESULT_COUNT     RO      0       15:0 results emitted, wraps
11-15    reserved         RO      0       read as zero
=======  ===============  ======  ======  ================================================

The calibration table is an SRAM and is not cleared by any reset. Its contents
are unknown after power-up and must be written before the first hop. STATUS
bit 1 follows the channel reset through its two-flop synchronizer, so it can
read 1 in the first cycles after a core reset while ``rx_rst_n`` is returned.
Reads have no side effect other than the CAL_ADDR increment of CAL_DATA.

STATUS bit 4 (records lost) does not wrap, unlike MISSING_COUNT and
LATE_COUNT. Its cycles at the partition's ports are given in the following
table, for a request taken at edge t and a placeholder or late record counted
at edge e, the edge at which MISSING_COUNT or LATE_COUNT moves.

=============================================  ==================================
Event                                          Bit 4
=============================================  ==================================
placeholder or late record counted at edge e   set at edge e
read taken at edge t                           returns the bit as it stands after
                                               edge t + 1, so a set at edge e is
                                               first seen by a read taken at
                                               edge e - 1
write with bit 4 set taken at edge t           clears the bit at edge t + 2
set at edge t + 2, the clear's own edge        the set wins: the bit is 1 after
                                               edge t + 2
read taken at edge r >= t + 4 after the write  1 if a set came at an edge from
                                               t + 2 to r + 1, else 0
write with bit 4 clear                         no change
core reset                                     cleared
channel reset                                  kept
=============================================  ==================================

A write to STATUS, direct or broadcast, answers OKAY whatever its data. At
the AXI port the latency of a partition access is not fixed (section 4.1), so
a read issued after the response of a clearing write returns bit 4 set
exactly when a placeholder or late record of that channel was counted at the
clear's edge or after it.

4 Protocols
===========

4.1 AXI4-Lite
-------------

The slave follows AXI4-Lite on ``clk_cfg``. The SoC's master runs on
``clk_cfg``, or on ``clk_core`` with ``cfg_phase`` as its enable, because the
``clk_cfg`` rising edges are the ``clk_core`` rising edges that end a cycle
with ``cfg_phase`` high. The slave obeys the following rules:

* A write is taken with its address and data together, when ``axi_awvalid``
  and ``axi_wvalid`` are both high, and ``axi_awready`` and ``axi_wready`` are
  raised together.
* One transfer is served at a time. No address is accepted between the
  acceptance of a transfer and the handshake of its response.
* The slave chooses the next transfer at a ``clk_cfg`` edge at which it is
  idle. A write whose address and data are both valid at that edge goes
  first, and otherwise a valid read is chosen. The chosen transfer is
  accepted at the next ``clk_cfg`` edge, even if a transfer of the other kind
  arrives in between.
* Every access gets exactly one response. The response of a flag-table or
  partition register access waits on ``clk_core`` work, so its latency is not
  fixed.
* A write whose WSTRB is not 4'b1111 changes nothing and answers SLVERR at
  every address, the read-only registers included.
* An unmapped address answers SLVERR, with read data zero.
* A whole-word write to a read-only register answers OKAY and changes
  nothing. STATUS of each channel is read-only but for bit 4, which a write
  with bit 4 set clears (section 3.2).
* The master drives address bits 1:0 as zero.

4.2 Partition configuration requests
------------------------------------

A request is taken at a ``clk_core`` edge with ``cfg_valid`` and ``cfg_ready``
both high, and carries ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The
requester holds ``cfg_valid`` and the request fields until the request is
taken. Each request gets exactly one response, ``cfg_rvalid`` high for one
cycle, with ``cfg_rdata`` holding the read data for a read and zero for a
write. The response has no back-pressure. The top has at most one request
outstanding across the four partitions, and waits for its response before the
next. A CAL_DATA request waits behind the record writer's lookups
(section 6).

4.3 Valid/ready streams
-----------------------

The point stream (``pt_*``), the partition's results (``res_*``) and flags
(``flag_*``) and every valid/ready interface inside the top use one rule. A
transfer happens at a ``clk_core`` edge with valid and ready both high. Once
valid is high, it and its data stay unchanged until the transfer. Ready may
change at any edge and may wait for valid. Every stage between the top's
units and the partitions has a two-entry skid buffer, so a registered ready
loses and duplicates nothing.

The point stream carries the four points of pixel e, channel 0 first, then
those of pixel e + 1. The first pixel after a core reset is pixel 0, and the
pixel field wraps modulo 256. ``pt_ready`` can be held low for any time.

4.4 Hop command
---------------

The partition takes a hop command in every cycle with ``hop_valid`` high. It
has no ready. The fields ``hop_pixel``, ``hop_index``, ``hop_freq``,
``hop_step`` and ``hop_dwell`` are valid in that cycle. Successive commands
are exactly HOP_PERIOD ``clk_core`` cycles apart within a pixel and at least
HOP_PERIOD apart between pixels. The top drives the same command to all four
partitions in the same cycle, through their register stages.

At the top, ``hop_valid`` is high for one ``clk_core`` cycle per hop with
``hop_code`` equal to the frequency index f, at a fixed offset from the
partitions' copies. ``hop_valid`` stays low while a pixel cannot
start (block specification, section 5.1).

4.5 Blank request and acknowledge
---------------------------------

The blank handshake of channel N runs in the following order:

#. The SoC raises ``rxN_blank_req`` and holds it high.
#. Every hop command that partition N takes while it sees the request high is
   not live and gets a placeholder. A hop that was live when the request rose
   completes and writes its record, or gets its placeholder (section 6,
   record and deadline).
#. ``rxN_blank_ack`` rises once no live hop of N is outstanding, and stays
   high while the request is high.
#. The SoC stops ``clk_rxN``, asserts ``rxN_rst_n`` for at least its minimum
   length, restarts the clock, releases the reset and drops the request.
#. ``rxN_blank_ack`` falls after the request falls. When the port first
   samples the request low at edge d, the acknowledge is low from cycle
   d + 4 onwards.
#. Hops are live again once the request is low and the front end has returned
   its ready status, which rises at the first marker after the front-end
   reset. Counting ``hop_valid`` pulses after the later of the request's drop
   at the port and the rise of the channel's STATUS bit 0 (section 3.2), the
   second hop and every later one is live and gets its record. The first may
   be either.

The SoC may drop the request at any point, before the acknowledge too, and
without stopping the clock. ``rxN_blank_ack`` can then still be high in
cycles d + 1 to d + 3, and it is low from the cycle given in step 5. Hops
taken after the drop are live as in step 6.

The SoC can stop ``clk_rxN`` or assert ``rxN_rst_n`` without a request, at any
point. Records in flight are then lost, and their hops get placeholders
(section 6, record and deadline). Every stop of ``clk_rxN`` must be followed
by ``rxN_rst_n`` before the channel's records are used again. Without it the
sample count keeps an origin that the stop has moved against the laser, and
every later record of the channel has a wrong phase until the next channel
reset.

4.6 Buffer credits
------------------

``buf_free[b]`` of each partition falls in the cycle after the partition takes
a hop command for a pixel with ``pixel[5] = b``. It rises when the search has
emitted the result of the last pixel of half b. The sequencer starts a pixel
p with ``p mod 32 = 0`` only when ``buf_free[(p >> 5) mod 2]`` is high from all
four partitions.

4.7 ADC samples and marker
--------------------------

The ADC drives two samples per ``clk_rxN`` cycle, which change between 0.8 and
3.6 ns after the clock's rising edge at the pin. The ADC cannot be stalled. ``rxN_adc_marker``
is high for one cycle at a fixed phase of the laser's modulation reference.
After each front-end reset the first marker numbers the samples. In the cycle
n cycles after that marker, ``adc_data[11:0]`` is sample 2n and
``adc_data[23:12]`` is sample 2n + 1, modulo 2^16. Later markers are ignored.
Samples are used only in the dwell of a live hop.

4.8 Frame bus
-------------

``fb_out_data`` and ``fb_out_side`` are ``fb_in_data`` and ``fb_in_side``
delayed by exactly two ``clk_core`` cycles, in every cycle. There is no
handshake and no reset, so the delay holds during and after a core reset.

5 Resets
========

5.1 Minimum lengths
-------------------

The minimum length of each reset is given in the following table.

==============  ================================================================
Reset           Minimum length
==============  ================================================================
rst_core_n      48 ns and 3 clk_cfg cycles: six clk_core cycles, three clk_cfg
                periods, at 125 MHz; at 150 MHz 48 ns is 7.2 clk_core
                cycles, more than the six that three clk_cfg periods take
rxN_rst_n       3 cycles of clk_rxN and 3 of clk_core, counted after clk_rxN
                runs
==============  ================================================================

``clk_cfg`` is stopped during a core reset, because its gate's enable flop is
cleared with the top. The ``clk_cfg`` domain is cleared asynchronously, so it
needs no ``clk_cfg`` edge during the reset.

5.2 First transfer after a core reset
-------------------------------------

After ``rst_core_n``, edge 0 is the first edge at which the top's synchronizer
samples it high. The synchronized reset releases after edge 1, and the top's
``clk_core`` logic first changes state at edge 2. ``cfg_phase`` is first high
in the cycle ending at edge 3, so the ``clk_cfg`` rising edges fall on edges
3, 5, 7 and onwards. The first transfer at each port is given in the
following table.

======================  ==========================================================
Port                    First transfer
======================  ==========================================================
fb_in, fb_out           every cycle, during and after the reset
axi_aw, axi_w, axi_ar   no earlier than edge 7, the third clk_cfg edge. The
                        clk_cfg reset releases at edge 3 and the slave first
                        drives a ready from edge 5. An access presented from edge
                        0 is held by its handshake and is served, never lost.
FLAG_TABLE              the response comes no earlier than edge 258, after the
                        clear of 256 cycles that starts at edge 2. STATUS bit 0
                        reads 1 from then on.
partition registers     no earlier than edge 7 at the AXI port
hop_valid               no earlier than edge 258, and only with CONTROL.run set
pt_valid                after the first pixel's four results
rxN_blank_req           sampled by partition N no earlier than edge 3
rxN_adc_data            from the first marker after the front-end reset releases,
                        which is two clk_rxN edges after the partition's core
                        reset releases
======================  ==========================================================

At the partition, edge 0 is the first edge at which the retiming flop samples
``rst_core_n`` high. The core side first changes state at edge 1, so the first
``cfg_*`` request can be taken at edge 2 and ``hop_valid`` and ``blank_req``
are seen from edge 1.

5.3 First transfer after a channel reset
----------------------------------------

A channel reset leaves every ``clk_core`` port of both levels running. The
partition's registers, CAL_DATA included, stay accessible during the reset,
and hop commands are still taken, as commands that are not live. After
``rxN_rst_n`` is released, the front-end reset releases two ``clk_rxN`` edges
after it is sampled high, and the sample count waits for the next marker.
The ready status rises at that marker and reaches ``clk_core`` through a
two-flop synchronizer, where it shows as STATUS bit 0. The first hop command
taken after that with ``rxN_blank_req`` low is live.

STATUS bit 4 (records lost) is kept through a channel reset, like the
partition's other registers. The placeholders of the hops that the reset
makes lose their records set it, and a clearing write that meets one of them
in its cycle leaves it set (section 6).

5.4 Reset during a transfer
---------------------------

A core reset that asserts during a transfer ends it at once. The slave's
valid and ready outputs fall, and no response is given. Every register is
cleared by the same reset, so only the calibration entry that a CAL_DATA write
in progress was writing is left unknown. That entry holds either its old value
or the whole new word. A write that the partition holds is completed at its
own entry at one of the first two ``clk_core`` edges after the reset asserts,
and one that it does not yet hold is dropped. Every other entry keeps its
contents. STATUS bit 4 is among the cleared registers: a core reset that
asserts in the cycle of a placeholder, a late record or a clearing write
leaves it 0. Points, results and records in flight are lost, and the point
stream restarts at pixel 0.

A channel reset that asserts during a record FIFO write loses the partial
record, and its hop gets a placeholder (section 6, record and deadline). No
mixed record is stored.

6 Concurrent requests
=====================

Where two requests can meet on one address or resource, the outcome is given
in the following table. Where it says that the order is free, verification
must accept either order.

+----------------------------+----------------+------------------------------------------------+
| Requests                   | Resource       | Outcome                                        |
+============================+================+================================================+
| record lookup and AXI      | calibration    | The lookup is served first and the access      |
| CAL_DATA access            | SRAM           | waits. A record looked up in the same cycle as |
|                            |                | a write to its entry uses the old entry.       |
+----------------------------+----------------+------------------------------------------------+
| AXI FLAG_TABLE access,     | flag table     | Served one at a time in arrival order, none    |
| use-count update and       |                | lost. A write followed by an update leaves the |
| flag-count update          |                | written value plus the update. Requests that   |
|                            |                | arrive in the same cycle are served in a free  |
|                            |                | order.                                         |
+----------------------------+----------------+------------------------------------------------+
| flag or use update and     | flag table     | A halving pass updates each entry once, served |
| aging                      | entry          | in arrival order with the rest, and applies    |
|                            |                | the k halvings owed at its start. k is 1       |
|                            |                | unless further halvings were requested while   |
|                            |                | the previous pass ran. Every halving reaches   |
|                            |                | every entry within 8,192 core cycles of its    |
|                            |                | request, and none is lost. Which of an         |
|                            |                | increment and the pass's update reaches an     |
|                            |                | entry first is free, so a count n with one     |
|                            |                | increment ends as floor((n + 1) / 2^k) or      |
|                            |                | floor(n / 2^k) + 1.                            |
+----------------------------+----------------+------------------------------------------------+
| FLAG_LIMIT write and the   | over-threshold | The new limit takes effect for each entry at   |
| over-threshold vector      | vector         | its next write (use, flag, aging or AXI        |
|                            |                | write).                                        |
+----------------------------+----------------+------------------------------------------------+
| table updates and the      | flag table     | The choice can use the table as it stood up to |
| frequency choice           |                | one hop period before the hop issues.          |
+----------------------------+----------------+------------------------------------------------+
| blank_req and a hop        | live decision  | Decided in the cycle that the partition takes  |
| command                    |                | the command. A hop already live completes and  |
|                            |                | writes its record. blank_ack follows when no   |
|                            |                | live hop is outstanding.                       |
+----------------------------+----------------+------------------------------------------------+
| request drop and ready     | live decision  | The live hops are counted from the later of    |
| status return              |                | the two, as given in section 4.5, step 6.      |
+----------------------------+----------------+------------------------------------------------+
| four channels' results in  | assembler SRAM | All are kept by the skid stages. The assembler |
| one cycle                  |                | writes them one per cycle in a free order, and |
|                            |                | the emission order is fixed by pixel and       |
|                            |                | channel.                                       |
+----------------------------+----------------+------------------------------------------------+
| assembler write and read   | assembler SRAM | The write goes first and the read waits.       |
|                            | port           |                                                |
+----------------------------+----------------+------------------------------------------------+
| pt_ready held low          | point stream,  | Nothing is lost. Hops stop through the room    |
|                            | hop issue      | rule p - e < 256 and the buffer credits.       |
+----------------------------+----------------+------------------------------------------------+
| flags from four partitions | sequencer      | All are kept by the skid stages and flag       |
| in one cycle               |                | queues and counted, in a free order.           |
+----------------------------+----------------+------------------------------------------------+
| result port or flag queue  | search         | The search waits. No result or flag is lost.   |
| full                       |                |                                                |
+----------------------------+----------------+------------------------------------------------+
| record and full FIFO       | record FIFO    | The record is dropped, and its hop gets a      |
|                            |                | placeholder as in the row "record and          |
|                            |                | deadline".                                     |
+----------------------------+----------------+------------------------------------------------+
| record and deadline        | record writer  | A record must arrive before its deadline       |
|                            |                | cycle, and a record arriving then or later is  |
|                            |                | late. A live hop without a record gets its     |
|                            |                | placeholder at its deadline, or earlier when a |
|                            |                | record or the deadline of a hop taken after it |
|                            |                | reaches the writer first. Deadlines need not   |
|                            |                | follow the order of the commands, and each     |
|                            |                | record is judged by its own hop's deadline     |
|                            |                | (block specification, section 4.4).            |
+----------------------------+----------------+------------------------------------------------+
| record or placeholder      | ping-pong SRAM | Every hop gets exactly one write, in a free    |
| writes of one partition in |                | order. The search reads only a complete half,  |
| one cycle                  |                | which the writer no longer writes.             |
+----------------------------+----------------+------------------------------------------------+
| hop command and busy front | front end      | The new command restarts the front end. The    |
| end                        |                | old hop's record is never written, and the old |
|                            |                | hop gets a placeholder as in the row "record   |
|                            |                | and deadline".                                 |
+----------------------------+----------------+------------------------------------------------+
| AXI write and read pending | AXI slave      | Decided by the valid inputs at the edge at     |
| together                   |                | which the slave chooses (section 4.1).         |
+----------------------------+----------------+------------------------------------------------+
| write to STATUS with bit 4 | STATUS bit 4   | The set wins, and the bit reads 1 afterwards.  |
| set, direct or broadcast   | of the channel | A set one cycle before the clear's edge is     |
| (0x1418), and a            |                | cleared. A broadcast clear meets each channel's|
| placeholder or late record |                | sets alone, at the same edge in all four.      |
| counted in the cycle that  |                |                                                |
| the clear takes effect     |                |                                                |
+----------------------------+----------------+------------------------------------------------+
| CAL_DATA increment and     | CAL_ADDR       | The order is the order of requests on the one  |
| another access             |                | AXI port. Each access sees CAL_ADDR as left by |
|                            |                | the access before it.                          |
+----------------------------+----------------+------------------------------------------------+
| SETTLE write and a hop     | hop crossing   | A hop uses the SETTLE value held with its      |
|                            |                | command, for its dwell and its deadline.       |
+----------------------------+----------------+------------------------------------------------+
| SEARCH_K0, SEARCH_K1 or    | search         | A pixel under search when the write takes      |
| FLAG_THRESHOLD write and a |                | effect may use either value. Results are       |
| search                     |                | checked only for pixels searched wholly under  |
|                            |                | one setting.                                   |
+----------------------------+----------------+------------------------------------------------+
| HOP_PERIOD, HOP_DWELL,     | sequencer      | Hops issued more than one hop period after the |
| STEP_BASE or STEP_DELTA    |                | write's response use the new value. A hop or   |
| write and hop issue        |                | interval in between may use either.            |
+----------------------------+----------------+------------------------------------------------+
| reset and an access        | every port     | No port accepts a transfer while the logic     |
|                            |                | behind it is in reset. AXI table accesses wait |
|                            |                | for the 256-cycle clear (section 5).           |
+----------------------------+----------------+------------------------------------------------+

.. ===========================================================================
.. design_review.rst : design review findings and their coverage
.. ===========================================================================

======================
Design review findings
======================

1 Scope
=======

The plan was reviewed against the customer's requirements before design work
started, and a second set of cases was later worked through it. Each finding
gives the failing case, its severity, the fix now in the block specification,
and the testbench run or flow run that covers it. Testbench runs are named by
their ``+test=`` plusarg.

2 First review
==============

The findings of the first review are listed in the following table.

=====  ========  ==========================================  ==========================================  ==================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==================================
DR-1   high      Channel 2 is held in reset across ten       The record writer, its buffer state and     blanking; restart; axi (calibration
                 hops. The writer, also in reset, writes no  the calibration port are on the core reset  write during a blank)
                 placeholders, records from 64 pixels        only. Placeholders are written for hops
                 earlier are searched, and the buffer is     that are not live and for live hops past
                 never handed over.                          their deadline. Late records are dropped
                                                             by tag.
DR-2   high      A core reset alone clears the FIFO read     The front end is reset by either the        reset_core; reset_sweep
                 pointer while the front end writes on,      channel or the core reset, joined ahead of
                 which leaves five stale entries.            its clk_rx synchronizer. Each minimum
                                                             reset length covers three cycles of every
                                                             clock it clears.
DR-3   high      With pt_ready held low the assembler        The sequencer starts a pixel only when      backpressure
                 buffers fill, the search stalls and the     every partition's half is free (buf_free)
                 writers overwrite unsearched records.       and the assembler has room.
DR-4   high      With whole-buffer emission no point leaves  The assembler emits each pixel as soon as   blanking
                 in a 50,000-cycle blanking run.             its four points are present. The blanking
                                                             run uses the shortest sustained hop period
                                                             and stops channels within the first 32
                                                             pixels.
DR-5   high      The two copies of the channel reset         Liveness is decided once per hop command    blanking; reset_channel
                 release cycles apart, so a hop gets both a  on clk_core, from blank_req and the
                 placeholder and a record, or neither.       returned ready status.
DR-6   high      A single-cycle hop_valid is missed by the   The hop crossing holds the fields and       workload (offset clk_rx clocks);
                 asynchronous clk_rx.                        passes a toggle through a two-flop          crossings check
                                                             synchronizer. The NCO phase follows the
                                                             free-running sample count.
DR-7   high      A registered ready loses or duplicates      Every valid/ready stage has a two-entry     interference; workload
                 flags and results.                          skid buffer, and each partition queues
                                                             eight flags.
DR-8   medium    A jammed band leaves no frequency for its   When the whole band is over threshold, the  interference
                 hop, and the block stalls.                  lowest flag count is used, rotating on
                                                             ties.
DR-9   medium    The 13,000 search cells do not fit between  The gap is sized from the search engine's   first placement (runs/)
                 the pin rows of the two buffer SRAMs.       area, and the lanes extend into the east
                                                             column.
DR-10  medium    The top's estimates summed to 20,000 cells  The estimates include the repeaters and     first synthesis and placement
                 while the strip was sized for 25,000.       skid buffers, and the strip is derived      (runs/)
                                                             from them.
DR-11  medium    Setting SEARCH_LANES from the cell count    None. L is the requirements' sizing         first synthesis (runs/)
                 was read as logic added to reach a size.    parameter, and each lane adds throughput.
=====  ========  ==========================================  ==========================================  ==================================

3 Second review
===============

The cases of the second review are listed in the following table. Each one
held for the plan as it stood.

=====  ========  ==========================================  ==========================================  ==================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==================================
SR-1   high      A channel restart gives the sample count a  Each ADC has a marker port at a fixed       blanking (range after restart)
                 new origin, so range shifts by a whole      laser phase. The count is loaded at the
                 number of samples and nothing is flagged.   first marker after each front-end reset,
                                                             and hops go live only after it.
SR-2   high      An asynchronous channel reset clears the    The channel reset is used on clk_core only  reset_sweep (assertion swept
                 FIFO read side while the writer samples     after its synchronizer. The read side is    across a FIFO write); reset_channel
                 it, so a mixed record can be stored.        cleared synchronously with reads blocked
                                                             first, and the synchronized write pointer
                                                             is delayed two more cycles. The storage is
                                                             not reset.
SR-3   high      A core reset clears the frame-bus           The pass-through stages have no reset and   every run (frame-bus checker),
                 pass-through and loses SoC traffic.         keep their two-cycle latency.               reset_core
SR-4   medium    Placeholders add cost and are flagged as    Missing hops are excluded from the cost     blanking (flag counts unchanged);
                 interference, which pushes clean            and from interference flagging.             model tests
                 frequencies over threshold.
SR-5   medium    The flag-count SRAM starts random and       After each core reset the sequencer writes  reset_core (table reads zero); axi
                 excludes good frequencies.                  zero to all 256 entries before the first
                                                             hop. AXI table accesses wait meanwhile.
=====  ========  ==========================================  ==========================================  ==================================

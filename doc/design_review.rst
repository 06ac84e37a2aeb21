.. ===========================================================================
.. design_review.rst : design review findings and their coverage
.. ===========================================================================

======================
Design review findings
======================

1 Scope
=======

The plan was reviewed against the customer's requirements before design work
started, and a second set of cases was later worked through it. A third
review read the first full implementation: its RTL, constraints, run records
and pictures. A fourth review read the release 1.1 reports for the 150 MHz
grade, and the plan of that grade (runs/r19) was read against the
requirements, the specification and those findings before its first run.
Each finding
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

4 Review of the first full pass
===============================

The findings of the review of the first full implementation are listed in
the following table, with the fix made or the reason why none was made.

=====  ========  ==========================================  ==========================================  ==================================
ID     Severity  Finding                                     Fix, or why none                            Covered by
=====  ========  ==========================================  ==========================================  ==================================
R3-1   high      Every reset synchronizer and retiming flop  In test mode each synchronizer and          sign-off recovery and removal
                 forced its output high under test_mode, so  retiming stage passes its reset port to     items in shift at every corner,
                 each reset tree was a constant in scan      its tree (commit 36ce713), and the clk_rx   both levels; flat timing reset-
                 shift, recovery and removal went untimed    tree follows the channel reset alone        tree table; scan shift simulation
                 in shift, and the reset logic could not be  (commit e0f70e8), so that no reset path     with resets held inactive (and a
                 tested by scan.                             crosses clocks in shift. The shift          case held active that must fail)
                                                             constraints time every reset port against
                                                             the clock of its tree.
R3-2   medium    Partition utilization 65.3% against 62%,    Three attempts (runs/r14): area recovery    r14 flow runs; release sign-off
                 with one argument and no attempts.          gave 65.3%; the outline at the 7 mm2 cap    utilization figure; check-targets
                                                             gave 64.1%; partitions 2 and 3 mirrored so
                                                             that every pin row faces the centre, and
                                                             the strip cut from 378 to 336 um with the
                                                             global route on the layers' real tracks,
                                                             gave 61.9%, which is kept.
R3-3   medium    Six surviving top mutants were called       Wrong in part, answered by tests. The       signoff mutants (top), release run
                 unreachable by a legal short run, which     bench now holds pt_ready low while all      r16; make monitors
                 was not shown for all of them.              four channels flag one band, and
                                                             reset_channel and blanking gained checks
                                                             that kill two survivors. The release run
                                                             caught 26 of 30. Of the four left, 5 needs
                                                             a core reset shorter than its 48 ns
                                                             minimum, 7 needs two results of one
                                                             partition within 683 cycles, 12 needs
                                                             WDATA to change under WVALID (illegal
                                                             AXI4-Lite), and 25 needs five records in a
                                                             record FIFO that takes one a hop. Mutant
                                                             17 is an equivalent change. Sign-off
                                                             proves it so only when its proof ends
                                                             within a fixed 20 s of CPU time; it needed
                                                             about 18 s in one run and was cut off in
                                                             two others and in CI, which then gives 25
                                                             of 30. That stands in signoff/pending as a
                                                             tool row, since patience = 3 did not raise
                                                             the limit, and make monitors stands
                                                             in: every bench run with a monitor bound
                                                             to the bridge that fails on the one case
                                                             in which the mutant differs, a partition
                                                             response while a request is still open
                                                             (none in 12 runs). The design and the draw
                                                             were not changed.
R3-4   medium    Flat timing rested on 193 drivers without   The 193 drivers drive nets with no load     make flat-timing (three bad inputs
                 parasitics, and its shift-mode hold miss    (unused SRAM outputs, dead repair cells,    that must fail); release flat
                 was unexplained.                            unread AXI address bits) and have no wire   timing; runs/r17
                                                             to extract; flat timing now lists them
                                                             apart and fails on any loaded driver
                                                             without parasitics. The hold miss came
                                                             from the port reference: flat timing
                                                             counts it from the mean clock arrival of
                                                             every register, 0.14 ns earlier than the
                                                             top's own registers alone, and the capture
                                                             flops sit behind the clk_cfg gate. The
                                                             reference stays, since it is the SoC's
                                                             view of the clock pin; the top's shift
                                                             hold repair now gives its clk_core inputs
                                                             a 0.2 ns earlier edge. The reference also
                                                             gave func/slow setup -0.455 ns on
                                                             fb_out_data in r16; its cause was the
                                                             layout: the frame bus's east stage stood
                                                             up to 3.1 mm from its east-edge ports.
                                                             Both stages now stand in columns 1 mm from
                                                             their edges, as the specification's
                                                             floorplan of the strip places them
                                                             (runs/r17).
R3-5   medium    A Metal2 minimum-area marker was reported   Wrong as stated. The marker lay in sign-    kit DRC deck on the merged top GDS
                 in the merged top GDS at u_channel2's       off's own view of the top, which keeps      (runs/r16)
                 edge.                                       only the shapes near each partition's
                                                             edge: the router's Metal2 patch was kept
                                                             there, while the overlapping Metal2 shape
                                                             and the Via1 and Via2 under it, a little
                                                             further inside, were not. In the merged
                                                             GDS the patch sits on its via stack down
                                                             to a buffer pin, and the kit's metal and
                                                             via decks find no violation in the whole
                                                             merged GDS.
R3-6   medium    Scan shift was simulated on the stitched    make scan-shift now shifts every chain of   make scan-shift (release)
                 netlists, not the final ones.               each level's final netlist and of the top
                                                             with its four partitions, with the kit's
                                                             cell models.
R3-7   low       The flow predicted sign-off setup through   The flow extracts with sign-off's rules,    runs/r15 correlation table
                 a blanket 0.8 ns margin.                    via resistances and capacitance scale of
                                                             each corner; the top's setup margin is
                                                             zero. The flow's slack stays about 0.25 ns
                                                             under sign-off's, from its own delay
                                                             calculation (runs/r15).
R3-8   low       The worst top path was the configuration    No change made. With the flow's parasitics  release sign-off setup path
                 broadcast across the strip.                 fixed and partitions 2 and 3 mirrored, the
                                                             broadcast register's loop meets setup by
                                                             0.223 ns and the worst top path is the
                                                             frame bus across the strip (0.207 ns,
                                                             release sign-off). With the frame bus's
                                                             stages in their columns (runs/r17), the
                                                             worst top path is the frame bus's middle
                                                             wire (+0.321 ns) and the broadcast follows
                                                             at +0.474 ns. The first step to try, not
                                                             yet tried, is a buffer at the driver, so
                                                             that the register's own feedback net stays
                                                             short and the buffer drives the long wire.
R3-9   low       The layout pictures did not show the        Both levels are drawn with the supply       layout pictures in runs/
                 layout.                                     hidden, macros and partitions outlined and
                                                             the stages' registers coloured; a
                                                             congestion map of the strip is drawn from
                                                             the global route's GCell usage.
R3-10  low       Figures without their run.                  The README states each figure with its run  README
                                                             and commit, the cell counts by level from
                                                             the release run, and that the GDS is
                                                             unfilled and density unchecked at block
                                                             level.
=====  ========  ==========================================  ==========================================  ==================================

5 Review for the 150 MHz grade
==============================

The findings of the review of release 1.1 for the 150 MHz grade (G-1 to G-5)
and of the reading of the grade's plan (G-6 to G-19), and one finding of the
release run (G-20), are listed in the
following table, with the fix made or the reason why none was made.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 40 18

   * - ID
     - Severity
     - Finding
     - Fix, or why none
     - Covered by
   * - G-1
     - medium
     - Long wires were repeated with the smallest buffer: the frame bus's middle line through eleven or twelve sg13g2_buf_1 at up to 0.92 ns slew, and the partition's threshold fan-out behind inv_1/buf_1 chains.
     - Frame bus: five sg13g2_buf_4 every 500 um on each middle line, placed on the line before global placement (specification 9.3, with the cell, spacing, layers and the 0.25 ns slew target). Delay of the line at global route: repair alone 2.82 ns mean and 4.26 ns worst (1.03 and 1.57 ns/mm); planned 1.64 and 2.12 ns (0.60 and 0.77 ns/mm). Broadcasts and other long nets at the top: the repair may not use sg13g2_buf_1/2 or inv_1/2 and works to a 0.5 ns slew; r24 and r25 showed each barred cell as the worst path's cause. The partition is unchanged: at 150 MHz its worst path has +0.5 ns in the flow.
     - r22 to r26 (line delay); release sign-off r27
   * - G-2
     - medium
     - The top's core reset passed about 27 buffers in series (5.8 ns), which would miss recovery at 6.667 ns.
     - The flow strips the repair's buffers from each reset net of 200 clears or more and builds a balanced tree from the synchronizer, eight loads a buffer by place, sg13g2_buf_4 leaves and sg13g2_buf_8 above (specification 10.5). The two core reset nets got 278 and 270 buffers in three levels, the clk_cfg reset 39 in two. No reset stage was added, so the release cycles of the interface specification hold. At 150 MHz the recovery at global route went from -0.502 ns (r20) to +1.08 ns (r22).
     - r20, r22; release flat recovery and removal table (r27)
   * - G-3
     - medium
     - The partition's correlator accumulator and flag-threshold compare would miss or barely meet at 6.667 ns.
     - Wrong as a forecast. Synthesized at 6.667 ns, the same RTL gives the partition +0.525 ns (clk_core) and +0.608 ns (clk_rx) at the routed flow, against the estimate of -0.14 and +0.05 ns from the 125 MHz slacks: synthesis builds faster adders and compares for the shorter clock. No RTL change was made; utilization stays at 62.0%.
     - r20; partition sign-off (r27)
   * - G-4
     - low
     - make signoff needed pytest and neither installed nor checked it.
     - make test and make signoff first run a prerequisite check (scripts/check_prereqs.py) that names every missing command, Python module and kit folder, with the install step; its test cases with a missing item fail. The README gives the install step. This machine had no pytest at the start of the work, and the check named it.
     - make script-test; make prereqs
   * - G-5
     - low
     - The top's clk_core registers arrive about 0.3 ns after the partitions'; paths between the levels need that skew planned.
     - Not balanced; the paths do not need it at 150 MHz. In r27 the top's registers arrive 0.16 to 0.19 ns after the partitions' (slow, flat), and flat timing (make flat-timing now records these classes) gives the paths from the top into the partitions +1.823 ns setup and +1.205 ns hold, and from the partitions into the top +1.587 ns and +0.271 ns; the worst flat setup path (+0.300 ns) is inside the top. In r24 the worst top path into a partition's stage, channel 3's read data to its stage, is a partition-to-top path, which gains from the later top clock; it was set by the repair's small buffers (G-1), not by skew.
     - release flat timing (r27)
   * - G-6
     - high
     - The plan listed only register paths: the port paths hop_*, pt_ready, fb_out and rxN_blank_ack and flat timing would lose 1.333 ns.
     - The flow times the port budgets in ns at every stage; the release sign-off and flat timing judge them (r27). The hop outputs need no port register: at 150 MHz the top's sign-off meets every path, ports included, by +0.354 ns, and the flow's timer gives hop_* +0.595 ns and pt_ready +0.479 ns (make port-slack, r27); flat func/slow setup is +0.300 ns.
     - release sign-off and flat timing (r27)
   * - G-7
     - high
     - Sign-off at 150 MHz would run the bench and the power workload at 8 ns; the monitor was fixed at 8 ns; one record file could not hold two grades.
     - The design descriptions give 6.667 ns clocks; the 125 MHz run is a variant (-D grade=125 -D variant=-125) with its own description, name and record rows. The monitors take the period from the design description.
     - release sign-off at both grades (r27)
   * - G-8
     - high
     - The 512x64 two-cycle path had no proof that holds on silicon: a write could reach the buffer between the read and the capture, the hold half was missing, and the early-clock alternative was not weighed.
     - The buffer being read takes no access, read or write, at the edge between its read and the capture; writes wait a cycle in the channel skid. The constraints give setup two cycles and keep hold at the read edge. The monitor checks the macro's enable at that edge in every bench run (2,872 reads, no access) and fails on release 1.1's assembler, which let a write through (one access in the backpressure run). An early macro clock was not taken: the flow's tree builder has no means to place one sink early, and the miss was 0.71 ns in r20, more than a useful skew at this insertion can give.
     - make monitors; r20, r21
   * - G-9
     - medium
     - Partition RTL changes would break the 62% utilization.
     - None were needed (G-3); the partition is 62.0% at 150 MHz.
     - partition sign-off (r27), check-targets
   * - G-10
     - medium
     - The long-wire and reset chains share one cause, repair_design with a wire limit on every net; the plan did not say where the new steps run.
     - The repeaters go in before global placement and the reset trees before that repair, which then only repeats their long upper-level wires; the repeaters and the nets they drive are kept from the repair. The partition keeps its own reset distribution, with retiming flops by region.
     - r22 to r26
   * - G-11
     - medium
     - The repeaters over the SRAMs had no rows near the line, and the draft step stopped on the bus nets, which also carry a scan input.
     - Repeaters go on the branch to the farthest load, so the scan input stays on the register's own net; they are fixed only where a row lies within 10 um of the line and left to the placer over the SRAMs (fixed in the rows under the SRAMs, they overflowed global route, r23).
     - r23, r24
   * - G-12
     - medium
     - The channel 3 flag skid's fix was put on clock skew without the path.
     - The worst top paths at 150 MHz were broadcasts and read data between the west half and stage 3, set by small repair buffers, not by skew (r24, r25); they are fixed by G-1's repair cells. See G-5.
     - r24, r25, r26
   * - G-13
     - medium
     - Hold and removal were not planned for faster lines and trees.
     - Hold is repaired at both corners as before; the release sign-off and flat timing give fast-corner hold and removal (r27).
     - release sign-off and flat timing (r27)
   * - G-14
     - medium
     - make signoff LRX_GRADE=125 would rebuild a 125 MHz layout instead of signing off release 1.2's.
     - The 125 MHz sign-off runs signoff directly on the built layout, with -D grade=125 -D variant=-125 (make signoff-125).
     - r27
   * - G-15
     - low
     - The slack rule of 1.333 ns was wrong for clk_cfg and half-period budgets; the grade's 0.200 ns uncertainty would fail the locked floor.
     - Agreed. The uncertainty stays at 0.24 and 0.48 ns, the locked floor (specification 10.2).
     - sign-off sdc check
   * - G-16
     - low
     - The max-delay bounds were tightened with no slacks shown; the channel reset's split need not scale.
     - Kept at one period and half a period; both meet in sign-off at 150 MHz (r27).
     - release sign-off (r27)
   * - G-17
     - low
     - The reset tree could put the partitions' reset pins into ordinary leaf groups.
     - They are leaves of the tree like the clears near them; the partition's input budget (half a period) is met in sign-off.
     - release sign-off (r27)
   * - G-18
     - low
     - Planned RTL changes had side effects on the record deadline, restart clearing and merged copies.
     - No partition RTL change was made (G-3).
     - (none)
   * - G-19
     - low
     - Process and document gaps: the freeze record, the documents to update, the README's install step, prereqs beside the flow under make -j.
     - The freeze record lists the assembler change; the specification, interface, integration notes and README are updated for the grade; the README gives the install step. The prerequisite check runs before the flow in make signoff's order; the project does not run make -j.
     - r13, documents
   * - G-20
     - low
     - In the 150 MHz release run the top's mutant 8, older_q in the flag table never reset, survived: its proof log is empty, cut off by sign-off's 20 s CPU limit while a second sign-off ran beside it.
     - Equivalent by the RTL: older_q is read only while two requests wait, waiting is cleared by the reset, and older_q is written at every edge, so the first edge after the release writes it from the reset state's order before any two requests can wait. The tool row for mutant 17 in signoff/pending now names mutant 8 too, and a monitor bound into the flag table (make monitors) fails any run that reads the order before its first write after a reset: 878 reads in the 12 runs, none early; its swapped form fails.
     - make monitors; r27

6 Review for the power release
==============================

The findings of the review of release 1.2 for power (P-1 to P-4) and of the
reading of the clock gating plan (P-5 to P-16) are listed in the following
table, with the fix made or the reason why none was made. The plan was read
after its first synthesis and layout trials, which section 6 of r31 lists.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 40 18

   * - ID
     - Severity
     - Finding
     - Fix, or why none
     - Covered by
   * - P-1
     - medium
     - The top's pins stood in the pin placer's order: on each frame-bus edge 52 of 127 steps from bit i to bit i+1 went the wrong way, the in and out pins of one bit stood up to 4.2 um apart, and axi_araddr, axi_wdata and pt_data were scrambled too.
     - Every bus is placed in bit order on a planned pitch and layer by a pin plan that finds the ports by query (flow/eldana_lrx/pins.tcl), with each frame-bus bit's in and out pins at one y. The table of pins is generated from it as the record, the floorplan fails on any pin that stands elsewhere, and make check-pins fails on a bus that steps the wrong way (release 1.2's table fails it). Integration notes section 2.
     - r29; make check-pins; release run r33
   * - P-2
     - medium
     - The mutant tool row blamed a loaded machine, but mutant 8 was cut off in a run with nothing beside it.
     - The row now says what the logs of the release run show.
     - r33; signoff/pending
   * - P-3
     - low
     - Release 1.2's release run was made in two parts in one build.
     - Release 1.3's release run is one make signoff from a clean checkout of the release commit with an empty build folder, then make handoff, with its duration recorded.
     - r33
   * - P-4
     - low
     - README figures: the clk_rx insertion was not the release run's, and the locked 0.24 ns setup uncertainty was called not met.
     - Every figure of the README is taken from the release run r33. The uncertainty is described as the locked floor, 3.6% of the period, which is stricter than the grade's 3%.
     - r33; README
   * - P-5
     - high
     - The first trials did not show that the targets can be met: trial A gave 41.2 mW, the RTL gates and the top were not tried, and utilization, insertion and gating slack were not given.
     - Trial D (A with the RTL gates) gave 32.6 mW at 61.9% utilization, and the top's own logic 43.2 mW; the release run measures both levels in one sign-off, with the clock figures and flat timing.
     - r32; r33
   * - P-6
     - high
     - The FIFO's crossing entry named the storage array, which the new entry registers no longer match.
     - The entry names the entries' registers. The first whole sign-off of trial D failed the crossings check on it, as predicted.
     - r32; r33 crossings
   * - P-7
     - high
     - Mutants in the new gate logic, such as a longer drain, are equivalent but need a pixel-long proof, and the partition's margin was one mutant.
     - Not changed. A longer drain changes no output, which is why the drain has margin. The release run's mutant count decides; a survivor would stand in signoff/pending with its reason.
     - r33 mutants
   * - P-8
     - high
     - Gated and ungated leaves were said to be balanced by the tree builder, with no figure; clk_rx gained ten gates that no trial held, and flat timing averaged every leaf into one mean.
     - Flat timing records the earliest and latest arrival of gated and free leaves of each clock. Sign-off's clock check (port registers within 2% of the period or 300 ps of the mean, slew) and the insertion and skew targets are judged in the release run.
     - r33 flat timing, check-targets, clocks
   * - P-9
     - medium
     - Flat timing filed every top flop behind any clock gate under clk_cfg's reset tree.
     - Only the flops of clk_cfg's gate are filed there.
     - r32; r33 flat timing
   * - P-10
     - medium
     - The test_mode budget was not guarded to synthesis like the top's reset budget, and the top's reset pin is truly asynchronous, so gates behind its clears may see the enable change while the reset asserts.
     - Both budgets are read by synthesis alone. A latch gate passes an enable change only while the clock is low, so an asynchronous change can upset a gate only at the clock's rising edge during a reset's assertion, when the registers behind it are being cleared or hold values that no valid flag takes. The reset's release stays timed from the synchronizer.
     - constraints; sign-off sdc and crossings (r33)
   * - P-11
     - medium
     - The plan had no data-side section.
     - Not changed in this release. The correlator's four multipliers keep switching while the capture and NCO registers move outside a dwell (combinational power 4.5 mW of the partition's total); the SRAMs are enabled in 0.6 to 6.8% of cycles (r30 section 3.3) and need no change. The 1,509 bits assigned in every cycle with no enable (r30) were left as they are.
     - r30; r32
   * - P-12
     - medium
     - The plan quoted r30's idle cycles loosely: the search's registers held unknown values during the 41,000 cycles before the first pixel, and idled for 86 cycles after it.
     - Agreed. The saving in the workload is the clock power of the search's flops while it waits for its first pixel; in sustained operation the search is busy and its gates stay open.
     - r30; r32
   * - P-13
     - medium
     - The freeze record had no row for the RTL gates.
     - Rows for be734f2 and d99ad13, with their reasons from the activity.
     - r13
   * - P-14
     - low
     - The synthesis settings said no tree is needed behind a gate, which the layout contradicts, and the bank sizes were not tried.
     - The comment is corrected: the tree builder builds a small tree behind each gate. Trials B and C tried gates without trees and with copies at their flops (r31 section 6); other bank sizes were not tried.
     - r31; r32
   * - P-15
     - low
     - Gates under clk_cfg (nested behind its gate), the gating slack, and the ring and reduce gates' spread were not planned.
     - Sign-off times clock-gating setup and hold on every gate, nested ones too; the release record gives each level's slack. The ring and reduce tree get one gate each, with trees behind them built by the tree builder.
     - r33 slack
   * - P-16
     - low
     - Test: the scan step stops on a test enable whose net a buffer feeds; the capture behaviour of each gate was not documented; the RTL gates' enables cannot be tested in capture.
     - The scan step runs before any buffering, so each gate's test enable stands on the port's net there. Integration notes section 4.2 states what holds each gate in capture. The partition's RTL gates take scan_en as their test enable, so they follow their enables in capture and scan tests can reach that logic. Only the clk_cfg gate stays on test_mode, and its enable is not covered. The scan step fails on any other gate on test_mode.
     - flow/scan.tcl, make scan-gate-fault; integration notes

7 Review for the spare cells
============================

The findings of the review of release 1.3 (R-1 to R-7) and of the reading
of the spare cell plan (S-1 to S-10) are listed in the following table, with
the fix made or the reason why none was made. The plan was read after the
first layout with spares had been built from its first version, and r35
section 8 lists what changed in it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 40 18

   * - ID
     - Severity
     - Finding
     - Fix, or why none
     - Covered by
   * - R-1
     - high
     - The hand-off documents gave release 1.2's figures: the integration notes cited r27 on 31 lines, with the top's clk_core insertion at 1.816 ns against 2.8 ns measured, and the README's targets table, cell counts and pictures were older still.
     - Every figure of the README and the integration notes is taken from the release run r38. The tables of figures are written by scripts/release_figures.py (make release-figures) from that run's reports, and each generated table names its generator and run. The pictures come from the release run's layout.
     - r38; make release-figures
   * - R-2
     - medium
     - The flat setup margin was +0.054 ns on hop_code[6], launched by u_sequencer.hop_freq[6] behind a synthesis gate at 2.83 ns and driven 1.6 mm to its pin, and no record named the path.
     - The sequencer's port registers stand in a column beside their pins, and the top's tree is built in one run (R-3). Flat timing prints the worst setup and hold path of each clock in every mode and corner.
     - r34; r38 flat timing
   * - R-3
     - medium
     - The top's clk_core tree grew with the gates: insertion 2.89 ns against the partitions' 2.21 to 2.27 ns, gated leaves at 2.67 to 3.94 ns, leaf buffers in series, and 12.6 mW of clock power.
     - Every clock is built in one call of the tree builder, which then drives each gate early by the time behind it. Built net by net, the gated trees came first against an ideal clock and the port's tree padded its free leaves in series to meet them.
     - r34; r38 clocks, flat timing
   * - R-4
     - medium
     - The gating plan and review row P-15 said that the release record gives each level's worst clock-gating setup and hold slack, and r33 did not.
     - make gating-slack gives each level's worst enable setup slack at the slow corner and hold slack at the fast one, with the count of gates checked, and make signoff runs it. It fails when no gate is found or a slack cannot be read.
     - r38
   * - R-5
     - low
     - The 125 MHz figures were release 1.2's, and release 1.3 did not run make signoff-125.
     - The 125 MHz grade is marked as not rebuilt since release 1.2 in the README and the sign-off record. It was not run on release 1.4's layout.
     - README
   * - R-6
     - low
     - test_mode held the 23 RTL gates open, so their enable logic was untestable in capture.
     - The partition's 24 RTL gates take scan_en as their test enable (an RTL change in the freeze record), so they follow their enables in capture. Only the clk_cfg gate stays on test_mode, and its enable is not covered. The scan step fails on any other gate on test_mode, which make scan-gate-fault shows.
     - r36; r38
   * - R-7
     - low
     - Repair buffers with no load stood in the top's final netlist (rebuffer778 and six others).
     - Buffers, inverters, delay and tie cells that drive nothing are removed after each repair step, skipping cells under dont_touch.
     - r37; r38
   * - S-1
     - high
     - The partition did not fit under 62%: the first layout with spares ended at 62.38%, since the repair's area moves by about 1% between placements, and the plan's recovery steps saved too little.
     - A third recovery step shares tie cells among the clears of the flops without reset, which had been fed through 647 buffers and inverters. The partition ends at 61.77%.
     - r37
   * - S-2
     - medium
     - The distance rule, a median over each spare type and Euclidean, let half of a unit's registers lie farther away and mixed cells of different clusters.
     - Each register's nearest complete cluster is measured along x and y, and at least 80% of each unit's registers must have one within 100 um. The spare report prints the share, and the median and 90th percentile for each type.
     - r37; make spares
   * - S-3
     - medium
     - The timing argument counted the wire's own delay, not the extra load on the tapped net and the spare gate's delay, and the top keeps less slack than the plan said.
     - The plan gives about 0.5 ns for a one-gate patch and says that a patch on the top's port paths must drive through the cluster's buffer or take a path with more slack.
     - r35 section 3.1
   * - S-4
     - medium
     - The plan did not say how a spare flop gets its clock and reset later, when most clock leaves and reset buffers already drive eight loads.
     - The integration notes say how a spare flop takes a leaf or reset buffer with fewer than eight loads, or the cluster's spare buffer, and that it joins no scan chain.
     - integration notes 10.2
   * - S-5
     - medium
     - The metal-only procedure would fail: disconnecting a tied input stops on dont_touch, and antenna repair adds diodes, which are new cells.
     - The procedure clears dont_touch on the touched spares and nets, and cures antennas with metal bridges alone. It is written but was not tried on this release.
     - integration notes 10.2
   * - S-6
     - medium
     - The sign-off set-up of a metal-only change was missing.
     - The integration notes give its own configuration with the same limits, the resynthesized netlist, and a frozen table that keeps base_layers, ports, pins, outline and the clock tree, except the spare flops that the change clocks.
     - integration notes 10.2
   * - S-7
     - medium
     - The search control and record writer were mostly data arrays, which set 9 of the partition's cluster places.
     - The arrays are left out of the units. The search control keeps 197 registers and the record writer 257.
     - r35; r37
   * - S-8
     - low
     - The top had the partition's mix, though its units use AOI about five times as often as OAI and no MUX.
     - A top cluster has a third AOI. The MUX stays, since a change to a select is most easily made with one.
     - r35
   * - S-9
     - low
     - The spare report would fail every layout after a spare is used, and its failing test was too coarse.
     - The report finds used spares by their connections and lists them with their drivers and loads, and judges only the unused ones. make spares shows the failure on a release 1.4 layout with one cluster taken out, and on one with a spare output loaded while its input stays tied.
     - make spares
   * - S-10
     - low
     - Sign-off's record check compares the cell area with the recorded figure.
     - The release run records release 1.4's figures with --record.
     - r38

8 Review for the metal-only change
==================================

The findings of the review of release 1.4 (F-1 to F-4) and of the reading of
the change plan of release 1.5 (P-1 to P-11) are listed in the following
table. The plan (r40) was read before the first change was routed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 40 18

   * - ID
     - Severity
     - Finding
     - Fix, or why none
     - Covered by
   * - F-1
     - low
     - The generated tables in the README and in doc/figures named the build machine's cache folder as their source.
     - scripts/release_figures.py names the release run and the commit it was built from, and refuses a path as either. The tables of release 1.5 are generated from r43.
     - tests/test_release_figures.py; r43
   * - F-2
     - low
     - The top's IR drop rose from 0.115% to 0.212% (VSS) without a stated cause.
     - Traced in r39. Channel 0's 25 ADC port buffers were sized from buf_4 to buf_8 by the repair after the tree, and their wires to the moved partition pins grew from 36 to 85 um, so they draw twice the current in a row that takes VSS from two via stacks 513 and 630 um away. Within the limit, so no grid change.
     - r39
   * - F-3
     - low
     - The spare plan keeps spare flops off the chains, so a flop that a fix uses is not tested in capture.
     - The specification's spare section says so, with the 34 stuck-at faults per partition of release 1.5 that capture does not test. The flop was not joined to a chain.
     - specification 9.4
   * - F-4
     - low
     - The 125 MHz grade was last signed off on release 1.2's layout.
     - Kept marked as not rebuilt. A 125 MHz sign-off of both levels is a second whole sign-off run of about 50 minutes, which did not fit in the release run's time.
     - README
   * - P-1
     - high
     - Equivalence might not pair the new register, which is the spare flop in the layout and ``records_lost`` in the resynthesized netlist.
     - Sign-off's equivalence pairs it by function. The spare keeps its name, since a renamed cell would count as removed and added in the frozen check.
     - r41, r43 equiv
   * - P-2
     - high
     - The clock net query could take a net that feeds clock gates, or a leaf far from the read data register's latency, and hold was not planned.
     - The flop takes the read data register's own clock or reset net where it has room, and otherwise only a net whose sinks are all register clock pins. make change-paths gives the hold slack through every net of the change at the fast corner, in make signoff.
     - r41, r43 change-paths
   * - P-3
     - high
     - The top's query might find no net, because the register's clock gate, not its D input, might take the request's valid.
     - The query was run and proved before the route: a net of exactly that function exists (4 copies).
     - r41
   * - P-4
     - medium
     - A net that matches the random patterns need not be equal, the choice among copies was arbitrary, and a tie-high cell was simulated as 1 rather than all ones.
     - Every net found is proved over every value of its inputs, which must all be named in the query. The least loaded copy with room is taken. Constant cells give all zeros or all ones. tests/test_find_nets.py shows a wrong function failing the proof.
     - r41; make script-test
   * - P-5
     - medium
     - The router's antenna option was untried, an antenna or routing violation did not stop the change, and whole wires of touched nets, the clock leaf among them, are routed again.
     - The change stops on any routing violation or antenna. The touched nets are routed again, the clock leaf with them, and the frozen check confirms the tree's cells, places and sinks (27 nets rerouted in the partition, 26 at the top). The clock check of sign-off covers the leaf's arrivals.
     - r41, r43 frozen, clocks
   * - P-6
     - medium
     - No bench, model or interface text covered the new bit.
     - The bench tests each rule of the request, and the model and the interface document follow the change. Four faults in the partition (no set by a late record, a clear by a write with bit 4 low, a clear winning over a set, bit 4 read as 0) and one at the top (the revision left at 0x01) must each fail the bench.
     - r43 bench, faults
   * - P-7
     - medium
     - The spare report would fail on the used spares.
     - The report finds used spares from their connections, lists what they drive, and judges only the unused ones.
     - r43 spares
   * - P-8
     - low
     - The frozen exception names the spare flop by hand, and the plan started the frozen check from the database where the integration notes said DEF.
     - The flow is deterministic, so a rebuilt base gives the same spare; if it did not, the frozen check would fail rather than pass. The start is the base's final DEF, since sign-off's reader refuses the router's database schema (r41).
     - r41, r43 frozen
   * - P-9
     - low
     - Two gates came from a cluster 92 um away, so one net ran there and back.
     - The event gate is taken near the record writer and the last gate is an AOI in the control cluster. One NOR of the read select still comes from 92 um away (r41).
     - r41
   * - P-10
     - low
     - The scan consequence gave no figure.
     - The specification gives the 34 faults per partition. No ATPG is run, so no coverage figure exists.
     - specification 9.4
   * - P-11
     - low
     - The script clears dont_touch on design nets while it moves a pin, which the plan did not say.
     - The plan says so. Each flag is set again as it was, and the spare report checks the tie nets.
     - r40; r43 spares

9 Review for release 1.5.1
==========================

Release 1.5 was read as the block owner would accept it, and five findings
followed (S-1 to S-5). Release 1.5.1 keeps release 1.5's layout and answers
them, as the following table gives, together with the findings that the
work itself turned up (S-6 to S-8).

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 40 18

   * - ID
     - Severity
     - Finding
     - Fix, or why none
     - Covered by
   * - S-1
     - high
     - The requirements' 125 MHz clock was last signed off on release 1.2's layout, and the ``-125`` rows of the sign-off record were release 1.2's.
     - ``make signoff-125`` signs off both levels of the built layout at 125 MHz and runs flat timing, the clock gates' enable slack and the target check at that grade, into folders of their own. The release run makes it after the 150 MHz sign-off, and the README gives both grades side by side.
     - r45
   * - S-2
     - medium
     - Fifteen mutants survived with neither a test nor a written reason.
     - Three are now caught (partition 18 and 106, top 103). Eight have a written reason why no legal stimulus can catch them, from the specification where it gives the rule (partition 14, 16, 94 and 102, top 12, 18, 26 and 92), and top 109 needs 32,768 pixels, far beyond the bench's run time. Three have neither a test nor a proof of their absence (partition 110, top 7 and 108); for top 7 the reason rests on the RTL's two-entry search, and for 110 and 108 a legal stimulus probably exists. Each is named by its RTL line in r44.
     - r44; r45 mutants
   * - S-3
     - medium
     - The bench never drove ``test_mode``.
     - The reset_core run checks scan capture: ``clk_cfg`` at the core rate, the core reset clearing registers straight from its port without reaching the front end, a channel reset released without the synchronizer's edges, and ``cfg_phase`` after a test-mode reset. Partition mutant 18 is caught by it.
     - r44; r45 bench, gatesim
   * - S-4
     - medium
     - The spare report's reach rule had been changed to count used clusters, which hid the top's bridge unit falling to 76%.
     - The 80% bar counts complete unused clusters again, with the share as placed printed as a figure. The bridge unit is a listed miss under ``spares/eldana_lrx/reach/bridge`` in ``signoff/pending``, which the report reads. ``make spares`` shows it failing without the list, and a row on a passing unit failing. The next spare plan must restore the reach.
     - r45 spares
   * - S-5
     - low
     - The target check gave the top 51.9% utilization, the spare report and the run table 57.2%, and the floorplan check 12.5%.
     - Specification 9.1 defines a level's utilization once, over its own core area, which at the top is the strip above the partitions. Every check now gives the top 57.2%.
     - r45 check-targets; make check-floorplan
   * - S-6
     - medium
     - At AGE_INTERVAL 1 the flag table halved its entries 6 times in 13 pixels, where specification 5.1 asks for 13. A pass of 256 entries takes at least 1,280 cycles and only one further request can wait, so requests are dropped. The specification gives no minimum interval.
     - Fixed in release 1.6 by counting the halvings owed (T-2).
     - r44 (bench probe)
   * - S-7
     - low
     - The sequencer's use update is correct only if the flag table grants it within 11 cycles, before the next hop is issued, which the arrival-order rule of specification 5.1 does not guarantee.
     - Not fixed, and no run has reached it (mutant 108).
     - r44
   * - S-8
     - low
     - Stage 0's result skid never fills its spare entry, so its second entry is dead logic while the search holds two results.
     - Kept: it guards a later change of the search. No bench run can observe it.
     - r44

10 Review for release 1.6
=========================

Release 1.5.1 was read against the interface specification, and three
defects of the RTL and two checks weaker than the requirements followed
(T-1 to T-5). Release 1.6 mends them in one new layout of both levels, as
the following table gives, with the finding that the layout work turned up
(T-6).

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 40 18

   * - ID
     - Severity
     - Finding
     - Fix, or why none
     - Covered by
   * - T-1
     - high
     - The record writer compared a record with the oldest outstanding hop only, so after SETTLE or the dwell fell while running, on-time records behind a restarted hop with a later deadline were dropped as late.
     - A record is compared with every listed hop, and one that matches a later hop retires the hops listed before it with their placeholders. A deadline that passes behind the head does the same. Only a record that matches no listed hop is late (specification 4.4).
     - restart run, record order cases (two fail on release 1.5.1's writer); r47
   * - T-2
     - medium
     - Aging requests that came while a pass ran and one more waited were lost (S-6).
     - The flag table counts the halvings owed, up to 15, and the next pass applies all of them to each entry (specification 5.1).
     - axi run, aging case (fails on release 1.5.1's flag table); r47
   * - T-3
     - medium
     - A core reset asserting during a CAL_DATA write could change the calibration SRAM's pins between two edges, through registers with asynchronous clears, and corrupt another entry.
     - The registers that drive those pins are cleared synchronously or not at all (specification 6), so the pins change only at ``clk_core`` edges. ``clk_core`` must run during a core reset.
     - make memory-controls (fails on release 1.5.1's RTL), make calibration-reset
   * - T-4
     - medium
     - No CI step judged router DRC violations or the slack of the routed design, and the top's global-route limit of -1.2 ns had lost its reason.
     - ``make route-check`` runs after the flow in CI, with a bad case that must fail. The top's limit is -0.3 ns, as the partition's.
     - make route-check; r46
   * - T-5
     - medium
     - The target check passed any utilization under 62%, and the README counted the top's 57.2% as closed.
     - Each level is held to 60 to 62%. Both levels miss the band in the new layout, and both misses are listed in ``signoff/pending`` with their causes.
     - make check-targets; r47
   * - T-6
     - medium
     - From its own start, the partition's global placement put the writer and channel control in the gap between the buffers and the search lanes in the south band, against the floorplan. The lanes' wires then crowded the column east of buffer 1, and setup missed by 0.43 ns at global route.
     - Global placement starts from the plan, with each group's registers in its own area (specification 9.2).
     - r46


.. ===========================================================================
.. r44_survivors.rst : surviving mutants of release 1.5 and their answers
.. ===========================================================================

====================================================
r44: surviving mutants of release 1.5, and test mode
====================================================

1 Starting point
================

Sign-off draws 30 mutants over all of a level's RTL and 20 more in its
control logic, and its bars are 26 of 30 and 14 of 20. The draw follows each
expression's own text, so the bench can change without moving it. A
mutants run of sign-off (``--only mutants``) on commit 9f17be5, made at the
start of this work, gave the figures of the following table. They equal those
of the release run r43.

===========  ==============  ==================  ====================================
Level        All             Control             Survivors
===========  ==============  ==================  ====================================
partition    27 of 30        16 of 20            14, 16, 18; 94, 102, 106, 110
top          26 of 30        16 of 20            7, 12, 18, 26; 92, 103, 108, 109
===========  ==============  ==================  ====================================

The bench tied ``test_mode`` and ``scan_en`` low, so partition mutants 16
and 18, which act only through test mode, had no test that looked at them.

2 Tests added
=============

The bench gained four groups of checks, each inside an existing run, so the
number of runs stays at twelve.

- Test mode (reset_core run). With ``scan_en`` low and ``test_mode`` high
  (scan capture), the AXI master runs on every ``clk_core`` edge and reads
  ID and a written register back, and at least one AXI output must change
  at an edge where ``cfg_phase`` is low, since ``clk_cfg`` then follows
  ``clk_core`` (specification, section 3.3). A core reset clears HOP_DWELL
  and every channel's SEARCH_K0, but leaves channel 0's STATUS.ready at 1,
  since the core reset no longer reaches the front end (specification,
  section 3.2). A channel reset released two ``clk_rx`` edges ahead of a
  marker must give ready at that marker, without the synchronizer's edges.
  After a core reset released in test mode, ``cfg_phase`` is first high at
  edge 1, not edge 3. Each part was seen to fail on a copy of the bench with
  ``test_mode`` left low in that part.
- Single-hop blanks beside a record (restart run). Channels 0 and 1 skip
  single hops while HOP_PERIOD steps from 64 to 71, three times over, so that
  the previous hop's record reaches the record writer while the skipped
  hop's placeholder is still queued. It must still be written as a valid
  record.
- A record meeting a placeholder after a core reset (restart run). At a
  64-cycle hop period channel 0 blanks one hop of each pair while SETTLE
  steps from 13 to 25. Every hop must be written exactly once
  (RECORD_COUNT + MISSING_COUNT equal to the hops issued), with LATE_COUNT 0
  and no placeholder in the other channels.

Trials for the top's mutants 7 and 108 and the partition's mutant 110 did
not catch them and were not kept (section 5).

3 Survivors
===========

Every mutant that survived on commit 9f17be5 is given in the following
table with its RTL line, what it changes, and the test that now catches it
or the reason why none can. The reasons rest on the specification's rules
and were reached by reading the RTL against them. The sign-off command's
proof did not confirm any of them, since it treats the partitions' and the
AXI master's inputs as free.

.. list-table::
   :header-rows: 1
   :widths: 10 7 18 25 40

   * - Mutant
     - Draw
     - RTL line
     - Change
     - Test, or why none
   * - partition 14
     - all
     - rtl/lrx_record_fifo.sv:55
     - ``u_record_fifo.write_open`` is never reset.
     - No test can catch it. A write needs ``write_open`` and the front end's result valid, which the same front-end reset clears. The two designs differ only from the reset's assertion to the first ``clk_rx`` edge after its release, and the result valid is low over that whole time, so every write, pointer and gate enable matches (specification, section 6). Sign-off's proof stopped without a decision.
   * - partition 16
     - all
     - rtl/lrx_clock_gate.sv:12
     - The test enable is inverted at pin SCE of lane 11's gate, so with ``scan_en`` low the gate is held open.
     - No test can catch it. The lane is a four-stage pipeline without reset or feedback, and the reduce takes its outputs only in cycles marked valid on the free clock, which were loaded while the gate's enable was high in both designs (specification, section 3.3: a gate closes only over registers whose held value nothing takes). The bench holds ``scan_en`` low, as sign-off's gate simulation does, because with it high the scanned netlists shift. Sign-off sets aside only a mutant that shows when a test pin rises, and this one shows with it low. The scan shift run of the final netlists drives ``scan_en`` high, but mutants are drawn in the RTL, so it does not see this one.
   * - partition 18
     - all
     - rtl/lrx_reset_retime.sv:28
     - ``test_mode`` inverted in the core reset's retiming, so in test mode the partition's core side stays out of reset.
     - Caught by reset_core, test mode: a core reset in test mode must clear every channel's SEARCH_K0.
   * - partition 94
     - control
     - rtl/lrx_channel_control.sv:170
     - ``u_control.cfg_ready`` stuck at 1.
     - No test at the top's ports can catch it. It shows at the partition's own ports (ready high in reset, a second request taken while one is held), but the top's stage holds each request until ready, the bridge has one request open at a time across the partitions and waits for its response (interface specification, section 4.2), and no access reaches a partition before edge 7 after a reset (section 5.2). All that is left is a request taken up to one cycle sooner, and the AXI latency of a partition access is not fixed (section 4.1). Sign-off's bench must drive the top.
   * - partition 102
     - control
     - rtl/lrx_record_writer.sv:365
     - ``u_writer.sum_stage_valid`` is never reset.
     - No test can catch it, because of the core reset's minimum. At the first ``clk_core`` edge inside any core reset the flop loads its input, which the same reset holds low, and until then everything that reads it is held in reset. The reset lasts at least six ``clk_core`` cycles with the clock running (interface specification, section 5.1). A sweep of core resets at 13 offsets across the writer's pipeline did not catch it, as the argument predicts.
   * - partition 106
     - control
     - rtl/lrx_record_writer.sv:87
     - The take condition of ``u_writer.intake_hop`` inverted, so a record waiting in the intake behind a queued placeholder takes the hop of the next FIFO slot.
     - Caught by restart, in both new checks: the record is dropped as late, and LATE_COUNT reads 1 where it must read 0.
   * - partition 110
     - control
     - rtl/lrx_search.sv:378
     - The pending flag is cleared while the flag queue is full, so the flag is lost instead of the search waiting.
     - Not caught, and a legal stimulus exists. Channel 0's queue of 8 fills only when the flag table falls behind four channels over several pixels. Without aging the table kept up. With aging at AGE_INTERVAL 1 the queue fills and the mutant's counts come out 1 to 4 lower, but the specification leaves free whether a flag lands before or after a halving (interface specification, section 6), so with several flags on an entry only a range follows, and the loss stays inside it. No exact check was found. A test needs channel 0 to be the only channel that flags on some hops.
   * - top 7
     - all
     - rtl/lrx_skid.sv:29
     - Stage 0's result skid never marks its spare entry full, so a second result that arrives while the stage holds one is lost.
     - Not caught, and no legal stimulus was found. A partition's search holds at most two results and starts a pixel only when one is free and the last window has ended, so its results leave at least 682 cycles apart, while stage 0 hands a result on within a few cycles (specification, section 5.2). The spare entry then never fills, in the design or the mutant. The two-entry bound is the RTL's, since section 4.6 sets no limit on results held, so this rests on the RTL rather than on the specification. In every bench run and in a trial with every frequency jammed, aging every pixel and continuous AXI table reads, results came 683 cycles apart and no stage waited more than 3 cycles.
   * - top 12
     - all
     - rtl/lrx_axi_slave.sv:87
     - The write data register loads in IDLE instead of WRITE_ACCEPT, so it takes ``axi_wdata`` at the edge where both valids are first seen rather than at the WREADY handshake.
     - No test can catch it. AXI4-Lite holds WDATA stable from WVALID until WREADY, and the slave takes a write only when address and data are valid together (interface specification, section 4.1), so both edges see the same data. It is equivalent for every master that keeps the protocol.
   * - top 18
     - all
     - rtl/lrx_bus_bridge.sv:119
     - A response from channel 3 that arrives while the bridge is still in CHANNEL_REQUEST is not cleared from ``awaiting``.
     - No test can catch it. The bridge has one request open at a time (specification, section 4.7), so each stage's skid is empty when a request arrives and the bridge leaves CHANNEL_REQUEST on the next edge, while the earliest response comes three edges later. ``make monitors`` runs every bench run with a monitor on the bridge that fails on a response inside that window (745 awaited responses in the restart run, none early).
   * - top 26
     - all
     - rtl/lrx_sync.sv:18
     - Bit 1 of channel 1's synchronized read pointer stuck at 1, which changes the write side's full flag.
     - No test can catch it. The full flag differs only when the write side sees 5, 7 or 8 entries, but a front end writes at most one record a hop and hops are at least HOP_PERIOD (64) cycles apart (specification, section 4.2; interface specification, sections 3.1 and 4.4), so the FIFO holds at most one record and the write side, two ``clk_rx`` cycles late, sees at most two.
   * - top 92
     - control
     - rtl/lrx_search_reduce.sv:102
     - Channel 3's ``base_next`` also advances in cycles without a valid window.
     - No test can catch it. ``base_next`` is read only after a valid window of the same pixel, since a pixel's windows come in every cycle from first to last (specification, section 4.6), and both designs load the same value there. After any gap the next window is a first window, which starts from base 0.
   * - top 103
     - control
     - rtl/lrx_record_writer.sv:87
     - Channel 1's ``intake_pixel`` loads every cycle instead of only when a record is taken.
     - Caught by restart, single-hop blanks beside a record: a record held behind a queued placeholder takes another slot's pixel and is dropped, and three points of channel 1 are flagged missing where a valid record is expected.
   * - top 108
     - control
     - rtl/lrx_sequencer.sv:280
     - ``use_freq`` loads during the ISSUE wait, not only at issue.
     - Not caught, and a legal stimulus probably exists. The count moves only when a hop's use update has waited 11 cycles in the flag table, behind one operation in progress and two older requests (specification, section 5.1 serves them in arrival order). A trial at the end of the interference run, with three jammed bands, HOP_PERIOD 64 to 71 and AXI table reads throughout, passed with the mutant on and added 8.4 s of run time, so it was not kept. Aging would make it likely, but then section 6 leaves the count free by one.
   * - top 109
     - control
     - rtl/lrx_assembler.sv:245
     - ``u_assembler.pixels_emitted[15]`` stuck at 0, so after 32,768 pixels the room rule stops the sequencer for good.
     - Not caught within the run time. No register reads the count and nothing presets it. 32,768 pixels at 683 cycles take about 22.4 million core cycles, about 23 minutes of simulation against the 40 s that sign-off gives all runs together.

4 Figures after
===============

The release run r45 (commit 3073ea9) gave the figures of the following
table, at 150 MHz. Three mutants are caught that survived before (partition
18 and 106, top 103), and no mutant caught before survives.

===========  ==============  ==================  ====================================
Level        All             Control             Survivors
===========  ==============  ==================  ====================================
partition    28 of 30        17 of 20            14, 16; 94, 102, 110
top          26 of 30        17 of 20            7, 12, 18, 26; 92, 108, 109
===========  ==============  ==================  ====================================

Coverage rose to 99.7% of lines and 99.6% of branches in the partition and
99.6% and 99.3% at the top (99.4% and 98.9%, 99.4% and 98.8% in r43).

5 Not done and weak
===================

- Three survivors have neither a test nor a shown absence of one. For
  partition 110 and top 108 a legal stimulus probably exists: 110 needs
  channel 0 to be the only channel that flags on some hops, which the
  bench's shared tone code cannot give today, and 108 needs a use update to
  wait behind one table operation and two older requests. For top 7 the
  reason rests on the RTL's two-entry search, not on a rule of the
  specification.
- Mutant 109 needs 32,768 pixels, which no run of the bench's budget
  reaches. The emitted-pixel count has no register, so the room rule past
  that count is untested.
- The reasons in section 3 were reached by reading, not proved. Sign-off's
  proof treats the partitions and the AXI master as free inputs and cannot
  settle them.
- A probe found that short aging intervals lose halvings (6 of 13 at
  AGE_INTERVAL 1), against specification section 5.1. The specification now
  says so, and the design is unchanged (design review S-6).
- The test-mode checks cover scan capture only. The one-cycle-early release
  that mutant 18 gives with ``test_mode`` low is not checked, since every
  partition input passes the top's stage, which the same reset clears.
- The new restart checks hit their case at one or a few points of their
  sweeps with seed 1, since it depends on the ``clk_rx`` phase, and another
  seed could hit fewer.
- The bench's twelve runs take 50 to 60 s together on a loaded machine,
  over the 40 s that sign-off advises.

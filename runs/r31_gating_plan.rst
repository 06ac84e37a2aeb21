.. ===========================================================================
.. r31_gating_plan.rst : clock gating plan of release 1.3
.. ===========================================================================

==================================
r31: clock gating plan, release 1.3
==================================

Release 1.2 clocks every register in every cycle, and its workload power at
150 MHz is 49.1 mW for a partition and 241.1 mW for the top with its four
partitions (r27). Release 1.3 must take the partition to 34.4 mW and the top
with its partitions to 180.8 mW on the same outline, with the function, the
bench and every release 1.2 target unchanged. This record gives the plan
that the runs of release 1.3 follow. It was written after the first
synthesis trials of section 6 and before any layout that release 1.3 keeps.

1 Activity
==========

The load rates come from run r30, the workload run on the RTL at 150 MHz
(91,013 ``clk_core`` cycles). The following table sums the register bits of
each level and clock by load class.

==========  ========  ====  ===========  ========  ==========  ====
Level       Clock     Bits  Every cycle  Frequent  Occasional  Rare
==========  ========  ====  ===========  ========  ==========  ====
eldana_lrx  clk_cfg    268            0         3          73   192
eldana_lrx  clk_core  3829          305         4         256  3264
lrx_channel clk_core  4236         1539        99         548  2050
lrx_channel clk_rx     993          284        52          32   625
==========  ========  ====  ===========  ========  ==========  ====

The banks that load in nearly every cycle are the search lanes, the hop ring
and the reduce tree while the search is busy, the correlator's products, the
NCO and the ADC capture, and the top's frame-bus pipeline. The search is idle
for 41,000 cycles before the first pixel of the run, and the front end is
outside a dwell (``integrate`` low) in 46,638 of its cycles. Those banks keep
changing while idle, so their load in those cycles does no work.

The banks that load once a hop or a pixel are the record FIFO's storage
(512 bits, 0.9%), the loader's hop registers (0.7%), the search's result
entries, the skids' spare registers, the writer's tags, the channel control,
the assembler's presence bits and captures (0.3 to 0.6%), the flag table's
control and the register file. Section 3.4 of r30 lists the largest.

2 Gates
=======

2.1 From the existing enables
-----------------------------

Synthesis turns the enables that the RTL already has into clock gates, so
those registers, their mutants and their proofs stay as released. The gate is
``sg13g2_slgcp_1``, the kit's latch gate with a test enable. A gate serves 4
to 8 bits of one enable. Four is the smallest bank that gets a gate, and 8 is
the library's fanout limit. The reset inputs are named to synthesis, so that
an enable behind a synchronized clear counts as timed.

Synthesis gates no enable behind a clear that an untimed input or another
clock reaches. Two settings follow from that.

* ``test_mode`` selects every clear through the test bypass. It is given a
  ``clk_core`` budget in the functional constraints, where case analysis
  holds it, so the ``clk_core`` banks get gates.
* The top's ``rst_core_n`` is bounded by a maximum delay from the pin. For
  synthesis alone it is given half a cycle from ``clk_core``, as in the
  partition. In functional mode the clears come from the synchronizer in
  either case.

``test_mode`` can be timed to one clock only, so the ``clk_rx`` banks of the
partition get no gate from synthesis.

2.2 In the RTL
--------------

Where a bank has no enable or only ``clk_rx``, the gate is made in the RTL
behind the clock-gate wrapper ``lrx_clock_gate``, with ``test_mode`` as its
test enable, as the configuration clock's gate is. The reasons come from the
activity and go into the freeze record.

===============================  =======================================  =====================================
Bank                             Enable                                   Reason (r30)
===============================  =======================================  =====================================
hop ring, each of the 12 lanes,  pixel start, search active, or within    about 2,200 bits that change in every
reduce tree                      16 cycles after the last window          cycle while idle (41,000 idle cycles)
record FIFO, each of 8 entries   the entry's write                        512 bits on ``clk_rx`` at 0.9%
correlator products              ``integrate``                            96 bits that change in every idle
                                                                          cycle (46,638)
correlator sums                  clear or accumulate                      68 bits on ``clk_rx``, an existing
                                                                          enable that synthesis cannot gate
===============================  =======================================  =====================================

The reduce tree's deepest result leaves it 4 + LEVELS + 4 cycles after a
window, at most 12 cycles for up to 16 lanes, so 16 cycles of drain keep its
clock until every valid flag is low. A mutant that survives in this logic
stands in signoff/pending with the stimulus that it needs.

2.3 Trees behind the gates
--------------------------

The tree builder builds through the gates. A gate of synthesis drives its
bank over a small tree of its own, since the placer spreads a bank over the
lanes that read it; an RTL gate drives a tree of the same cells as the rest
(``sg13g2_buf_4``, ``buf_8``, ``buf_16``, 8 loads at most). Every clock pin
is held to 150 ps at typical, sign-off's limit. The gate itself is placed by
the placer at its loads. At the top, where trees are built net by net, the
nets behind the gates are built first, so that the outer tree sees their
insertion.

3 Test
======

In scan shift every gate is open. The scan step moves the test enable of
every gate of synthesis from its tie to ``scan_en``, and fails on any gate
whose test enable comes from neither ``scan_en`` nor ``test_mode``. In
capture (``scan_en`` low, ``test_mode`` high) the gates of synthesis follow
their functional enables and the RTL gates are held open by ``test_mode``.
``make scan-shift`` shifts every chain through the gated flops, and scan
chains follow a flop's clock through its gate to the root.

4 Resets
========

The gates have no reset. During a reset the enables of synthesis follow
their registers' cleared state, and the RTL gates are shut (search not
active, no FIFO write, no integration). The asynchronous clears act without
a clock. After a reset the first cycle loads exactly what release 1.2 loads
wherever a valid flag or a read takes it. The bench's reset runs check that
cycle.

5 Timing
========

Clock-gating setup and hold are timed on every gate at both corners in both
modes by sign-off. Gated leaves are balanced against ungated ones by the
tree builder, and the top's ``clk_core`` against the partitions as in
release 1.2. Each level's worst gating slack is listed in the release
record.

6 First trials
==============

The first trials synthesized the partition with gating and built it to the
final stage, with sign-off's power check on each (``--only
power,clocks,slack``).

=====================================================  =======  =======  ======  ========
Trial                                                  Total    Sequ.    Clock   Clocks
                                                       mW       mW       mW      check
=====================================================  =======  =======  ======  ========
release 1.2 (r27)                                      49.1     32.8     11.7    pass
A: gates of synthesis, trees built through them        41.2     24.9     11.5    pass
B: gates as leaves, nothing behind them                --       --       --      fail
C: as B, a copy of each gate at each cluster of flops  43.9     24.9     14.3    pass
=====================================================  =======  =======  ======  ========

B failed the clock slew limit (577 ps at typical, 858 pins over 150 ps):
184 of 205 gates drove flops up to a millimetre apart. C mended that with 388
copies but clocked 593 gates from the root tree in every cycle and raised the
clock power. A stands, and the RTL gates of section 2.2 were added to it.

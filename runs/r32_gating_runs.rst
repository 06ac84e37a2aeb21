.. ===========================================================================
.. r32_gating_runs.rst : clock gating runs of both levels at 150 MHz
.. ===========================================================================

======================================
r32: clock gating runs at both levels
======================================

These runs built the plan of r31 to the final stage and measured each
layout with sign-off's power, clock and slack checks (``signoff run ...
--only power,clocks,slack`` in a folder of its own). Every figure is the
150 MHz workload power of the bench's workload run, as release 1.2 measured
it.

1 Partition
===========

The partition was built four times. Trials A to C are those of r31 section
6. Trial D is trial A with the RTL gates of r31 section 2.2 (commit
be734f2).

=====  ==========================================  =====  =====  =====  =====  ======  =====
Trial  Gates                                       Total  Sequ.  Clock  Comb.  Setup   Util.
                                                   mW     mW     mW     mW     ns      %
=====  ==========================================  =====  =====  =====  =====  ======  =====
1.2    none but ``clk_cfg``'s (r27)                49.1   32.8   11.7   4.6    +0.543  62.0
A      205 from synthesis, trees through them      41.2   24.9   11.5   4.7    +0.485  61.9
C      A's gates split into 593 at their flops     43.9   24.9   14.3   4.7    +0.495  62.1
D      A and 23 RTL gates                          32.6   17.7   10.4   4.5    +0.521  61.9
=====  ==========================================  =====  =====  =====  =====  ======  =====

The power report's instances show where A's gain stopped. The ungated flops
of the search lanes (7.5 mW), the reduce tree (3.9 mW), the writer's
pipeline (2.6 mW) and the record FIFO (2.3 mW), and 1,304 clock buffers
(11.0 mW), were most of the 41.2 mW. The lanes, the ring and the reduce tree
have no enable, and the FIFO is on ``clk_rx``, where synthesis makes no gate.
Trial D gates them in the RTL. The search's flops then drew 17.7 mW in all
sequential power, and the clock tree 10.4 mW with 1,577 buffers, most of
them behind gates.

Trial B (gates as leaves with nothing behind them) failed the clock check:
184 of 205 gates drove flops spread up to 1 mm apart, with 577 ps of slew
at typical. Trial C split each such gate into a copy at each cluster of its
flops within 40 um, which passed the clock check, but the root tree then
clocked 593 gates in every cycle and the clock power rose to 14.3 mW. Its
utilization, 62.1%, was also over the limit. C's scripts were taken out
again.

2 Top
=====

The top was built on trial D's partition, with its pins in bit order (r29).
Synthesis made 154 gates for 1,119 bits of the top's own logic, and the
configuration clock's gate stays. The power check gave 43.2 mW for the top's
own logic (release 1.2: 44.5 mW), with setup +0.306 ns and hold +0.146 ns.
That check had no partition report at hand, so the partitions are not in
the figure. With four partitions at trial D's 32.6 mW the top comes to
173.5 mW, under the target of 180.8 mW. The release run r33 measures it in
one sign-off.

3 Faults found and mended
=========================

The first whole sign-off of trial D's partition failed on three items, all
mended before the release run.

* ``rtl`` and ``mutants``: the record FIFO's eight entries, written under
  eight gated clocks into one array, were read as a memory of eight clocks,
  which the equivalence reader and the mutants' prover cannot model. The
  mutants caught 22 of 30 without proofs. Each entry is now a register of
  its own, read through a multiplexer (d99ad13). The following run passed
  ``rtl``.
* ``crossings``: the FIFO's crossing entry named the old array. It names the
  entries' registers now (8b003a9).
* The top's floorplan stopped on the table of pins: the partition's pin
  placer had moved its ADC pins by up to 14 um, and one ADC bus of the top
  left its window of 150 um around the partition's centre. The window is
  200 um, and the table was written again from the pin plan (d99ad13).

A reading of the plan found that the flat-timing script filed every top flop
behind any clock gate under ``clk_cfg``'s reset tree, which would have
mixed the gated ``clk_core`` flops into it. It now files only the flops of
``clk_cfg``'s gate there, and records the earliest and latest arrival of
gated and free leaves of each clock (8b003a9).

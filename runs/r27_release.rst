=========================
r27: release 1.2 run
=========================

1 Run
=====

The release ran in two parts in one clone of the project, outside the
project's folder, with a build folder that was empty at the start, at eight
threads.

Part 1, commit 5e2c07e, from the empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/lrx_channel.toml -D grade=125 -D variant=-125 --record
   make handoff
   make handoff-test
   make pictures

``make signoff`` built both levels from RTL to GDS at 150 MHz, ran ``signoff
run`` on the partition and the top, then flat timing, the target check, the
scan shift, the four-state simulation of the final netlists and the monitors.
It ended with status 0 after 5,895 s (the partition's 125 MHz sign-off ran
beside it). The partition's sign-offs of this part are the release's.

The layout picture then showed nothing wrong, but a comparison with release
1.1's floorplan did: the pin placer had ordered the top's pins anew for the
new netlist, and 628 of its 638 signal pins stood elsewhere within their
windows. Commit f86d645 places every pin from a table taken from release
1.1's floorplan (runs/r21_top_closing.rst, r28 row of runs.csv). Part 1's
top is superseded; its figures are kept in section 5.

Part 2, commit f86d645, in the same clone and build folder:

.. code-block:: text

   make flow
   make signoff-eldana_lrx SIGNOFF_FLAGS=--record
   make flat-timing check-targets
   make scan-shift
   make four-state-final monitors
   make handoff
   make handoff-test
   make pictures
   make port-slack
   signoff run signoff/eldana_lrx.toml -D grade=125 -D variant=-125 --record

``make flow`` found every partition stage's inputs unchanged and rebuilt the
top from its floorplan. It took 240 s; the top's sign-off 3,322 s
(status 0, verdict below), flat timing and the target check 77 s, the scan
shift 967 s, the four-state run and the monitors 82 s, and the whole part
4,847 s; the top's 125 MHz sign-off followed, alone.

Release 1.2 is the layout of part 2: the partition of part 1 and the top of
part 2. Because the clone stood outside the project's folder, the command's
lock comparison had nothing to compare there; ``signoff lock`` in the
project's own checkout passed (9 locked files unchanged, the bench
included).

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS lrx_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lrx_channel-125: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN eldana_lrx (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF OPEN eldana_lrx-125 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The top is OPEN on one item, its mutants, which stands in
``signoff/pending`` as a fault of the command: in part 2 the top caught 25
of 30 against the bar of 26. Mutants 17 (proved equivalent in this run) and
8 (cut off, its proof log empty) are equivalent changes whose proofs the
command cuts off at a fixed 20 s of CPU time; the other four survivors (5,
7, 12, 25) need stimulus that the specification rules out. ``make monitors``
stands in for mutants 8 and 17 and passed (section 4). The 125 MHz run of
the same layout caught 25 of 30 as well, mutant 8 cut off again.

The main figures are given in the following table.

=========================  ===============  ===============  ===============  ===============
Figure                     lrx_channel      lrx_channel-125  eldana_lrx       eldana_lrx-125
=========================  ===============  ===============  ===============  ===============
Period                     6.667 ns         8.0 ns           6.667 ns         8.0 ns
Setup, slow                +0.543 ns        +1.629 ns        +0.354 ns        +1.262 ns
Hold, fast                 +0.148 ns        +0.148 ns        +0.147 ns        +0.147 ns
Power, workload            49.1 mW          40.9 mW          241.1 mW         200.9 mW
IR drop                    0.036%           0.030%           0.156%           0.130%
Mutants, all / control     27 / 15 of       28 / 15 of       25 / 16 of       25 / 16 of
                           30 / 20          30 / 20          30 / 20          30 / 20
Lines / branches           99.4 / 99.1%     99.4 / 99.1%     99.4 / 99.0%     99.4 / 99.0%
Cells placed               31,837           31,837           27,618           27,618
Blanking run               45,738 cycles    45,771 cycles    45,738 cycles    45,771 cycles
=========================  ===============  ===============  ===============  ===============

3 Flat timing and targets
=========================

Flat timing read both levels' sign-off netlists and parasitics together, at
150 MHz.

=========================================  =========================================
Item                                       Result
=========================================  =========================================
func, slow: setup / hold                   +0.300 / +0.381 ns
func, fast: hold                           +0.125 ns
shift, fast: hold                          +0.137 ns
recovery, worst (func, slow, top)          +1.247 ns
removal, worst (shift, fast, top clk_cfg)  +0.250 ns
top to partitions, setup / hold            +1.823 ns slow / +1.205 ns fast
partitions to top, setup / hold            +1.587 ns slow / +0.271 ns fast
clk_core insertion, top / partitions       1.882 / 1.690 to 1.721 ns (slow)
clk_core skew across partitions            0.119 ns slow, 0.044 ns fast
=========================================  =========================================

``make check-targets`` passed every item: utilization 62.0% (partition) and
52.3% (top), channels 20 um, outline 6.998 mm2 at 3.0008, IR drop 0.193%
together, every insertion and skew target.

4 Simulation and hand-off
=========================

The scan shift passed through every chain of both final netlists and of
the top with its partitions (4 passed). The four-state simulation of the
final netlists passed, and the copy with a cut reset failed on
``axi_bvalid`` as it must. ``make monitors`` ran the 12 bench runs at
6.667 ns with three monitors: every run passed, 2,872 point buffer reads and
878 reads of the flag table's order were checked, and each swapped monitor
failed. ``make handoff`` built 36 files and read every one back; ``make
handoff-test`` passed 6 cases; ``make pictures`` drew both levels (runs/).
``make port-slack`` gave the port slacks of doc/integration.rst, section
5.1.

5 Part 1's top
==============

Part 1's top (commit 5e2c07e, with the pins as the pin placer put them) gave
SIGNOFF OPEN on the same mutant item, with setup +0.284 ns and hold
+0.143 ns, power 241.6 mW and IR drop 0.109%; its flat timing met every item
(func/slow setup +0.324 ns, func/fast hold +0.137 ns), and the scan shift
(4 passed), the four-state run of the final netlists, the monitors (12 runs,
two monitors), ``make handoff`` (36 files, every read-back passed) and
``make handoff-test`` (6 passed) passed on it.

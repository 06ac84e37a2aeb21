.. ===========================================================================
.. r45_release.rst : release run of release 1.5.1
.. ===========================================================================

======================
r45: release 1.5.1 run
======================

Release 1.5.1 keeps release 1.5's layout and signs it off at both grades,
150 MHz and the requirements' 125 MHz, with the bench's new tests (r44), the
spare report's reach bar restored and one definition of utilization. The
release run was made from a clean checkout of commit 3073ea9 with an empty
build folder, as three steps in a row. Each ended with status 0, in the
times of the following table, 7,348 s in all.

==============================================  ========  ======  ============================
Step                                            Time (s)  Status  Verdicts
==============================================  ========  ======  ============================
``make signoff SIGNOFF_FLAGS=--record``         3,960     0       SIGNOFF PASS at both levels
``make signoff-125 SIGNOFF_FLAGS=--record``     2,888     0       SIGNOFF PASS at both levels
``make handoff``                                500       0       38 files, every read-back
                                                                  passed
==============================================  ========  ======  ============================

The sign-off lines of the two grades were::

    SIGNOFF PASS lrx_channel: 30 passed; not applicable: rebuilt, levels, goals, record
    SIGNOFF PASS eldana_lrx: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS lrx_channel-125: 30 passed; not applicable: rebuilt, levels, goals, record
    SIGNOFF PASS eldana_lrx-125: 32 passed; not applicable: rebuilt, record

The run started 2 h 32 min into its working session, not in the first hour,
because the bench's tests were written first in that session. A run of the
CI script on a clean clone of the same commit, with an empty HOME, passed
every step in 35 minutes before the release run started.

1 Layout
========

The flow rebuilt release 1.4's layout in the base folder and made release
1.5's change on it. The final DEFs of both levels are byte for byte those of
the release run r43, and so are the base DEFs. The merged GDS of each level
equals r43's by KLayout's layout comparison (``strmcmp``, status 0; the
files differ only in their time stamps), which on the partition's GDS
against release 1.4's fails, as it must. The frozen check passed at both
levels and both grades.

2 Both grades
=============

The main figures of the two grades are given in the following table. Hold,
the clocks and the layout do not depend on the period, so their figures are
equal.

=============================================  ======================  ======================
Figure                                         150 MHz                 125 MHz
=============================================  ======================  ======================
Setup, partition / top                         +0.585 / +0.281 ns      +1.679 / +1.614 ns
Hold, partition / top                          +0.130 / +0.128 ns      +0.130 / +0.128 ns
Flat setup, func, slow                         +0.308 ns               +1.641 ns
Flat hold, func / shift, fast                  +0.116 / +0.099 ns      +0.116 / +0.099 ns
Recovery, worst (func, slow)                   +1.378 ns               +2.711 ns
Removal, worst (func, fast)                    +0.252 ns               +0.252 ns
Gate enables, partition, setup / hold          +1.065 / +0.178 ns      +1.731 / +0.178 ns
Gate enables, top, setup / hold                +0.770 / +0.319 ns      +2.103 / +0.319 ns
Static IR drop, partition + top                0.034% + 0.212%         0.028% + 0.177%
Power, partition / top with partitions         32.39 / 171.59 mW       27.00 / 143.02 mW
Blanking simulation                            45,738 core cycles      45,771 core cycles
Mutants, partition, all / control              28 of 30 / 17 of 20     28 of 30 / 17 of 20
Mutants, top, all / control                    26 of 30 / 17 of 20     26 of 30 / 17 of 20
Coverage, partition, lines / branches          99.7% / 99.6%           99.7% / 99.6%
Coverage, top, lines / branches                99.6% / 99.3%           99.6% / 99.3%
=============================================  ======================  ======================

The worst port slack of each group at both grades, from ``make port-slack``
on this run's hand-off views, is in the integration notes, section 5.1.
``--record`` replaced the ``-125`` rows of runs/signoff.csv, which were
release 1.2's, with this run's.

3 Project checks
================

Flat timing, the clock gates' enable slack, the paths through the change,
the target check, the scan shift, the four-state runs of the final netlists,
the monitors and the spare report passed at 150 MHz, and flat timing, the
gate enables and the target check at 125 MHz, each with its cases that must
fail. The target check gives the top 57.2% utilization at both grades, under
the definition of specification section 9.1 (51.9% in r43 under the former
one).

The spare report (runs/r45_spares.txt) judges the 80% reach bar on complete
unused clusters again. The top's bridge unit reaches 76% (86% as placed),
which is the listed miss ``spares/eldana_lrx/reach/bridge`` of
``signoff/pending``. The report printed::

    spares: OPEN spares/eldana_lrx/reach/bridge (pending): unit bridge: 76% of its registers have a complete unused cluster within 100.0 um, bar 80.0%
    spares: eldana_lrx passed, listed misses open: 1

Run without the pending list it failed on that item, and a pending row on a
passing unit failed, as each must::

    spares: FAIL spares/eldana_lrx/reach/bridge: unit bridge: 76% of its registers have a complete unused cluster within 100.0 um, bar 80.0%
    spares: the pending row spares/eldana_lrx/reach/axi_slave on a passing item failed, as it must

4 Not done
==========

The kit's own metal and via decks, the stricter antenna deck and the
density rules were not run on the merged GDS. No pattern generation was
run. The layout pictures were not drawn again, since the DEFs equal r43's.
Releases 1.4 and 1.3 were not rebuilt from their own commits.

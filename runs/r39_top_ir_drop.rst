.. ===========================================================================
.. r39_top_ir_drop.rst : the top's IR drop in release 1.4
.. ===========================================================================

=====================================
r39: the top's IR drop in release 1.4
=====================================

The top's static drop on VSS rose from 0.115% in release 1.3 to 0.212% in
release 1.4 (r38), against its limit of 1.0%. This record traces the rise.
It compares r38's layout and sign-off report with those of release 1.3,
rebuilt from commit 285e49b, whose RTL and flow are those of r33's commit
8b003a9 and whose sign-off gives r33's figures (173.64 mW, 0.115%). No flow
or sign-off was run for it. The figures come from the two sign-off reports
(``ir/VSS.voltage.csv``, ``power/instances.tsv``) and from OpenROAD sessions
that read each level's final database and listed the cells and supply
shapes near the south edge.

1 Where the drop is
===================

The sign-off reports give the following lines::

    release 1.3  drop/VSS pass 0.11533 % (at most 1), 1.38 mV at input8005 (3894.6, 4.157)
    release 1.4  drop/VSS pass 0.21233 % (at most 1), 2.55 mV at input7885 (646.037, 4.082)

In both releases the worst point is in the two rows of the 18.9 um gap
between the die's south edge and the partitions. These rows hold only the
100 buffers of the ADC ports and their 100 antenna diodes. Within each
partition's span the drop rises in a straight line from both ends and peaks
at that partition's 25 buffers. In release 1.3 the four peaks were level
(1.33 to 1.38 mV), so the worst one fell under partition 3. In release 1.4
the peak under partition 0 has nearly doubled.

The grid of these rows is the same in both layouts, since every supply
shape below y = 60 um is identical. The VDD rails have a TopMetal2 strap at
y = 8.5 to 11.5 um over the gap, which joins them every 50 um. The lowest
VSS TopMetal2 strap (y = 20.78 to 26.78 um) lies over the partitions. The
22 VSS TopMetal1 stubs under partition 0 end at y = 11.97 um, below the
partition's edge, so they tie the two VSS rails to each other and reach no
strap. VSS enters the row under partition 0 only at two via stacks, at
x = 15.8 um (the west strap) and x = 1,159.5 um (the channel to partition
1). The worst point lies 630.2 um and 513.4 um from them. Over that length
the current runs in the two Metal1 rails (0.44 um each, 0.153 ohm/um
together), while the drop at the via stacks themselves is 0.13 and
0.23 mV.

2 Cause
=======

The drop rose because the cells in that row draw nearly twice the current.
The 25 buffers of ``rx0_adc_data[23:0]`` and ``rx0_adc_marker`` are
``sg13g2_buf_8`` in release 1.4 and were ``sg13g2_buf_4`` in release 1.3.
Their output wires are also longer, because the partition's ADC pins now
spread from x = 566.8 to 722.3 um instead of 654.2 to 722.3 um (moved in
r36), and the top's ports moved 43.7 um west with them. Sign-off's power
gives these 25 buffers 70.1 uW (51.7 uW internal, 18.4 uW switching) against
36.0 uW (25.6 and 10.4 uW), or 58.4 against 30.0 uA at 1.2 V. The peak under
partition 0 rose 1.90 times and the current 1.95 times. Taken as one load at
the worst point, 58.4 uA through the rails gives 2.5 mV, near the reported
2.55 mV.

The larger size is the main part. Channel 1's buffers have the same longer
wires and kept ``sg13g2_buf_4``, and they draw 43.6 uW. Their peak rose
from 1.33 to 1.64 mV. The buffers of channel 0 are ``sg13g2_buf_4`` in the
placed database of r38 and ``sg13g2_buf_8`` from the clock tree stage on,
so the timing repair after the tree sized them up. The ports did not need
it. In that stage's timing report of r38, ``rx0_adc_data[8]`` meets setup
by +2.431 ns with ``sg13g2_buf_8`` and ``rx1_adc_data[8]`` by +2.417 ns
with ``sg13g2_buf_4``.

None of the other changes of release 1.4 reaches this row. No spare
cluster, shared tie cell, clock tree cell or sequencer port register stands
within 40 um of the south edge in either layout, and the grid's path is
unchanged. The total power fell, so the rise is local.

3 Figures
=========

The two releases are compared in the following table. The drops are from
each sign-off report and its ``ir/VSS.voltage.csv``, the buffer powers from
``power/instances.tsv``, the powers in mW from r33 and r38, and the
positions and wires from the final databases.

============================  =========================  =========================
Figure                        Release 1.3                Release 1.4 (r38)
============================  =========================  =========================
Top VSS drop, worst           0.115%, 1.384 mV           0.212%, 2.548 mV
Worst point                   input8005, x = 3,895 um    input7885, x = 646 um
Peak under partition 0        1.338 mV                   2.548 mV
Peak under partition 1        1.328 mV                   1.643 mV
Peak under partition 2        1.379 mV                   1.407 mV
Peak under partition 3        1.384 mV                   1.460 mV
Channel 0 port buffers        25 sg13g2_buf_4            25 sg13g2_buf_8
Their power                   36.0 uW                    70.1 uW
Their current at 1.2 V        30.0 uA                    58.4 uA
Their mean output wire        35.7 um                    84.8 um
VSS feeds of the row, x       15.8 and 1,159.5 um        15.8 and 1,159.5 um
Top VDD drop, worst           0.095%                     0.080%
Top alone, workload power     42.68 mW                   42.02 mW
Top with partitions           173.64 mW                  171.55 mW
============================  =========================  =========================

No change was made. The drop is within its limit, and with the partition's
0.034% the block's total is 0.246%, against a target of 2% per rail.
The drop in this row follows the current of its port buffers, because VSS
enters the row only at the ends of each partition's span.

4 Not checked
=============

It was not found which change of release 1.4 led the repair after the tree
to choose ``sg13g2_buf_8`` for channel 0's buffers alone. No layout was
built with them kept at ``sg13g2_buf_4``, so the row's drop with the smaller
buffers has no sign-off figure. The current density of
the gap's rails was not checked against the kit's limits. Dynamic drop and
the partition's own drop were not traced.

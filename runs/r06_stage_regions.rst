====================================
r06: regions for the register stages
====================================

1 Change
========

The plan puts each channel's register stages above its partition and the
frame bus's two stages about 1 mm in from the west and east edges. Without
guidance the placer drew the stages towards the point assembler at the
centre, as the following table of register positions in r05 shows
(the north pins of u_channel0 lie at x = 819 to 1,116 um, and each further
partition's 1,136 um to the east).

=====================  ==========  ====================
Registers              Count       Median x (um)
=====================  ==========  ====================
u_stage0               307         1,524
u_stage1               307         2,028
u_stage2               307         3,073
u_stage3               307         3,332
u_frame_pipe.west_*    144         685
u_frame_pipe.east_*    144         3,053
=====================  ==========  ====================

Run r06 placed these registers in inclusive regions, which hold only the
named registers, while the logic between them followed by wire length.

2 Result
========

Every form of the regions tried made the strip's congestion worse, as the
following table shows, so none was kept.

=====  ==============================================  =========  ==========
Run    Regions                                         WNS (ns)   Overflow
=====  ==============================================  =========  ==========
r05    none                                            -0.099     76
r06    stages over pin columns, 400 um; frame 240 um   -0.163     1,118
r06b   stages over pin columns, 600 um; frame 400 um   0.131      2,385
r06c   stages over the whole partition; frame 400 um   -1.259     6,597
=====  ==============================================  =========  ==========

The stages' wires to the assembler and sequencer then run the length of the
strip in the band below the point buffers, which is where the overflow rose.

3 Follow-up
===========

The stages stay unguided. The partition's port budget gives the top 4 ns for
the wire from each partition pin to its stage, which the present positions
meet at placement.

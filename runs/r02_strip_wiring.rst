===========================================
r02: Metal5 over the SRAMs freed for wiring
===========================================

1 Change
========

The SRAMs' macro grids now cover only their supply pins, so Metal5 straps
cross the Metal4 supply pins along the pin edge and the rest of Metal5 over
each SRAM is free for signals. At the top the global route keeps 75% of
Metal3 and 90% of Metal5, where the partition keeps 50% and 85%, and the top
is placed with routability in view at a density of 0.60.

2 Result
========

The overflow fell to about a third, as the following table shows, but 8% of
the die still asked for more tracks than detailed routing can give.

=============  =========  =========  =========  ==========
Run            WNS (ns)   TNS (ns)   Hold (ns)  Overflow
=============  =========  =========  =========  ==========
r01            -0.118     -0.139     -0.647     36,436
r02            -0.586     -1.620     -0.656     13,133
=============  =========  =========  =========  ==========

The crowded band was still the 100 um below the point buffers. Setup was
worse because routability-driven placement spread the top's logic.

3 Follow-up
===========

The strip had to be taller. The 3:1 outline ties the die's height to four
partition widths, so run r03 gives the partition the same area in a shape a
little wider than tall.

===================================================
r00: first synthesis and the number of search lanes
===================================================

1 Run
=====

Both levels were synthesized at full size from the first complete RTL with
``SEARCH_LANES`` = 12, against the slow corner's Liberty and the technology
LEF. A second run with every module kept apart gave the count of each unit
(``tools/logs/lrx_channel_units.txt`` and ``eldana_lrx_units.txt``).

2 Result
========

The counts are compared with the plan's estimates in the following table.
They exclude the SRAMs and, at the top, the four partitions.

====================================  ===========  ==========
Unit                                  Synthesized  Plan
====================================  ===========  ==========
search engine (12 lanes)              13,185       13,000
front end                             6,234        8,000
record writer                         3,676        2,000
record FIFO and hop crossing          1,699        1,500
control, skid buffers, other          2,026        1,500
**partition**                         **26,789**   **26,000**
point assembler                       6,976        4,000
sequencer and flag table              3,834        4,000
channel stages (four)                 3,900        4,000
AXI slave, registers and bridge       1,615        6,500
frame-bus pipeline                    288          2,500
**top**                               **16,690**   **22,000**
====================================  ===========  ==========

The units add up to 26,820 and 16,613, since the kept modules are optimised
apart. The partition has 5,063 registers and the top 4,089. The top's frame-bus
estimate counted the repeaters of 4.35 mm of bus, which come with placement
and are not in the synthesized count.

3 Choice of SEARCH_LANES
========================

A lane costs 458 to 526 cells, so 11 lanes would give about 26,300 cells,
which is nearer the 26,000 estimate than 12 lanes (26,789). The number of
lanes also sets the pixel time, ceil(8192 / L) cycles, and the blanking run
must finish within 50,000 core cycles while searching its first 32 pixels at
the shortest sustained hop period. At 12 lanes that run takes 49,618 cycles
(bench run ``test=blanking``), of which 21,856 are the 32 searches; at 11
lanes those would take 23,840, the hop period would grow from 86 to 94
cycles, and the run would end above 51,000 cycles.
``SEARCH_LANES`` therefore stays at 12, 3% over the estimate, and each lane
adds search throughput.

4 Floorplan
===========

The partition's outline was re-derived from 26,824 cells (the count of the
run that r04 used) at 62% and 20 um2 a cell: (26,824 x 20 + 235,850) / 0.62 =
1.25 mm2, placed as 1,116.00 x 1,118.88 um (r05). The top's strip follows
from the die's 3:1 ratio once the partition row is fixed, and is 383 um high,
more than the 290 um that the top's own cells need (r03).

========================================
R01 Slice, first synthesis and placement
========================================

The first full-size run of ``miu_slice`` took the RTL with
``SUBBANK_QUEUE_DEPTH`` = 4 from synthesis to detailed placement at 909 ps.

1 Result
========

Synthesis gave 10,796 cells, 3,620 of them registers, against the planned
22,000. The floorplan generator sized the outline from that area at 54%
utilization (124.0 x 123.9 um) and placed the four macros as two mirrored pairs
along the south edge. Timing after detailed placement at the slow corner, with
scan flops, clock gates, 5% derates and 27 ps of setup uncertainty, is shown
in the following table.

=====================  ===========  =======  ====================
Stage                  Setup WNS    TNS      Hold (fast, ideal)
=====================  ===========  =======  ====================
Global placement       +109.2 ps    0        not timed
Detailed placement     +108.9 ps    0        -14.3 ps
=====================  ===========  =======  ====================

The worst path was ``g_subbank[n].macro_ce_q`` to ``credit_queue[n]``, three
stages against the 682 ps output budget. The hold misses were at the macro
inputs, as expected before the clock tree.

2 Decision
==========

The synthesized counts by unit were 2,050 cells a sub-bank, 1,129 for the
return unit, 464 for MBIST and 302 for the input crossbar. Depths 2 and 3 are
shorter than the 4-cycle sub-bank credit loop, so only depths 4 to 6 are
allowed, and a deeper queue only adds credits, so both throughput figures hold
at every allowed depth. Depth 6 brings the slice nearest the plan, and it was
set in the next commit. The slice stays about 40% under its estimate at depth
6, and nothing was added to reach the size.

======================================
R03 Slice, first GDS and full sign-off
======================================

``miu_slice`` at ``SUBBANK_QUEUE_DEPTH`` = 6 went from RTL to GDS and its
timing views in about 3 minutes, and the sign-off command then ran every check
on it in 19 minutes. The run used a scratch copy of the sign-off configuration
that named one bench run (``test=power_workload``), because the design
description did not exist yet.

1 Layout by stage
=================

Synthesis gave 13,282 cells, 4,812 of them registers (sign-off's count of
the same netlist, without buffers and ties, is 13,278). Against R01 at depth 4,
two more entries in each of the sixteen queues added 1,192 registers and
2,486 cells, close to the plan's 1,500 cells a step of depth.

The flow's own figures by stage are given in the following table (setup at the
slow corner, hold at the fast corner).

=====================  ===========  ======  ========  =======  ============
Stage                  Setup WNS    TNS     Hold      Cells    Utilization
=====================  ===========  ======  ========  =======  ============
Global placement       +108.5 ps    0       -5.7 ps   15,331   54.0%
Detailed placement     +108.9 ps    0       -5.6 ps   15,336   55.8%
Clock tree             +17.9 ps     0       +1.6 ps   19,398   57.8%
Global route           +13.3 ps     0       +10.0 ps  22,273   59.3%
Final, extracted       +17.8 ps     0       +5.3 ps   22,273   59.0%
=====================  ===========  ======  ========  =======  ============

Global routing had no overflow, and detailed routing ended with no DRC or
antenna violation. The tree has 465 buffers, 208 to 221 ps of insertion delay
and 12.5 ps of skew. The hold repair added 6,464 buffers, most of them on
scan-in paths.

2 Sign-off
==========

The verdict was SIGNOFF FAIL. Timing, clocks, electrical, placement, routing,
DRC, LVS, equivalence, crossings, power and IR drop passed. The main figures
are given in the following table.

==========================  ==================
Figure                      Value
==========================  ==================
Setup slack (slow)          +42.8 ps
Hold slack (worst, TT)      +3.1 ps
Clock skew / port skew      26 ps / 19 ps
Clock slew                  36.5 ps
Power at the workload       18.78 mW
IR drop (limit 0.4%)        0.205%
DRC markers judged          0
==========================  ==================

The failing checks and their causes are given in the following table.

===========  ========================================  =====================================================
Check        Figure                                    Cause
===========  ========================================  =====================================================
coverage     lines 82.6%, branches 66.7%               only the power workload ran, so MBIST was not reached
mutants      14 of 30, 11 of 20                        the same single run
gatesim      both netlists, at 2 ns from random start  RTL assertions judged state before the reset synchronizers had cleared
record       no row                                    no recorded run yet
===========  ========================================  =====================================================

3 What followed
===============

The design descriptions now list every bench run for both levels. The bench
drives each reset high at time 0 and low before the first clock edge, so the
synchronizers clear asynchronously and no assertion sees a random state. The
macro power check compares each macro's own power with its stated figure; the
switching power of the nets that a macro drives (0.07 to 0.11 mW) is shown
beside it.

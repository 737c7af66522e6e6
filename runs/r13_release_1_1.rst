=====================================================
R13 Setup Margin, Final Netlists with Delays, Release
=====================================================

R13 and R14 are ``make signoff`` on fresh clones of commits 18368ee and
740b52f, into an empty build folder, with HOME set to an empty folder and no
environment beyond PATH, with the release bars on both levels. They follow
two changes made after release 1.0. The top's setup margin, which the input hold margin of
R10 had cut from +48.0 to +30.8 ps, is raised to +43.3 ps at its cause, and the
final-netlist MBIST and TAP simulations now run every test with delays at
both corners, which found three bench checks stricter than the interface.
The slice is the frozen design of R08, and its layout and figures are
unchanged.

1 Setup Margin of the Top
=========================

In the flow's mission-mode view ``scan_en`` is left free, so that shift
paths get hold repair. Its enable tree into the slices' ``scan_en`` pins was
therefore timed at the core clock, and it stood as the worst setup path of
every repair in the flow. After the tree it missed by 38.3 ps, and the
repair, finding a miss of over 4% of the period, did not spend more area to
close the other paths further (the tree step's log).

Sign-off holds ``scan_en`` constant in both modes, so this path does not exist
there, but in the flow it kept every repair on one endpoint that it could not
close, while the core paths were repaired only to zero slack. Which core path
came out worst then depended on which cells the hold repair at the ``clk``
inputs happened to move, which is why the input hold margin of R10 cost
17 ps of setup.

Commit 1cf0236 times ``scan_en``, where the flow leaves it free, over eleven
cycles of the capturing clock (its 10 ns shift period), with its hold at the
launch edge, and lets the repair keep 20 ps of setup in hand. Sign-off reads
the same constraints file with ``scan_en`` held and sees no exception. Three
variants ran in a working build from the placement of release 1.0, and their
flow figures are given in the following table with those of release 1.0 and
of R13's clean build.

===========================  ============  ============  ============  ============  ============
Worst setup slack (flow)     release 1.0   margin alone  first try     working       R13
===========================  ============  ============  ============  ============  ============
after placement              +38.8 ps      +38.8 ps      +70.4 ps      +70.4 ps      +86.0 ps
after the tree               -38.3 ps      -22.7 ps      +24.2 ps      +22.9 ps      +29.0 ps
after global routing         +9.6 ps       +13.4 ps      +47.1 ps      +45.0 ps      +40.9 ps
final                        +19.3 ps      +26.2 ps      +42.1 ps      +54.8 ps      +34.0 ps
===========================  ============  ============  ============  ============  ============

The margin alone left the ``scan_en`` path worst and gained 7 ps. The first
try of the exception gave its hold multiplier in cycles of the launching
clock, so the hold check of ``scan_en`` into the ``aclk`` registers moved
ten ``clk`` cycles against their 1,818 ps period, and the flow read a hold
slack of -8,660 ps there. Both multipliers now count cycles of the capturing
clock. The working build of the final constraints gave +59.0 ps of setup and
+9.3 ps of hold in a partial sign-off, and the record was first renewed from
it (commit 8b7f6cc). Its placement, however, had been sized and repaired
under the first try's constraints: the placement stages were keyed on their
databases and not on the constraints they read, so only synthesis and the
tree ran again. The clean build of R13 repairs its placement under the final
constraints and gives +43.3 ps. Commit d7dcef8 keys every layout stage on
its constraints file too, and commit 740b52f renews the record from R13's
layout.

The R13 layout gives the sign-off and flat figures in the following table.

=======================================  ==========================  ==========================
Figure                                   release 1.0 (R11)           R13
=======================================  ==========================  ==========================
sign-off setup slack, SS                 +30.8 ps                    +43.3 ps
sign-off hold slack, worst corner        +9.6 ps                     +7.9 ps
flat setup slack, SS                     +23.7 ps                    +45.6 ps
flat hold slack, FF (func, shift)        +5.6 ps, +5.6 ps            +5.6 ps, +3.8 ps
flat hold slack, SS                      +16.1 ps                    +16.1 ps
skew across the levels, SS and FF        55.0 ps, 40.4 ps            80.0 ps, 34.4 ps
SLVT share of the top's cells            12.95%                      8.70%
cells of the top's final layout          52,815                      52,501
power                                    117.41 mW                   117.48 mW
=======================================  ==========================  ==========================

The setup slack stays 4.7 ps under R10's before the input hold margin. The
flow keeps 20 ps in hand in its own view, which reads about 9 ps short of
sign-off here, and a larger margin was not tried. The worst setup path of
sign-off is now ``rd_ready`` into the write port of
the low register file of reorder lane 1, whose typical-only view carries the
wider derate, where it was inside the descriptor expander before. The flat
hold at FF in func mode is that of the ``wr_data`` inputs of R10's record,
which keep their margin. The skew at SS grew because the register files'
read clocks now arrive up to 41 ps before the median of the top's registers,
at 383.1 ps against 424.4 ps; the flow aims them 5 ps ahead by its
placement estimate.

2 Final Netlists with Delays
============================

The TAP test, a fault in sub-bank SRAM 13, a fault in register file 5 and
the fault walk over all 24 macros now run on the routed netlists of both
levels with delays at SS and FF, by the method of the record "Top bench on
the final netlists of both levels". The walk is split into four runs of
16 steps, so that the 14 runs go eight side by side. The first runs with
delays failed three bench checks, each stricter than the interface.

1. MBIST start count. At SS, on the layout of release 1.0, 4 of the 70
   tests of the walk held ``req_ready`` low for 5,137 cycles, against 5,133
   to 5,136. The harness
   puts each clock's register edges on the bench's edges, so at the pins
   ``jtag_tck`` comes later against ``clk`` by the ``clk`` latency less its
   own (270 ps at SS, 162 ps at FF), and the bench counted from a
   ``jtag_tck`` edge that the pins had not yet seen. The interface counts at
   the pins. A first fix delayed ``jtag_tck`` together with ``clk`` in the
   harness. It moved the TCK registers 639 ps later against the core
   registers, and most tests then held 5,137 cycles (16 of the first 20 of
   each walk run), so it was dropped. The bench now starts the count at the pin, from the
   latency difference that the check passes it (commit 90dcc64).
2. Port readies at a core reset. In the single sub-bank fault's 38 core
   resets at random points of a status capture, ``req_ready`` and
   ``wr_ready`` were still high at the first ``clk`` sample after the fall
   in 7 and 5 of them at SS. The interface lets a transfer at that edge
   complete or not, and the bench now checks the readies from the second
   sample.
3. Data outputs at a core reset. ``rd_data`` and the other data outputs
   were not yet 0 at the second sample in 8 resets at SS. Their registers
   take the reset synchronously, from a synchronizer that asserts it at once,
   so a fall just before an edge clears them one edge later. The interface
   now states that they are cleared at the first or second ``clk`` edge after
   the fall, and the bench checks them from the third sample.

The RTL runs are unchanged by these edits: the bench passed 16 of 16 items,
coverage 3 of 3, and the mutants check kept the same two survivors. The
R13 results are in the final-netlist record.

3 Hand-off Read-back
====================

The hand-off's timing read-back gives the slice 16.2 ps of setup at SS, where
sign-off gives 42.8 ps. The same views (netlist, SPEF, resolved constraints
and Liberty of the slow corner) read in OpenSTA give 41.0 ps on the same
worst path, from ``macro_ce_q`` of sub-bank 1 to ``credit_queue[1]``. The
layout tool takes the latency of the output delay's reference pin with the
early derate and removes 7.6 ps of pessimism, where OpenSTA takes it late
and removes none, so the two differ by 24.8 ps on this path.

4 Release Runs
==============

R13 ran at commit 18368ee on 15 cores, from 21:44 to 23:21 (97 minutes),
beside R14 from 22:39 on. Both levels gave SIGNOFF PASS with the release
bars, the ``record`` check passed (19 of 19 figures of the slice, 20 of 20 of
the top, against the figures of the working build), and every project check
and its failing case passed. The run then stopped in the hand-off.

::

   SIGNOFF PASS miu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jubbah_miu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   HANDOFF FAIL: doc/pin_order.rst is not the table of the final DEF, run make pin-order-doc

The committed pin order document had been drawn from the working build's
DEF, whose placement differed (section 1). Commit c045d30 draws it again
from R13's final DEF, and 740b52f renews the top's record from a partial
sign-off of R13's layout in its clone, which is why the slice's hand-off
manifest of R13 names its commit with changes.

The project's checks gave the results in the following table.

========================================  ==============================================
Check                                     Result
========================================  ==============================================
flat timing, func and shift, SS and FF    pass, setup +45.6 ps, hold +16.1 ps (SS),
                                          +5.6 ps (FF, func), +3.8 ps (FF, shift)
clock skew across the levels (100 ps)     80.0 ps at SS, 34.4 ps at FF
scan shift                                pass, 20 chains, 29,788 flops; slice 4 chains of 1,203
four-state reset check                    pass, 19 outputs (599 bits) known for 256 cycles
SLVT share (35%)                          8.70% at the top, 0.27% in the slice, 3.40% overall
IR maps at 1.25 times the virus power     top 1.688% VDD, 1.742% VSS; slice 0.256% VDD, 0.241% VSS
top current balance                       pass, 167.8 mA = 4 x 26.8 + 36.9 + 23.6 mA per rail
macro power                               pass, 4 slice and 8 top macros within 2% of stated
final-netlist TAP and MBIST               pass, 15 runs (every test with delays at SS and FF,
                                          the walk once more without)
held pin order, final DEF                 pass, 1,102 north and 157 south pins
========================================  ==============================================

R14 ran at commit 740b52f on 15 cores, from 22:39 to 00:10 (91 minutes),
beside R13 until 23:21 and a CI trial, and ``make signoff`` ended with exit
0. Both levels gave SIGNOFF PASS with the release bars and the record
compared (19 of 19 and 20 of 20), the final DEF of the top has R13's
checksum, every sign-off figure and every line of the project's checks
equals R13's, and the 15 final-netlist runs gave the same verdicts and
misses. The hand-off built and read back the 17 views of the slice and the
18 of the top, and refused the damaged views of its failing case.

::

   SIGNOFF PASS miu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jubbah_miu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS: 4 runs, every slack positive, skew at most 100.0 ps
   GATESIM PASS: 15 runs of jubbah_miu_tb on the final netlists
   PIN ORDER PASS: build/jubbah_miu/results/asap7/jubbah_miu/base/6_final.def: 1102 north and 157 south pins in the held order, edges and layers
   HANDOFF miu_slice: 17 views at commit 740b52ff5c9f, manifest build/handoff/miu_slice/manifest.txt
   HANDOFF jubbah_miu: 18 views at commit 740b52ff5c9f, manifest build/handoff/jubbah_miu/manifest.txt

Release 1.1 rests on this run. Its open items are the two mutants listed in
signoff/pending (``top_mutant_17`` and ``top_mutant_21``, 28 of 30 caught
against the bar of 85%), and nothing is open in sign-off. A fresh clone of
740b52f with an empty HOME also passed ``.ci/run`` in 14 minutes, beside
R14.

=========================================
R15 Register File Clock Aim, Release 1.2
=========================================

R15 is ``make signoff`` on a fresh clone of commit b569862, into an empty
build folder, with HOME set to an empty folder and no environment beyond
PATH, with the release bars on both levels. It follows one change to the
top's flow made after release 1.1: the clock pins of the eight register
files are now padded to their aim after the tree is built. The RTL, the
constraints and the slice are those of release 1.1, and the slice's layout
and figures are unchanged.

1 Register File Clock Aim
=========================

The register files join the clock tree after it is built. Each of their 16
clock pins gets a buffer of its own beside it, fed from an inner net of the
tree, and the flow aims each pin 5 ps ahead of the median clock arrival at
the top's registers, by its placement estimate. Release 1.1 took, for each
pin, the tap among the twelve nearest that came nearest the aim. The taps
lie a stage or more apart, so the pins arrived from 24 ps early to 46 ps
late in the flow's estimate (442.4 to 512.4 ps against an aim of 466.5 ps,
in the tree step's log of R14).

After routing, R14's flat timing put the read clock of the low register file
of reorder lane 0 at 383.1 ps at SS, against a median of 424.3 ps over the
top's registers, and that pin was the earliest sink of the whole block: the
skew across the levels, 80.0 ps at SS, ran from it to the latest SRAM clock
pin of slice 1 (463.1 ps). Without it the earliest sinks were the slices'
registers at 405.9 ps. The same clock is the capture clock of the worst
setup paths of sign-off, from ``rd_ready`` into the read address of the
register files, so an early file clock also cost setup.

Commit 1bb39cf judges each tap by the error left once it is padded, since an
early tap can be padded and a late one cannot, and then puts pad buffers of
about 15 ps (``BUFx6f``) ahead of the pin's own buffer, one at a time, while
each brings the pin nearer its aim. In the tree step of the change's
working build, 15 pad buffers went to 8 pins, and the 16 pins ended at
466.7 to 488.6 ps in the flow's estimate. The latest two had met their aim
within 8 ps when they were padded; pins handled after them then tapped the
same branch (three pins hang on the first pad of the high file of lane 0),
and the added load delayed them.

Two variants ran in working builds from the placement of R14's clean
build: the change alone, and the change with the flow's setup margin
raised from 20 to 35 ps. The second also redoes the placement, since the
margin is read at the floorplan. Their figures are given in the following
table with R14's.

==========================================  ============  ============  ============
Figure                                      R14           change alone  margin 35 ps
==========================================  ============  ============  ============
worst setup slack after the tree (flow)     +29.0 ps      +38.8 ps      +35.0 ps
worst setup slack after global routing      +40.9 ps      +70.6 ps      +49.4 ps
worst setup slack, final (flow)             +34.0 ps      +75.3 ps      +79.5 ps
hold buffers, tree and global routing       1,337, 1,864  1,180, 1,535  889, 2,115
sign-off setup slack, SS                    +43.3 ps      +80.3 ps      +60.4 ps
sign-off hold slack, worst corner           +7.9 ps       +8.7 ps       +10.0 ps
flat setup slack, SS                        +45.6 ps      +81.7 ps      +66.3 ps
skew across the levels, SS and FF           80.0, 34.4    59.1, 31.5    59.0, 42.8
register file read clocks after routing     383.1 to      403.3 to
(SS, top's register median)                 448.8 (424.3) 429.3 (422.1)
==========================================  ============  ============  ============

The figures of the variants come from partial sign-off runs (parasitics,
timing and power) and the flat timing of func mode; R14's from its full run.
The change alone gained 37 ps of setup at sign-off and cut the skew by
21 ps. The larger margin gave less setup at sign-off on its new placement,
and it was dropped. The first variant's layout is the one that a clean
build of 1bb39cf makes, and commit b569862 renews the top's record from a
partial sign-off of it (setup moved beyond the record's 2%).

2 Release Run
=============

R15 ran at commit b569862 on 15 cores, from 01:17 to 02:43 (85 minutes),
with no other run beside it, and ``make signoff`` ended with exit 0. Both
levels gave SIGNOFF PASS with the release bars, and the ``record`` check
passed (19 of 19 figures of the slice, 20 of 20 of the top). The tree step
repeated the working build exactly (the same pads, +38.8 ps, 1,180 and 1,535
hold buffers), and the top's final DEF has the checksum of the pin order
document of 46db02b (b8d793567dd1ae10). The hand-off built and read back the
17 views of the slice and the 18 of the top, and refused the damaged views of
its failing case.

::

   SIGNOFF PASS miu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jubbah_miu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS: 4 runs, every slack positive, skew at most 100.0 ps
   GATESIM PASS: 15 runs of jubbah_miu_tb on the final netlists
   PIN ORDER PASS: build/jubbah_miu/results/asap7/jubbah_miu/base/6_final.def: 1102 north and 157 south pins in the held order, edges and layers
   HANDOFF miu_slice: 17 views at commit b569862e3c43, manifest build/handoff/miu_slice/manifest.txt
   HANDOFF jubbah_miu: 18 views at commit b569862e3c43, manifest build/handoff/jubbah_miu/manifest.txt

The sign-off figures of the top are given in the following table with those
of R14. The slice's are R08's, unchanged.

=======================================  ==========================  ==========================
Figure                                   R14 (release 1.1)           R15
=======================================  ==========================  ==========================
sign-off setup slack, SS                 +43.3 ps                    +80.3 ps
sign-off hold slack, worst corner        +7.9 ps                     +8.7 ps
sign-off IR drop, VDD and VSS            1.35%, 1.39%                1.35%, 1.39%
power                                    117.48 mW                   117.53 mW
cell area of the top                     7,750 um2                   7,751 um2
cells of the top's final layout          52,501                      52,491
SLVT share of the top's cells            8.70%                       11.42%
DRC markers in stock rule classes        227,505 in 16 rules         227,387 in 17 rules
mutants caught, all and control          28 of 30, 20 of 20          28 of 30, 20 of 20
=======================================  ==========================  ==========================

The worst setup path of sign-off is still ``rd_ready`` into the read
address of a register file (lane 0's high file), now at +80.3 ps, and the
next group, from ``u_slice0`` into the descriptor expander's credit
registers, is at +83.0 ps. The repair at global routing swapped more cells to
SLVT than in R14 (5,995 against 4,569), within the 35% limit. The DRC deck
ran on the same 331 windows; one marker of GATE.ACTIVE.S.4 at (296.50,
230.47) um is new, a class that sign-off counts among those that stock blocks
break too, so the top now has markers in 17 such rules and none outside them.

The project's checks gave the results in the following table.

========================================  ==============================================
Check                                     Result
========================================  ==============================================
flat timing, func and shift, SS and FF    pass, setup +81.7 ps, hold +16.1 ps (SS),
                                          +5.6 ps (FF, func), +4.8 ps (FF, shift)
clock skew across the levels (100 ps)     59.1 ps at SS, 31.5 ps at FF
scan shift                                pass, 20 chains, 29,788 flops; slice 4 chains of 1,203
four-state reset check                    pass, 19 outputs (599 bits) known for 256 cycles
SLVT share (35%)                          11.42% at the top, 0.27% in the slice, 4.41% overall
IR maps at 1.25 times the virus power     top 1.688% VDD, 1.742% VSS; slice 0.256% VDD, 0.241% VSS
top current balance                       pass, 167.9 mA = 4 x 26.8 + 37.0 + 23.6 mA per rail
macro power                               pass, 4 slice and 8 top macros within 2% of stated
final-netlist TAP and MBIST               pass, 15 runs (every test with delays at SS and FF,
                                          the walk once more without)
held pin order, final DEF                 pass, 1,102 north and 157 south pins
========================================  ==============================================

The skew at SS now runs from the low register file of lane 0 (403.3 ps) to
the latest SRAM clock pin of slice 1 (462.4 ps). The read clocks of the
register files lie from 19 ps before to 7 ps after the median of the top's
registers (422.1 ps), against 41 ps before to 24 ps after in R14.

The final-netlist runs passed with 698 timing-check misses, against 602 in
R13 and R14 (record "Top bench on the final netlists of both levels"). To
place them, each of the 14 runs with delays was run again on R15's netlists
with a copy of the bench that prints each fall of ``rst_core_n`` (the copy
was not committed). Of the misses, 688 lie from 0 to 0.72 ns after a fall,
at registers that take the core reset synchronously, and the other 10 lie at
the first stages of two synchronizers, which sample their asynchronous
inputs at any phase by design: 9 at ``u_mbist_top.u_start_sync.stage1_q``
and, new in R15, 1 at ``u_reset_ctrl.u_trst_sync.stage1_q``, the
``jtag_trst_n`` synchronizer, in the TAP test at SS. The TAP test at SS has
84 misses where R13 had 6: 80 of them lie at one core reset at 125,201.5 ns,
on the ``valid_q`` registers of the four reorder lanes, whose reset now
arrives closer to the edge that follows the fall.

Release 1.2 rests on this run. Its open items are the two mutants listed in
signoff/pending (``top_mutant_17`` and ``top_mutant_21``, 28 of 30 caught
against the bar of 85%), and nothing is open in sign-off.

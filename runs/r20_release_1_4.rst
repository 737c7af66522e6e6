==========================
R20 Release 1.4
==========================

R20 is ``make signoff`` on a fresh clone of commit 9e4ea3c, into an empty
build folder, with HOME set to an empty folder and no environment beyond
PATH. It rebuilt both levels of release 1.2 and release 1.3's ECO of the top,
ran the spare stages on the routed slice and top (Jubbah-MIU Specification,
section 14; record R19), signed off both levels with spares with the release
bars, ran the project's checks on the two databases with spares and built
the hand-off views from them. It ran on 15 cores from 14:37, gave SIGNOFF
PASS for both levels by 15:30, and stopped at 15:31 in the project's scan
check of the top, when the machine's disk filled with the build folders of
earlier runs (the compiler could not write its header file). Once those
folders were removed, the two remaining lines of the ``signoff`` recipe (the
project's checks, and the hand-off), as ``make -n signoff`` prints them, ran
again in the same clone and build folder on the same commit, from 15:49 to
16:19, and ended with exit 0. The whole took 85 minutes of running. A first
resumption at 15:39, which passed the two lines to make as an option,
stopped at once, since the option reached the simulator's own make, and ran
no check.

Three attempts came before it, each on a clean clone.

1. On commit 2763cfd, the run stopped after 6 minutes at the top's pin
   placement. The slice's and the top's lines ran side by side under one
   parallel make, and the flow's stages of one call then ran at once, so pin
   placement read the global placement before it was written. Commit 8bf3655
   runs each step of the two lines one stage at a time.
2. On commit 8bf3655, both levels gave SIGNOFF PASS with the record (the
   figures below, which R20 repeats) and the project's checks passed up to
   the sort of the final-netlist timing-check misses. It failed on 3,808
   misses at the tied spare registers, each within 4 ps of a run's start,
   where the tie nets settle from the unknown start state. The sort now
   allows such misses at ``spare_c*`` registers within 10 ps of the start,
   and fails on one moved past it (``runs/check_gatesim.rst``). The rest of
   the steps, run on that build with the fix, passed but for the hand-off:
   its read-back counted the spares' open outputs as drivers without
   parasitics (572 in the slice against a bound of 0.5% of the nets), and
   the pin order document named release 1.3's DEF. Commit 9e4ea3c counts
   open spare outputs apart and carries the document of the top with
   spares.
3. On commit cf6f872, which had the first fix only, the run was stopped
   after 3 minutes for the second.

1 Plan
======

Every logic cell of each level has a whole cluster of 26 spares and two tie
cells within the stated distance: 25 um in the slice and 45 um at the top,
the shortest in steps of 5 um whose cover fits within 3% of the logic cells.
Further clusters go where they most lower the squared distances from the
logic cells to their nearest cluster. Every spare input is tied at its level
of lowest leakage, the spare registers' clock and scan pins too, and every
spare output is open.

==================================  ==============  ==============
Figure                              Slice           Top
==================================  ==============  ==============
clusters (to cover, for density)    22 (20, 2)      51 (48, 3)
cells added                         616             1,428
share of the level's logic cells    2.77%           2.72%
tie nets                            44              102
nets rerouted                       75              197
worst distance to a whole cluster   23.95 um        43.15 um
==================================  ==============  ==============

The stage's databases equal those of the working runs of R19 exactly.

2 Sign-off
==========

Both configurations gave SIGNOFF PASS with the release bars, the record
compared and the ``[frozen]`` tables on release 1.2's slice and release
1.3's top. The lock check was not applicable, since a clean clone has no
lock folder beside it; the same limit files passed it in R19's runs in the
working checkout. The outputs, without the lock line, are in
``runs/excerpts/``.

=======================================  ==============  ===================  ==========
Configuration                            Verdict         Record               Time
=======================================  ==============  ===================  ==========
``miu_slice_spare``                      SIGNOFF PASS    19 of 19 figures     13 min
``jubbah_miu_spare``                     SIGNOFF PASS    20 of 20 figures     33 min
=======================================  ==============  ===================  ==========

The frozen checks gave these lines:

::

    PASS  frozen       8 of 8 items passed, 78 s
            note: netlist: frozen.except allows 616 changes
            note: clock_tree: frozen.except allows 22 changes
    PASS  frozen       8 of 8 items passed, 258 s
            note: netlist: frozen.except allows 1428 changes
            note: clock_tree: frozen.except allows 51 changes
    SIGNOFF PASS miu_slice_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS jubbah_miu_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults

The figures before and after the spares are given in the following table.
The start figures are release 1.2's slice and release 1.3's top from R18.
Setup is at SS, hold for each corner over both modes unless a mode is named.

=============================  ============  ============  ============  ============
Figure                         Slice start   Slice R20     Top start     Top R20
=============================  ============  ============  ============  ============
setup slack, SS                +42.8 ps      +41.5 ps      +80.0 ps      +79.1 ps
hold slack, SS                 +5.7 ps       +7.0 ps       +26.3 ps      +26.3 ps
hold slack, TT                 +3.1 ps       +4.1 ps       +16.2 ps      +16.2 ps
hold slack, FF func            +3.8 ps       +2.9 ps       +8.7 ps       +8.7 ps
hold slack, FF shift           +3.8 ps       +2.9 ps       +7.7 ps       +7.9 ps
clock skew at registers        26.3 ps       26.3 ps       36.7 ps       36.7 ps
power                          18.780 mW     18.782 mW     117.53 mW     117.54 mW
leakage                        33.32 uW      33.78 uW      129.9 uW      131.0 uW
IR drop (sign-off)             0.205%        0.205%        1.394%        1.394%
DRC markers in stock classes   17,969        18,084        227,393       227,566
=============================  ============  ============  ============  ============

The slice's hold at FF fell by 0.9 ps where the tie nets run beside the
paths from its input ports. The DRC markers that the spares brought lie in
classes that stock blocks break too, which sign-off does not judge: the
slice's 115 new markers (80 ``LIG.LISD.S.7``, 20 ``V0.S.1``, 8 ``M1.S.2``, 7
``LIG.S.4-5``) each lie within 0.9 um of a spare cell.

3 Project Checks
================

The project's checks ran on the databases with spares, their sign-off
outputs and release 1.3's patched sources, each with its failing case, and
gave the lines in the following table.

==========================  =====================================================================
Check                       Result
==========================  =====================================================================
spare coverage              slice 22 clusters, 616 spares (2.77%), worst 23.95 um, mean 13.08 um;
                            top 51 clusters, 1,428 spares (2.72%), worst 43.15 um, mean 22.66 um;
                            each fails on a cluster moved 200 um and on a spare output on a net
spare mapping               top: release 1.3's 19 cells on 6 clusters, longest new wire 192.3 um;
                            slice: the stated change of 11 cells on 3 clusters, longest 30.5 um
macro power                 4 SRAMs of the slice and 8 register files of the top within 2% of
                            their stated power; each fails on a macro with the kit's power added
scan shift                  4 chains of the slice (4,812 flops) and 20 of both levels together
                            (29,789 flops), 256 bits each, no mismatch; 22 and 51 spare
                            registers outside the chains
four-state reset            19 outputs (599 bits) known in each of 256 cycles after reset, on the
                            patched RTL
SLVT share                  top 11.11%, slice 0.27%, design 4.29%, against 35%
flat timing                 setup +81.61 ps SS, hold +15.65 ps SS, +5.40 ps FF func, +4.05 ps FF
                            shift; skew 59.11 ps SS, 31.53 ps FF, against 100 ps
IR maps                     top 1.688% VDD, 1.742% VSS, against 2.5%; slice 0.256% VDD,
                            0.241% VSS, against 0.5%
current balance             167.92 mA = 4 x 26.83 + 37.01 + 23.59 mA, both rails
held pin order              1,102 north and 157 south pins of the top's DEF in the held order
final-netlist simulation    15 of 15 runs pass; 4,505 timing-check misses: 687 within 909 ps
                            after a core reset fall (169 to 721 ps), 10 at two synchronizer
                            first stages, 3,808 at the tied spare registers within 4 ps of a
                            run's start; the sort fails on a moved miss and on a spare
                            register's miss moved past the start
global-route overflow       slice 3 tracks, top 39 tracks (flows); ECO's, slice's and top's spare
                            routes 0 tracks
hand-off                    17 views of the slice and 18 of the top, each manifest naming the
                            spare stage as the origin; the read-back counts 572 and 1,326 open
                            spare outputs apart from 5 and 49 nets without parasitics
==========================  =====================================================================

Flat timing across both levels and the IR maps are given before and after
the spares in the following table; the start figures are R18's, on release
1.3's top and release 1.2's slice.

===================================  ==============  ==============
Figure (project checks)              R18             R20
===================================  ==============  ==============
flat setup slack, SS                 +81.64 ps       +81.61 ps
flat hold slack, SS                  +16.08 ps       +15.65 ps
flat hold slack, FF func             +5.59 ps        +5.40 ps
flat hold slack, FF shift            +4.01 ps        +4.05 ps
flat skew, SS and FF                 59.11, 31.53    59.11, 31.53 ps
IR map, top VDD and VSS              1.688, 1.742%   1.688, 1.742%
IR map, slice VDD and VSS            0.256, 0.241%   0.256, 0.241%
current balance                      167.91 mA       167.92 mA
===================================  ==============  ==============

4 Not Run
=========

The bench's traffic, AXI4-Lite, reset, power and STATUS clear tests did not
run on the final netlists with delays; sign-off ran every bench run on them
without delays. DRC ran on the sampled windows only, and LVS traced metal to
the cells' pins without devices. No metal-only change was made with the
spares; the mapping report is the evidence that the plan serves one.

=========================================
R19 Spare Cells, Development Runs
=========================================

R19 names the working runs that built the spare stages of release 1.4 on a
copy of R18's build folder, whose databases are those that a clean build of
release 1.3 makes. The plan, the mix and the targets are given in Jubbah-MIU
Specification, section 14.

1 Plan
======

Each level gets clusters of one mix, 26 spares and a tie cell of each level.
``scripts/spare_plan.py`` covers every logic cell of the start database with
a whole cluster within the stated distance and then adds clusters where they
most lower the squared distances from the logic cells to their nearest
cluster. ``flow/common/spare_cells.tcl`` creates each cluster at its centre,
legalizes the new cells with every start cell locked, and routes the tie nets
alone. The first greedy cover, which took the centre that covered the most
cells still open, needed 59 clusters at the top at 40 um (2.9% with a cluster
of 26 cells), with pairs of centres 2 um apart. Serving first the cell with
the fewest possible centres, and dropping redundant centres, gave 58, so the
distance was derived again (section 14.4): the cover needs 82, 65 and 44
clusters at 35, 40 and 45 um, and 37 and 20 in the slice at 20 and 25 um.

2 Spare Registers on the Clock Tree
===================================

The first stage put each spare register on a clock leaf, since a register
with a tied clock might fail sign-off's check that every register pin is
clocked. It took the leaf of the nearest register whose sinks all kept 15 ps
of hold. In the slice, with a reach of 30 um and free-running leaves first,
the stage's report gave these lines for the first and second trial, against
64.3 ps at the slow corner before:

::

    clock_pin_slew 68.0 at spare_c01_00_sdfhx1/CLK
    clock_pin_slew 78.0 at spare_c03_00_sdfhx1/CLK

Only 8 of the slice's 78 leaves with that hold margin run free of a clock
gate. With the nearest leaf of any kind within 8 um, widened in steps where
none was in reach, the slice's slew and hold returned to their start values,
but at the top 26 of the 51 clusters have no register within 8 um: the strip
under the slices and the north and south edges hold only port buffers and
repeaters. The longest stub reached 203 um, and the top's report gave:

::

    worst slack min -0.4
    clock_pin_slew 139.9 at spare_c08_00_sdfhx1/CLK

against +8.3 ps and 64.7 ps before. A sign-off run of the slice with one
spare register's clock moved onto its tie net, limited to the structure and
constraint checks, passed both:

::

    PASS  structure    6 of 6 items passed, 26 s
    PASS  constrained  19 of 19 items passed, 255 s

So every spare register now has its clock and scan pins tied, at the levels
of lowest leakage (clock and scan enable high, data and scan input low), and
the clock trees are those of the start databases. The frozen check still
counts each spare register as a change of the clock tree, which the
``spare_`` exception covers.

3 Mix
=====

The first mix held 24 spares, and the distances above were found with it.
It was widened by ``AO332x1`` and ``OA332x1``, the third and fifth most used
types of the top's synthesized netlist and the fourth of the slice's, to 26
spares, and the plan's target share rose from 2.5 to 2.7% to keep the same
cluster counts, 22 and 51. A centre needs free sites for three clusters'
width, so the wider cluster raised the top's cover at 45 um from 44 to 48
clusters, and its density clusters fell from 7 to 3.

4 Results
=========

The stage took about one minute on each level. Legalization moved each new
cell by 5.4 um at most, and the incremental routes ended with no overflow
and no violation. The stage reports of the final databases give the
following figures.

=====================  ===========  ===========  ===========  ===========
Figure                 Slice start  Slice        Top start    Top
=====================  ===========  ===========  ===========  ===========
cells added                         616                       1,428
tie nets                            44                        102
setup slack, SS        +17.8 ps     +17.8 ps     +75.4 ps     +75.3 ps
hold slack, worst      +5.3 ps      +5.2 ps      +8.3 ps      +8.3 ps
clock pin slew, SS     64.3 ps      64.3 ps      64.7 ps      64.7 ps
=====================  ===========  ===========  ===========  ===========

The slice's sign-off with the record (``signoff run --record``) gave SIGNOFF
PASS and these lines among its 29 passes:

::

    PASS  frozen       8 of 8 items passed, 80 s
            note: netlist: frozen.except allows 616 changes
            note: clock_tree: frozen.except allows 22 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS miu_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with 616 cells added, none removed, resized or moved, and 75 nets rerouted
(44 tie nets and 31 that the router moved aside). Against R18, setup fell
from +42.8 to +41.5 ps and hold at FF from +3.8 to +2.9 ps, where the tie
nets run beside the paths from the input ports. Leakage rose from 33.32 to
33.78 uW, as the 22 clusters at 21.1 nW each give.

The top's sign-off with the record, against the slice's run above, gave
SIGNOFF PASS with 30 passes, 1,428 cells added, none removed, resized or
moved, and 197 nets rerouted (102 tie nets and 95 moved aside):

::

    PASS  frozen       8 of 8 items passed, 257 s
            note: netlist: frozen.except allows 1428 changes
            note: clock_tree: frozen.except allows 51 changes
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS jubbah_miu_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup fell from +80.0 to +79.1 ps, and hold at FF in shift mode rose from
+7.7 to +7.9 ps, with the slice's new views. The DRC windows took 37 minutes
on 14 jobs.

The spare coverage check passed on both levels, and failed on a cluster
moved 200 um and on a spare output joined to a signal net:

::

    SPARES PASS miu_slice: 22 clusters, 616 spares (2.77% of 22277 logic cells), worst distance to a whole cluster 23.95 um
    SPARES PASS jubbah_miu: 51 clusters, 1428 spares (2.72% of 52510 logic cells), worst distance to a whole cluster 43.15 um
    SPARES FAIL: jubbah_miu: 4 logic cells have no whole cluster within 45 um; worst load_slew13803 at 62.100 5.535, 55.863 um from cluster 01
    SPARES FAIL: jubbah_miu: spare output spare_c00_01_invx1/Y is loaded: net _00001_ reaches ...

=================
R23 Release 1.5
=================

R23 is ``make signoff`` on a fresh clone of commit ff50be0, into an empty
build folder, with HOME set to an empty folder and no environment beyond
PATH. It checked the free disk (55G against the 40G that the recipe asks),
rebuilt both levels of release 1.2, release 1.3's ECO of the top and the
spare stages of release 1.4, made release 1.5's metal-only change on the
top (Jubbah-MIU Specification, section 15; record R21), signed off the
slice with spares and the changed top with the release bars, ran the
project's checks on the two databases and built the hand-off views from
them. It ran on 15 cores from START to END, RUN_MINUTES minutes, in one
uninterrupted run that ended with exit 0.

1 Sign-Off
==========

Both levels gave SIGNOFF PASS with the release bars and the record
compared, and the changed top its ``[frozen]`` table and goals:

::

    SIGNOFF PASS miu_slice_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 192 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jubbah_miu_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

The full output of both runs is in ``runs/excerpts/miu_slice_spare_signoff.txt``
and ``runs/excerpts/jubbah_miu_metal_signoff.txt``.

2 The Change
============

The stage's own lines, from the plan to the copy of the wiring:

::

    MAPPING top-metal: 18 cells on 2 clusters, longest new wire 76.84 um (eco_error_next/B)
    METAL APPLY: 18 spares used, 73 pins connected, 53 changed nets and 26 neighbours to route
    METAL ROUTE: 54996 nets held as special wiring, 1221995 shapes
    METAL ROUTE: 79 changed nets routed on M2 to M3
    METAL FINISH: 79 nets' wiring copied (26 neighbours among them), 18 spares used, 1308 free

The change against its prediction (``metal_compare.txt`` of the change's
build):

::

COMPARE_LINES

The layer comparison of release 1.4's top stream with release 1.5's
(``make gds-layers``):

::

LAYER_LINES

3 Project Checks
================

PROJECT_LINES

4 Figures
=========

FIGURES

5 Not Checked Here
==================

The bench's traffic, reset and power tests did not run on the final
netlists with delays, and DRC ran on the windows that sign-off samples.

=================
R23 Release 1.5
=================

R23 is ``make signoff`` on a fresh clone of commit 9907724, into an empty
build folder, with HOME set to an empty folder and no environment beyond
PATH. It checked the free disk (71G against the 40G that the recipe asks),
rebuilt both levels of release 1.2, release 1.3's ECO of the top and the
spare stages of release 1.4, made release 1.5's metal-only change on the
top (Jubbah-MIU Specification, section 15; record R21), signed off the
slice with spares and the changed top with the release bars, ran the
project's checks on the two databases and built the hand-off views from
them. It ran on 15 cores from START to END, RUN_MINUTES minutes, in one
uninterrupted run that ended with exit 0.

1 Sign-Off
==========

SIGNOFF_LINES

The full output of both runs is in ``runs/excerpts/miu_slice_spare_signoff.txt``
and ``runs/excerpts/jubbah_miu_metal_signoff.txt``.

2 The Change
============

The stage's own lines, from the plan to the copy of the wiring:

::

STAGE_LINES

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

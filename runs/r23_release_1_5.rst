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
them. It ran on 15 cores from 23:09 to 00:21, 72 minutes, in one
uninterrupted run that ended with exit 0. Its design, scripts and settings
are R22's but for the fix that R22 called for (record R22).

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

    spares predicted 18, used 18, on other spares than predicted 0
    nets predicted to route: 53 changed (spare mapping), 53 changed and 26 neighbours (stage's lists), 79 in all
    nets routed by the stage: 53 changed, 26 neighbours
    nets_rerouted (sign-off): 78
    cells added, removed, resized, moved (sign-off): 0, 0, 0, 0
    longest new wire: predicted 76.84 um (eco_error_next/B, Manhattan, centre to centre), routed 82.58 um (eco_error_write_n_y, whole net)
    routed wire: changed nets 1451.16 um, neighbours 610.11 um

The layer comparison of release 1.4's top stream with release 1.5's
(``make gds-layers``):

::

    GDS LAYERS jubbah_miu: 12 of 44 layers differ: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing,
        30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing,
        60/0 M6 drawing, 65/0 V6 drawing, 70/0 M7 drawing

3 Project Checks
================

Every check of the project passed on the two databases, and each failing
case failed on its bad input. The lines that the checks print:

::

    SCAN PASS: 20 chains, 29791 flops, 256 bits each
    XPROP PASS: 19 outputs (599 bits) known in each of 256 cycles after reset
    FLAT TIMING PASS: 4 runs, every slack positive, skew at most 100.0 ps
    leaf clknet_leaf_0__06096_ of spare_c02_00_sdfhx1: 22 sinks, latency 268.93 to 275.22 ps (spread 6.28), register 275.22 ps, worst hold 0.65 ps
    leaf clknet_leaf_3__06096_ of spare_c03_00_sdfhx1: 25 sinks, latency 266.25 to 269.16 ps (spread 2.91), register 268.44 ps, worst hold 16.58 ps
    VDD: 341198 points, worst drop 11.819 mV (1.688% of 0.7 V) at 1.25 times the analysed power
    VSS: 341198 points, worst drop 12.199 mV (1.743% of 0.7 V) at 1.25 times the analysed power
    BALANCE PASS VDD list 167.92 mA, log 168.57 mA, parts 4 x 26.83 mA + 37.01 mA logic + 23.59 mA macros = 167.92 mA
    GATESIM PASS axil_error slow: BENCH PASS, 7861 cycles, delays at slow, 304 timing-check violations, 5 s
    GATESIM PASS axil_error fast: BENCH PASS, 7861 cycles, delays at fast, 266 timing-check violations, 4 s
    GATESIM PASS: 17 runs of jubbah_miu_tb on the final netlists
    MISSES PASS: 5057 misses in 16 runs, 759 within a window after a reset edge, 10 at synchronizer first stages, 4288 at tied spare registers at the start
    OVERFLOW jubbah_miu_metal: 0 tracks
    SPARES FINDING jubbah_miu_metal: 1286 logic cells have no whole free cluster within 45 um (49 of 51 clusters whole and free)
    HANDOFF jubbah_miu: 18 views at commit ff50be009966

4 Figures
=========

The figures equal R21's and R22's to the last digit, as Jubbah-MIU
Specification, section 15.6 gives them: setup +79.1 ps, hold +5.3 ps at FF
in shift mode, 78 nets rerouted against the bound of 79, no cell added,
removed, resized or moved, 117.55 mW, 1.394% of sign-off IR drop, and
227,563 DRC markers of stock classes with no other.

5 Not Checked Here
==================

The bench's traffic, reset and power tests did not run on the final
netlists with delays, and DRC ran on the windows that sign-off samples.

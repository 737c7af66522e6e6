==================================
R21 Metal-Only Change, Development
==================================

R21 made release 1.5's change, ``STATUS.axil_error`` and the ID revision
0x0102, on the spares of release 1.4's routed top, in the development build
(a build of release 1.4 equal to R20's), and signed it off there. It decided
the routing method, the neighbours that give way, the layers and the
``nets_rerouted`` bound. The figures of release 1.5 come from R23, which
repeats the stage on a clean clone.

1 Plan and Mapping
==================

``make metal-plan`` stated the change on release 1.4's database (18
functions, one pin taken by a new output, three pins moved between nets)
and mapped it onto the free spares (``scripts/spare_mapping.py``). The
mapping report's summary lines:

::

    longest new wire 76.84 um (eco_error_next/B)
    total new wire 910.88 um
    clusters used 2: 02 03
    nets with changed pins 43, tie nets left 4, register clock and scan nets 6: 53 nets to reroute

The reconnection then gave 53 changed nets, as predicted, with 73 pins
connected and the two registers on ``clknet_leaf_0__06096_`` and
``clknet_leaf_3__06096_``.

2 Routing Trials
================

The stage routes in a scratch session read from the changed design's DEF,
in which every other routed net is made special, its wires and vias fixed
shapes. The trials are given in the following table. A failed trial is
one in which the router left violations; the stage then stops.

======  ==================================================  ======  ===========  ==========
Trial   Nets routed                                         Layers  Violations   Nets
======  ==================================================  ======  ===========  ==========
1       changed nets only                                   M2-M3   4 (12 after  53
                                                                    the last
                                                                    pass)
2       changed nets only                                   M2-M4   4 (12)       53
3       changed nets only                                   M1-M3   9            53
4       and every net with wiring within 0.5 um of a used   M2-M3   stopped      204
        spare
5       and every net with wiring over a used spare         M2-M3   0            134
6       and every net with wiring within 0.2 um of one      M2-M3   0            161
7       and every net with M1 or M2 wiring over a used      M2-M3   0            79
        spare (chosen)
8       as 7, nets that only gain pins kept with their      M2-M3   0            79
        wiring as regular nets
9       as 7, the wiring of such nets held as their own     M2-M3   stopped      79
        special shapes
======  ==================================================  ======  ===========  ==========

Trials 1 to 3 left end-of-line, keep-out, corner and metal spacing
violations on M2 at the pins of ``spare_c03_09_or3x1`` and
``spare_c03_13_and5x1``, between the changed nets on their adjacent inputs:
the spares abut, their pins lie a track apart, and 81 held signal nets have
wiring over the used spares. The router stayed at 4 violations from its 17th pass on.

::

    violation type: Lef58SpacingEndOfLine
        srcs: net:u_axil_regs._0109_ net:u_axil_regs.axil_error_qn
        bbox = (272.5790, 2.5740) - (272.5870, 2.5920) on Layer M2

Trial 4 stopped in the copy of the wiring, since one neighbour was the root
of the ``aclk`` tree, routed with a non-default rule. Clock nets are held
since. Trials 5 to 7 closed. Trial 7 frees only the nets whose M1 or M2
wiring lies over a used spare, the layers of the pins' access, and took 26
neighbours against 81 for any wiring; it is the stage's method.

The layer comparison of trial 7 found 12 layers changed, V1 to V6 and M2
to M7, since the changed nets and the neighbours are routed afresh on M2 and
M3 and 42 of them had wiring on M4 to M7. Trials 8 and 9 tried to keep the
wiring of the 24 nets that only gain pins. In trial 8 the router, limited
to M2 and M3, routed those nets afresh too, and the same 12 layers
differed. In trial 9 it took the held wiring as fixed metal of the same net
and stopped:

::

    [ERROR DRT-0073] No access point for PIN/axil_wdata[5]. 22 pins have none (...)
    Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Trial 7 stands, and the respun masks are stated with their cause in
Jubbah-MIU Specification, section 15.5. The stage takes 45 seconds for the
routing and its copy, and 2 minutes with the final report and stream.

3 Sign-Off
==========

A run of the layout, timing and logic checks on trial 7 (``--only``, 21
groups) passed them all, with the ``[frozen]`` table:

::

    frozen {"ports": "0 changes", "pins": "0 changes", "pin_order": "0 changes", "outline": "0 changes",
            "base_layers": "0 changes", "placement": "0 changes", "clock_tree": "0 changes"}
    note: clock_tree: frozen.except allows 2 changes
    nets_rerouted 78

The whole run that followed passed every check but two: ``levels``, since
the slice's own sign-off output in the development build had judged an
earlier write of the slice's stream (a new date in the stream, the finding
that release 1.5 closes with fixed dates), and ``record``, since
``runs/signoff.csv`` had no row for the new configuration. Its power, 42.42
mW against R20's 117.54 mW, left out the four slices for the same reason.
The slice's sign-off was run again on its present stream (SIGNOFF PASS, 30
checks), and the top's again with ``--record``, which wrote the row
(section 4).

4 Figures
=========

The figures of the recorded run are given in the following table, against
R20's release 1.4 top.

===============================  ============  ============
Figure                           R20 (1.4)     R21
===============================  ============  ============
verdict                          PASS          PASS
``nets_rerouted``                197           78
cells added, removed, resized,   1,428, 0, 0,  0, 0, 0, 0
moved                            0
setup slack, SS                  +79.1 ps      +79.1 ps
hold slack, FF func              +8.7 ps       +8.7 ps
hold slack, FF shift             +7.9 ps       +5.3 ps
flat hold, FF shift              +4.05 ps      +0.65 ps
power                            117.54 mW     117.55 mW
wire length                      924,317 um    925,450 um
DRC markers of stock classes     227,566       227,563
===============================  ============  ============

The worst hold at FF in shift mode is the path from ``axil_awaddr[6]`` to
``write_word_q[4]``, on the ``aclk`` leaf that the change routes afresh with
a branch to its spare register (Jubbah-MIU Specification, section 15.3). The
project's checks ran on these databases: every one passed with its failing
cases but the final-netlist run of ``test=axil_error`` with delays, which
failed at both corners on a check of the frozen bench that samples the
AXI4-Lite handshake outputs 1 ps after ``rst_axil_n`` falls, before the
gates' delays have passed. The release 1.5 bench samples them after the
settling time, and both runs then passed (``runs/check_gatesim.rst``,
section 2.3).

5 Not Checked Here
==================

The release record is R23. Bench traffic tests other than the change's own
did not run on the final netlist with delays.

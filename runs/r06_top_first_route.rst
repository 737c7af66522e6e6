=======================================
R06 Top, first routing and sign-off run
=======================================

``jubbah_miu`` went from the fixed RTL of R04 through clock tree, routing and
GDS, with the four slices' GDS merged, in about 6 minutes, using the slice
views of R05. The figures of the flow by stage are given in the following
table (setup at the slow corner, hold at the fast corner).

=================  ===========  ======  ==========  =========================  =====  =======
Stage              Setup WNS    TNS     Hold        Overflow                   DRC    Cells
=================  ===========  ======  ==========  =========================  =====  =======
Placement          +8.2 ps      0       -2.2 ps     8 to 33                    --     40,180
Clock tree         -7.6 ps      -7.6    +10.0 ps    --                         --     47,473
Global route       +39.7 ps     0       +10.0 ps    33, each with free tracks  --     59,608
Final, extracted   +47.7 ps     0       +2.8 ps     --                         0      59,608
=================  ===========  ======  ==========  =========================  =====  =======

The only miss after the tree was ``scan_en`` into slice 3, which the flow
leaves free and sign-off holds at 0 in the functional mode.

1 Causes met and fixes
======================

The first detailed route left 2,383 violations, all at the west pin edges
of the register files: the kit's abstract ends its M4 supply bars 48 nm from
pins at 0.144 um pitch, so the pins beside the bar ends had no legal access.
The flow now gives the layout a run-time copy of the LEF whose M4 bars and
obstruction start 0.24 um from the pin edge (the macro has no drawn layout),
and detailed routing ends with no violation. Sign-off is given the same LEF.

The common clock step hung each register file's clock pin on the nearest
net above the leaves, up to 147 um away for the outer lanes, which put the
pins 297 ps off the registers. Each file's clock pin now gets a buffer beside
it, fed from a tree net within 40 um chosen by its arrival, which puts the
files at 524 to 570 ps against a register median of 527 ps.

2 Sign-off
==========

A whole sign-off run on this layout (about 80 minutes before it was stopped
in DRC) used a configuration that then lacked the crossing entries for the
MBIST start, done and status word, and a bench that still expected a read
latency of 11; both have since been corrected. The checks that ended are
given in the following table.

==============================================  ===================================================
Result                                          Checks
==============================================  ===================================================
pass                                            lock, size, design, placement, equiv, grid,
                                                parasitics, slack (48 of 48), corners, LVS, rtl,
                                                power, constrained, clocks (19 of 19),
                                                exceptions, sdc, macros, routing, IR
fail, since corrected in the bench or config    bench, gatesim, coverage, mutants (latency 11),
                                                crossings (26 MBIST and TAP crossings unlisted)
fail, open                                      structure (27 unread inputs not listed),
                                                electrical (jtag_trst_n without a port buffer)
stopped                                         DRC, after 59 of 313 windows
not run                                         levels, record
==============================================  ===================================================

The static drop at the virus power was 9.45 mV on VDD (1.35%) and 9.76 mV on
VSS (1.39%), against the top's share of 2.0%, worst at the slices' supply
pins. Each register file drew exactly 2.000 mW. The DRC windows read so far
held markers outside the classes that stock blocks break: 2,870 small
triangles of an unnamed category, GCUT.AUX.1 (136), M4.W.5 (54), V1.M2.EN.2
(14), M5.W.5 (8), M2.A.1 (8), and one each of M3.A.1, M2.S.2 and M2.S.6. Their
cause has not been read yet. The run gives no verdict, and the top is not
signed off.

3 What follows
==============

The flow now keeps port buffers (set_opt_config -keep_port_buffers 1), which
has not been run. The next run takes the layout again, lists the unread AXI4-Lite
inputs under [[allow]] with their reason, reads the DRC markers in the
register files' and slices' surroundings, and runs the project's flat timing
and skew across the levels; the tree's own skew is 15.5 ps, but the slices'
registers sit about 440 ps (209 ps at the pins plus the views' 230 ps) against
489 ps at the top's registers, so skew across the hierarchy may exceed 100 ps.

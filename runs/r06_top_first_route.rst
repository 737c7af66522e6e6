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

A whole sign-off run was started on this layout (its configuration then
lacked the crossing entries for the MBIST start, done and status word, and the
bench still expected a read latency of 11). At the time of writing it had
passed lock, size, design, placement, equivalence, grid, parasitics, slack
(48 of 48 items), corners, LVS, RTL comparison and power (each register file
at 2.000 mW). The static drop on VDD was 9.45 mV, 1.35% of the supply at the
virus power, against the top's share of 2.0%, worst at the slices' supply
pins. It failed structure (27 unread inputs not listed), crossings (the
entries since added), bench and coverage (the latency expectation since
corrected) and electrical (jtag_trst_n without a port buffer; the flow now
keeps port buffers). DRC, routing, clocks, gate simulation, mutants and
levels were still running, so this run gives no verdict, and the top is not
signed off.

=====================================
R17 ECO of the Top, Record Run
=====================================

R17 is the first whole sign-off run of the ECO's configuration,
``signoff/jubbah_miu_eco.toml``, with ``--record``, on the working build of
R16 at commit 3b222a8, which holds the ECO stage as released and the first
version of ``test=status_clear``. It ran from 06:28 to 07:20 on 7 cores
beside other work, and wrote the top's 18 recorded figures into
``runs/signoff.csv`` (commit 9382cea). The project's checks and the hand-off
then ran on its outputs, as ``make signoff`` runs them.

1 Sign-off
==========

All 30 checks that apply passed, and the verdict was SIGNOFF PASS. The frozen
check compared the ECO's final DEF with release 1.2's and gave the following
lines.

::

    PASS  frozen       7 of 7 items passed, 204 s
            note: clock_tree: frozen.except allows 1 changes
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    clock_tree 0 changes, placement 0 changes,
    listed 0 frozen.except names that match no change
    cells_added 19, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 67
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  rtl          6 of 6 items passed, 342 s
    PASS  goals        10 of 10 items passed, 0 s

The figures of the top before and after the ECO are given in the following
table. R15 is release 1.2's release run, whose frozen top a clean build
repeats exactly.

===========================================  ====================  ====================
Figure                                       R15, release 1.2      R17, after the ECO
===========================================  ====================  ====================
setup slack, SS                              +80.3 ps              +80.0 ps
hold slack, worst corner and mode            +8.7 ps (func, FF)    +7.7 ps (shift, FF)
clock skew at registers (sign-off)           36.7 ps               36.7 ps
static IR drop, sign-off                     1.394%                1.394%
power                                        117.530 mW            117.534 mW
placed cells                                 52,491                52,510
cell area                                    7,751.3 um2           7,753.6 um2
wire length                                  922,829 um            923,434 um
cells at synthesis                           32,134                32,168
===========================================  ====================  ====================

The worst hold moved from func to shift mode: the new register's hop in its
scan chain, from write data bit 0, is short. Bench, coverage (lines 100%,
branches 99.5%) and mutants (28 of 30, 20 of 20, the same two survivors as
release 1.2) ran on the patched RTL with the patched bench.

2 Project Checks on the ECO's Database
======================================

The checks ran with the top's sign-off outputs, database, sources and
configuration taken from the ECO, as ``make signoff`` sets them.

===========================  ================================================================
Check                        Result
===========================  ================================================================
scan shift                   20 chains, 29,789 flops, 256 bits each, no mismatch
four-state reset             19 outputs (599 bits) known in each of 256 cycles after reset,
                             on the patched RTL
SLVT share                   top 11.42%, slice 0.27%, design 4.41%
flat timing                  setup +81.6 ps (SS), hold +4.0 ps (FF, shift), +16.1 ps (SS),
                             skew 59.1 ps SS, 31.5 ps FF
IR maps                      top 1.688% VDD, 1.742% VSS; slice 0.256%, 0.241%
current balance              167.91 mA = 4 x 26.83 + 37.00 + 23.59 mA
global-route overflow        slice 3 tracks, frozen top 39 tracks, ECO's route 0 tracks
hand-off                     18 views of the top from the ECO's database, the manifest's
                             origin line naming the ECO
===========================  ================================================================

The flat hold at FF in shift mode fell from +4.8 ps (R15) to +4.0 ps, on the
same scan hop.

3 The Bench against Both RTLs
=============================

The patched bench, run once on the frozen RTL, fails in three runs, on the ID
and then on the clear:

::

    fail run/test=directed: ... cycle 5450: register 000 reads 4d490100, expected 4d490101
    fail run/test=axil,test=status_clear: BENCH FAIL: 20 errors, stopped, after: ...
         cycle 518: register 000 reads 4d490100, expected 4d490101
    fail run/test=resets: ... cycle 6959: ID reads 4d490100 with rresp 00 under a waiting master
    test=status_clear alone:
    cycle 626:  STATUS reads 00000005, expected 00000000 apart from idle
    cycle 1892: STATUS.wr_last_error 1, expected 0: flag 0 before, check and read at -3 and 2 from clear

The frozen bench, run once on the patched RTL, fails on its ID check:

::

    fail run/test=directed: ... cycle 5450: register 000 reads 4d490101, expected 4d490100
    fail run/test=axil: BENCH FAIL: 15 errors, after: ... cycle 518: register 000 reads 4d490101, expected 4d490100
    fail run/test=resets: ... cycle 6959: ID reads 4d490101 with rresp 00 under a waiting master

No mutant that sign-off draws landed in the changed lines, so the changed
lines were mutated by hand, one mutant at a time on a copy of the patched
RTL, and ``test=status_clear`` of the released bench ran on each. Every one
was caught, as the following table shows.

=================================  ======  ==================================================
Mutant                             Errors  First failure
=================================  ======  ==================================================
STATUS decode stuck at 1           1       STATUS reads 00000001, expected 00000004
data bit 2 ignored                 2       STATUS reads 00000001, expected 00000004
byte strobe ignored                2       STATUS reads 00000001, expected 00000004
write commit dropped               20      STATUS expected 00000004
old ID                             2       register 000 reads 4d490100
``aclk_edge`` ignored              20      order 0, check -3, read 0: 0, expected 1
``aclk_edge`` inverted             20      order 0, check -3, read 0: 0, expected 1
clear removed                      20      STATUS reads 00000005, expected 00000000
clear winning over the set         20      check 0, read 2: 0, expected 1
clear on the address alone         4       cases with address first
clear on the data alone            4       cases with data first
=================================  ======  ==================================================

The first version of the test, which ran in this record run, missed the
decode mutant until it wrote to the other registers, and missed the last two
until it sent address and data apart. The released bench (commit 9fee34f)
judges every read by the interface's rule and runs the three orders; it
passed all runs with the same bench figures and the same mutant and coverage
results.

4 Not Checked Here
==================

The final-netlist simulation with delays ran on R17's outputs with the first
version of the bench; R18 runs it with the released bench. The new bench's
weaknesses are listed in the README.

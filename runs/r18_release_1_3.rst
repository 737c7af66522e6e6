==========================
R18 Release 1.3
==========================

R18 is ``make signoff`` on a fresh clone of commit 9382cea, into an empty
build folder, with HOME set to an empty folder and no environment beyond
PATH. It rebuilt both levels of release 1.2 from their frozen sources,
applied the ECO of release 1.3 to the routed top (Jubbah-MIU Specification,
section 13; records R16 and R17), signed off the slice, release 1.2's frozen
top and the top after the ECO with the release bars, ran the project's checks
on the ECO's database and built the hand-off views from it. It ran on 15
cores from 07:22 to 08:57 (95 minutes), with CI's trial run of the same
commit beside it for its first 11 minutes, and ended with exit 0.

1 Sign-off
==========

The three configurations gave the verdicts in the following table, each with
the record compared. The lock check was not applicable, since a clean clone
has no lock folder beside it. The full outputs are in ``runs/excerpts/``.

=======================================  ==============  ===================  ==========
Configuration                            Verdict         Record               Time
=======================================  ==============  ===================  ==========
``miu_slice``                            SIGNOFF PASS    19 of 19 figures     about 8 min
``jubbah_miu``, release 1.2's top        SIGNOFF PASS    20 of 20 figures     52 min
``jubbah_miu_eco``, release 1.3's top    SIGNOFF PASS    20 of 20 figures     52 min
=======================================  ==============  ===================  ==========

The two tops ran side by side on 7 cores each, and their DRC took 50 minutes
each (3,013 and 3,021 s). The ECO's run gave these lines among its 30 passes:

::

    PASS  frozen       7 of 7 items passed, 240 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jubbah_miu_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures equal R17's: setup +80.0 ps, hold +7.7 ps, IR drop 1.394%, power
117.53 mW, 52,510 placed cells, cells added 19, removed, resized and moved 0,
nets rerouted 67, and 227,393 DRC markers in the 17 rule classes that stock
blocks break too (release 1.2's top: 227,387). The frozen top's figures
equal R15's, and the slice's R08's. The ECO's final database has the same
sum as that of the working build of R17, so the stage repeats exactly.

2 Project Checks
================

The project's checks ran on the ECO's database, sign-off outputs, patched
sources and configuration, each with its failing case, and gave the lines in
the following table.

==========================  =====================================================================
Check                       Result
==========================  =====================================================================
macro power                 4 SRAMs of the slice and 8 register files of each top within 2% of
                            their stated power; each fails on a macro with the kit's power added
scan shift                  4 chains of the slice (4,812 flops) and 20 of both levels together
                            (29,789 flops), 256 bits each, no mismatch
four-state reset            19 outputs (599 bits) known in each of 256 cycles after reset, on the
                            patched RTL
SLVT share                  top 11.42%, slice 0.27%, design 4.41%, against 35%
flat timing                 setup +81.64 ps SS, hold +16.08 ps SS, +5.59 ps FF func, +4.01 ps FF
                            shift; skew 59.11 ps SS, 31.53 ps FF, against 100 ps
IR maps                     top 1.688% VDD, 1.742% VSS, against 2.5%; slice 0.256%, 0.241%,
                            against 0.5%
current balance             167.91 mA = 4 x 26.83 + 37.00 + 23.59 mA, both rails
held pin order              1,102 north and 157 south pins of the ECO's DEF in the held order
final-netlist simulation    15 of 15 runs pass under the patched bench; 697 timing-check misses,
                            687 within 909 ps after a core reset fall (169 to 721 ps) and 10 at
                            two synchronizer first stages; the sort fails on a moved miss
global-route overflow       slice 3 tracks, frozen top 39 tracks, ECO's route 0 tracks
hand-off                    17 views of the slice and 18 of the top, the top's manifest naming
                            the ECO's database and its origin
==========================  =====================================================================

The final-netlist runs are given in ``runs/check_gatesim.rst``. Against R15
the ECO's netlist gave one miss fewer in all: 359 against 361 in
``mbist_fault_13`` at SS and 226 against 225 at FF, with 58 against 59 in
``u_axil_regs.region_base_q``. The first-stage misses are those of R15, by
instance and run.

3 Not Run
=========

The bench's traffic, AXI4-Lite, reset, power and STATUS clear tests did not
run on the final netlists with delays; sign-off ran every bench run on them
without delays. DRC ran on the sampled windows only, and LVS traced metal to
the cells' pins without devices.

=====================================
R11 and R12 Release 1.0, Clean Clones
=====================================

Both runs are ``make signoff`` on a fresh clone of the repository, into an
empty build folder, with HOME set to an empty folder and no environment
beyond PATH, as a new user would run it. The target builds both levels from
RTL to GDS, runs the sign-off command on each with the release bars
(``--release``) and without ``--record``, so that the ``record`` check
compares the figures with runs/signoff.csv, then runs the project's checks
with their failing cases, the held pin order check and the hand-off. The
clones lie outside the project's folder, so sign-off's ``lock`` check had
nothing to compare there (N/A). ``signoff lock`` in the working checkout gives
LOCK PASS.

1 R11
=====

R11 ran at commit 9ad6785 on 15 cores, from 16:42 to 17:54 (72 minutes), next
to a partial sign-off and a CI trial in its first ten minutes. Both levels
gave SIGNOFF PASS with the release bars, the ``record`` check passed (19 of 19
figures of the slice, 20 of 20 of the top), and every project check and its
failing case passed. The run then stopped in the hand-off.

::

   SIGNOFF PASS miu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jubbah_miu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   HANDOFF FAIL: doc/pin_order.rst is not the table of the final DEF, run make pin-order-doc

The committed pin order document had been drawn from the R10 layout. Its
table is unchanged, since the pins are held, but its generator line names the
checksum of the source DEF, which the input hold margin of commit 6c1a851
changed. Commit 5bc1a91 draws the document again from the final DEF of the
same layout. In R11's clone, at that commit, ``make handoff handoff-fail``
then passed in 37 seconds, with the three views damaged on purpose each
refused. The final DEF's checksum equals that of the working build, so the
layout repeats exactly from a clean checkout.

The sign-off figures of R11 are given in the following table. The slice's
equal R08's.

=======================================  ==========================  ==========================
Figure                                   miu_slice                   jubbah_miu
=======================================  ==========================  ==========================
verdict, release bars                    SIGNOFF PASS                SIGNOFF PASS
setup slack, SS                          +42.8 ps                    +30.8 ps
hold slack, worst corner                 +3.1 ps                     +9.6 ps
static IR drop, sign-off                 0.205% VDD, 0.192% VSS      1.351% VDD, 1.394% VSS
power                                    18.78 mW                    117.41 mW
cells after synthesis                    13,278                      32,134
cell area                                3,482 um2                   7,796 um2
lines and branches covered               100%, 100%                  100%, 99.5%
mutants caught (all, control)            30 of 30, 20 of 20          28 of 30, 20 of 20
DRC markers outside the stock classes    0                           0
record check                             19 of 19                    20 of 20
=======================================  ==========================  ==========================

The project's checks gave the results in the following table. Each failing
case failed as intended on its bad input.

========================================  ==============================================
Check                                     Result
========================================  ==============================================
flat timing, func and shift, SS and FF    pass, setup +23.7 ps, hold +16.1 ps (SS), +5.6 ps (FF)
clock skew across the levels (100 ps)     55.0 ps at SS, 40.4 ps at FF
scan shift                                pass, 20 chains, 29,788 flops; slice 4 chains of 1,203
four-state reset check                    pass, 19 outputs (599 bits) known for 256 cycles
SLVT share (35%)                          12.95% at the top, 0.27% in the slice, 4.99% overall
IR maps at 1.25 times the virus power     top 1.69% VDD, 1.74% VSS; slice 0.256% VDD, 0.241% VSS
top current balance                       pass, 167.7 mA = 4 x 26.8 + 36.8 + 23.6 mA per rail
macro power                               pass, 4 slice and 8 top macros within 2% of stated
final-netlist TAP and MBIST               pass, 7 runs (TAP and two faults at SS and FF with
                                          delays, single faults and the walk without)
held pin order, final DEF                 pass, 1,102 north and 157 south pins
========================================  ==============================================

The final-netlist simulation's TAP run at the slow corner printed two
timing-check misses, on reorder ``valid_q`` registers at the clock edge after
the bench asserts ``rst_core_n``, which the check lists and does not fail on
(the check's own record gives the cause).

2 R12
=====

R12 ran at commit 5bc1a91 on 15 cores, from 17:58 to 19:04 (66 minutes),
alone on the machine but for a short hand-off run in R11's clone, and
``make signoff`` ended with exit 0. Both levels gave SIGNOFF PASS with the
release bars and the record compared, every sign-off figure equals R11's, and
so does every line of the project's checks. The final DEF of the top has the
same checksum as in R11. The hand-off built and read back the 17 views of the
slice and the 18 of the top, and refused the three damaged views of its
failing case.

::

   SIGNOFF PASS miu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jubbah_miu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS: 4 runs, every slack positive, skew at most 100.0 ps
   GATESIM PASS: 7 runs of jubbah_miu_tb on the final netlists
   PIN ORDER PASS: build/jubbah_miu/results/asap7/jubbah_miu/base/6_final.def: 1102 north and 157 south pins in the held order, edges and layers
   HANDOFF miu_slice: 17 views at commit 5bc1a917a900, manifest build/handoff/miu_slice/manifest.txt
   HANDOFF jubbah_miu: 18 views at commit 5bc1a917a900, manifest build/handoff/jubbah_miu/manifest.txt

The final-netlist TAP run at the slow corner again printed two timing-check
misses at the clock edge after the bench's assertion of ``rst_core_n``, and
passed. Release 1.0 rests on this run. Its open items are the two mutants
listed in signoff/pending (``top_mutant_17`` and ``top_mutant_21``, 28 of 30
caught against the bar of 85%), and nothing is open in sign-off.

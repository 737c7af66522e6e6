=============================
R08 Top, sign-off PASS
=============================

The layout of commit d3f98b7 (R07's second column) was signed off whole at
commit 0ba621e, after a whole run of the slice at commit 6db34b6, whose inputs
are the same. Both
levels give SIGNOFF PASS, and their figures are in signoff.csv. The slice run
took 9 minutes on 15 cores and the top run 62 minutes on 11, of which DRC on
331 of the die's 1,653 windows took about 25 minutes. The main figures are
given in the following table.

=======================================  ==========================  ==========================
Figure                                   miu_slice                   jubbah_miu
=======================================  ==========================  ==========================
verdict                                  SIGNOFF PASS                SIGNOFF PASS
setup slack, SS                          +42.8 ps                    +61.9 ps
hold slack, worst corner                 +3.1 ps                     +7.9 ps
clock latency, skew (own registers)      204.6 ps, 26.3 ps           396.9 ps, 30.3 ps
port skew (limit 45.5 ps)                19.4 ps                     12.5 ps
static IR drop at virus power            0.205%                      1.35% VDD, 1.39% VSS
power                                    18.78 mW                    117.89 mW
cells after synthesis                    13,278                      32,567
placed cells                             22,277                      61,325
die area                                 16,580 um2                  159,613 um2
lines and branches covered               100%, 100%                  100%, 99.5%
mutants caught (all, control)            29 of 30, 19 of 20          29 of 30, 20 of 20
DRC markers outside the stock classes    0                           0 (226,923 stock)
=======================================  ==========================  ==========================

The slice's mutants check in this run left two survivors (the even half's bit
46 of MBIST compare unit 1 stuck at 1, and the March sequencer's ``paired``
term stuck at 1), and the top's left one (the slice reset term of slice 1's
MBIST fail flags). The bench since gained a test for each of the slice's two,
with a fault walked over every bit column of the macros and the test length
held to the specified figure. The top's survivor cannot be seen at the top's
ports, because a test's start clears the flags before any slice can report,
and only the slice unit bench catches it. It stays listed in signoff/pending.

1 Project Checks on this Run
============================

The project's own checks were run on the outputs of this run (``make checks
checks-fail`` with the run's folders). Their figures are given in the
following table.

========================================  ==============================================
Check                                     Result
========================================  ==============================================
flat timing, func and shift, SS and FF    pass, setup +55.2 ps, hold +16.1 ps (SS) and +5.6 ps (FF)
clock skew across the levels (100 ps)     56.8 ps at SS, 36.5 ps at FF
scan shift, 20 chains                     pass, 29,788 flops, 256 bits each; slice 4 chains of 1,203
SLVT share (35%)                          9.55% at the top, 0.27% in the slice, 4.06% overall
IR maps at 1.25 times the virus power     top 1.69% VDD, 1.74% VSS; slice 0.256% VDD, 0.241% VSS
top current balance                       pass, 168.4 mA = 4 x 26.8 + 37.5 + 23.6 mA per rail
failing inputs of each check              each failed as intended (scan, four-state, SLVT, flat
                                          timing and skew, IR map, balance, macro power)
========================================  ==============================================

The macro power check read the four sub-bank macros at 3.500 mW and the eight
register files at 2.000 mW, each within 2% of its stated figure. The IR maps of
both levels at 1.25 times the virus power are in doc/images (VDD).

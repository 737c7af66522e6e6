====================================
R09 Both levels with the new tests
====================================

The bench gained two tests after R08: a fault walked over every bit column of
the macros (64 MBIST tests in the run ``+test=mbist_fault +mbist_fault=0-23
+fault_walk=64``) and a check that each MBIST test holds requests for the
specified 5,133 to 5,136 cycles. Both levels were signed off whole again at
commit 9613008, on the layouts of R08, the slice in 10 minutes on 15 cores and
the top in 60 minutes on 12. Both give SIGNOFF PASS. The layout figures equal
R08's, and the changed figures are given in the following table.

=================================  =====================  =====================
Figure                             miu_slice              jubbah_miu
=================================  =====================  =====================
verdict                            SIGNOFF PASS           SIGNOFF PASS
mutants caught, all                30 of 30 (R08: 29)     29 of 30 (R08: 29)
mutants caught, control            20 of 20 (R08: 19)     20 of 20 (R08: 20)
lines and branches covered         100%, 100%             100%, 99.5%
gatesim                            24 of 24               24 of 24
=================================  =====================  =====================

The slice's two survivors of R08 are caught: the even half's bit 46 of MBIST
compare unit 1 stuck at 1 by the fault walk ("fault walk step 60: MBIST_FAIL
00dfffff, expected 00ffffff"), and the March sequencer's ``paired`` term stuck
at 1 by the test length ("MBIST test held requests for 6160 cycles"). The top's
one survivor stays, as in R08: the slice reset term of slice 1's MBIST fail
flags, which no test at the top's ports can see (signoff/pending, row
``top_mutant_17``).

The walk covers every column of both halves of each sub-bank word, stuck at 0
and at 1, in exactly one of the four slices. The slice's sign-off mutates all
four copies at once, so it sees the whole walk, but a top-level mutant of one
slice's compare column is caught only about a quarter of the time. The bench's
twelve runs took about 41 s in the top's run, just over the 40 s that sign-off
notes as slowing gatesim and mutants.

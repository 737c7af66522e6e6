=======================
R05 Slice, SIGNOFF PASS
=======================

The slice was signed off again at commit 8973401, with the same layout as
R03, after the bench gained all eleven runs for the slice and its resets fall
before the first clock edge. The sign-off command ran every check in 16.5
minutes and gave SIGNOFF PASS, with 27 checks passed and none failing. The
figures were written to runs/signoff.csv by that run.

1 Before and after
==================

The change against R03 is shown in the following table.

===========  ==========================================  ====================
Check        R03                                         R05
===========  ==========================================  ====================
coverage     lines 82.6%, branches 66.7%                 pass
mutants      14 of 30, 11 of 20                          pass
gatesim      failed at 2 ns from random start            22 of 22 items pass
record       no row                                      recorded
===========  ==========================================  ====================

Layout figures are those of R03 (setup +42.8 ps, hold +3.1 ps, IR drop
0.205% at the virus power, no DRC marker judged). The output is kept in
runs/excerpts/miu_slice_signoff.txt.

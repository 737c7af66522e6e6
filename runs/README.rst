====
Runs
====

Each run that decided something has a record in this folder, and the main
figures of the latest sign-off of each level are in signoff.csv, which the
sign-off command writes with --record. The runs are listed in the following
table. Setup slack is at the slow corner, hold at the fast corner or the worst
corner that sign-off gives, and overflow is that of global routing.

=====  ==========  =================  ==========  ========  =========  ========  =====  =========  =======
Run    Level       Stage reached      Setup WNS   TNS       Hold       Overflow  DRC    Area um2   Cells
=====  ==========  =================  ==========  ========  =========  ========  =====  =========  =======
R01    miu_slice   placement          +108.9 ps   0         -14.3 ps   not run   --     15,366     10,796
R02    jubbah_miu  placement (stub)   -253 ps     not read  not read   not run   --     --         --
R03    miu_slice   GDS, sign-off      +42.8 ps    0         +3.1 ps    0         0      16,580     22,273
R04    jubbah_miu  placement          +64.7 ps    0         not run    3,958     --     159,613    38,705
R05    miu_slice   sign-off PASS      +42.8 ps    0         +3.1 ps    0         0      16,580     22,273
R06    jubbah_miu  GDS, sign-off      +47.7 ps    0         +2.8 ps    33        0      159,613    59,608
R07    jubbah_miu  whole sign-off     +59.8 ps    0         +7.9 ps    not read  0      159,613    60,138
R08    both        sign-off PASS      +61.9 ps    0         +7.9 ps    70        0      159,613    61,325
R09    both        sign-off PASS      +61.9 ps    0         +7.9 ps    70        0      159,613    61,325
R10    both        sign-off PASS      +48.0 ps    0         +7.7 ps    not read  0      159,613    52,560
R11    both        release PASS       +30.8 ps    0         +9.6 ps    not read  0      159,613    52,815
R12    both        release PASS       +30.8 ps    0         +9.6 ps    not read  0      159,613    52,815
R13    both        release PASS       +43.3 ps    0         +7.9 ps    not read  0      159,613    52,501
R14    both        release PASS       +43.3 ps    0         +7.9 ps    not read  0      159,613    52,501
R15    both        release PASS       +80.3 ps    0         +8.7 ps    39        0      159,613    52,491
R16    jubbah_miu  ECO, partial       +80.0 ps    0         +7.7 ps    0         --     159,613    52,510
R17    jubbah_miu  ECO, sign-off PASS +80.0 ps    0         +7.7 ps    0         0      159,613    52,510
R18    all three   release PASS       +80.0 ps    0         +7.7 ps    0         0      159,613    52,510
R19    both        spares, PASS       +79.1 ps    0         +7.9 ps    0         0      159,613    53,938
R20    both        release PASS       +79.1 ps    0         +7.9 ps    0         0      159,613    53,938
R21    top         metal change,      +79.1 ps    0         +5.3 ps    0         0      159,613    53,938
                   PASS
R22    both        checks stopped     +79.1 ps    0         +5.3 ps    0         0      159,613    53,938
R23    both        release PASS       +79.1 ps    0         +5.3 ps    0         0      159,613    53,938
=====  ==========  =================  ==========  ========  =========  ========  =====  =========  =======

Area is the die area; cells are the placed or final count of the layout
(synthesis counts are in the records). R02 was judged before setup repair, so
only its worst path was read. R06 gives the flow's own figures, since its
sign-off run was stopped. R07 to R09 give sign-off's figures for the top; R08's
and R09's slice figures equal R05's, and R09 differs from R08 only in the
bench. R10 to R12 give sign-off's figures for the top, and their slice figures
equal R08's. R11 and R12 are make signoff on clean clones with the release
bars. R10's figures are before the input hold margin of its record, which
moved the top's figures to those of R11. R13 and R14 are make signoff on clean
clones with the release bars after the setup margin of their record, and
their slice figures equal R08's. R15 is make signoff on a clean clone with
the release bars after the register file clock aim of its record, and its
slice figures equal R08's.

Overflow is read from the flow's global-route log by
``scripts/route_overflow.py`` (``make route-overflow``), as the tracks over
capacity that the last route summary gives; R15's comes from the log of its
clean clone (the slice's is 3 tracks). The logs of R10 to R14 were not kept,
so their overflow stays unread. R16 to R18 give the ECO's top: their overflow
is that of the ECO's incremental route, read from the total row of its
congestion table, and the frozen top's route keeps R15's 39 tracks. R16's
sign-off was partial (R16 record) and ran no DRC. R17 is the ECO's first
whole sign-off, with the record, and R18 is make signoff on a clean clone
with the release bars over the slice, the frozen top and the ECO's top, whose
figures the row gives; its slice and frozen top figures equal R15's.
R19 and R20 give the top with spares (release 1.4); its overflow is that of
the spare stage's incremental route, and the slice's stage also routed with
none. R19 names the working runs of the spare stages, whose sign-off of both
levels wrote the record, and R20 is make signoff on a clean clone with the
release bars over both levels with spares. Their slice figures are +41.5 ps
of setup and +2.9 ps of hold, with 616 cells added to R08's 22,273.
R21 to R23 give the top after the metal-only change (release 1.5); its
overflow is that of the change's route, in which only the changed nets and
the neighbours over the used spares are routed. R21 names the working runs
of the change with the sign-off that wrote the record, and the hand mutants
of its RTL patch (``r21_axil_error_mutants.rst``). R22 is make signoff on a
clean clone with the release bars over the slice with spares and the
changed top, which gave SIGNOFF PASS for both and stopped in the failing
cases of the project's flat timing check; R23 is the same on the fixed
commit. The slice's figures in R22 and R23 are R20's.

The RTL measurements on which Jubbah-MIU Interface states the streams of the
throughput limit, the reads without contention, the STATUS ages and the
AXI4-Lite response edges are in ``interface_measurements_release_1_5.rst``.
They are simulations of release 1.5's RTL and no layout run.

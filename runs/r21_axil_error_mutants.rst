==================================================
R21 Hand Mutants of the STATUS.axil_error Change
==================================================

Sign-off draws its mutants over the whole design, so none need land in the
lines that the RTL patch of release 1.5 changes. Each changed line of the
register file (``rtl/miu_axil_regs.sv`` after the axil_error RTL patch) was
therefore mutated by hand, one mutant at a time, on a copy of the patched
sources (release 1.3's patch set, then the axil_error patch set, with this
bench and model). The bench was built for each mutant by the simulator that
sign-off uses (Verilator 5.046, sign-off's flags, the same macro models) and
ran 14 times from a folder that holds the patched test cases: the 12 runs of
``designs/jubbah_miu_metal.json``, ``+test=axil_error`` alone, and release
1.3's run ``+test=axil +test=status_clear``, which holds every earlier
register test and none of the new one.

1 Baseline
==========

Without a mutant all 14 runs pass, so every failure below
comes from its mutant. ``+test=axil_error`` alone runs 7,861 ``clk`` cycles
(7.1 us) in 0.16 s.

2 Results
=========

The mutants and their results are given in the following table. Errors
are those of ``+test=axil_error`` alone, which stops at 20. Earlier runs
counts the other 12 runs that failed (the 11 other runs of the metal bench
and release 1.3's ``axil`` and ``status_clear`` run), so a 0 there means
that only the new test catches the mutant.

============================================================  ======  ===================================================================================================  ============
Mutant                                                        Errors  First failure in ``test=axil_error``                                                                 Earlier runs
============================================================  ======  ===================================================================================================  ============
M01 ID revision left at 0x0101                                3       cycle 518: register 000 reads 4d490101, expected 4d490102                                            3
M02 ``write_mapped``: ``<=`` WORD_FAIL becomes ``<``          4       cycle 752: bresp 10 for a write to 010, expected 00                                                  1
M03 ``write_mapped``: region term lost                        19      cycle 804: bresp 10 for a write to 100, expected 00                                                  5
M04 ``write_mapped`` stuck at 1                               20      cycle 1020: bresp 00 for a write to 014, expected 10                                                 1
M05 ``bresp_q``: ``write_mapped`` inverted                    20      cycle 532: bresp 10 for a write to 008, expected 00                                                  5
M06 ``write_error_clear_q`` loads data bit 2                  20      cycle 1000: STATUS reads 00000021, expected 00000000                                                 1
M07 ``write_error_clear_q`` loads data bit 4                  20      cycle 1000: STATUS reads 00000021, expected 00000000                                                 0
M08 ``write_error_clear_q`` stuck at 1                        6       cycle 2290: STATUS reads 00000001, expected 00000020                                                 1
M09 ``write_error_clear_q`` stuck at 0                        20      cycle 1000: STATUS reads 00000021, expected 00000000                                                 1
M10 STATUS bit 5 reads 0                                      20      cycle 966: STATUS reads 00000001, expected 00000020                                                  1
M11 STATUS bits 5 and 4 swapped                               20      cycle 966: STATUS reads 00000011, expected 00000020                                                  5
M12 STATUS bit 5 inverted                                     20      cycle 544: STATUS reads 00000021, expected 00000000                                                  12
M13 ``error_set``: read term lost                             20      cycle 966: STATUS reads 00000001, expected 00000020                                                  0
M14 ``error_set``: write term lost                            20      cycle 1028: STATUS reads 00000001, expected 00000020                                                 1
M15 ``error_set``: ``ar_handshake`` becomes ``axil_arvalid``  0       none, survived                                                                                       0
M16 ``error_set``: ``write_commit`` becomes ``have_addr_q``   4       cycle 5454: STATUS.axil_error 1, expected 0, read at the register edge of a write to 120             0
M17 ``error_set``: ``!read_mapped`` becomes ``read_mapped``   20      cycle 664: STATUS reads 00000021, expected 00000000                                                  12
M18 ``error_set``: ``||`` becomes ``&&``                      20      cycle 966: STATUS reads 00000001, expected 00000020                                                  1
M19 ``error_set``: ``write_commit`` becomes ``commit_q``      12      cycle 5118: STATUS.axil_error 0, expected 1, read 2 edges after the register edge of a write to 018  0
M20 ``error_clear``: ``write_status`` lost                    3       cycle 2382: STATUS reads 00000001, expected 00000020                                                 1
M21 ``error_clear``: ``write_strb_q[0]`` lost                 4       cycle 2290: STATUS reads 00000001, expected 00000020                                                 0
M22 ``error_clear``: ``write_error_clear_q`` lost             6       cycle 2290: STATUS reads 00000001, expected 00000020                                                 1
M23 ``error_clear``: ``write_commit`` becomes ``commit_q``    20      cycle 3960: STATUS reads 00000001, expected 00000020                                                 0
M24 ``error_clear``: ``write_status`` becomes ``write_ctrl``  20      cycle 1000: STATUS reads 00000021, expected 00000000                                                 1
M25 reset of ``axil_error_q`` lost                            20      cycle 2908: STATUS reads 00000025, expected 00000004                                                 0
M26 clear wins over set                                       8       cycle 3960: STATUS reads 00000001, expected 00000020                                                 0
M27 set loads 0                                               20      cycle 966: STATUS reads 00000001, expected 00000020                                                  1
M28 clear loads 1                                             20      cycle 544: STATUS reads 00000021, expected 00000000                                                  1
============================================================  ======  ===================================================================================================  ============

27 of the 28 mutants are caught by ``+test=axil_error``, which passes
without them. The survivor is M15.

M15 sets the flag on ``axil_arvalid`` alone. It differs from the design
only while a read address of an unmapped register is presented and not yet
accepted, and AXI4-Lite holds ``axil_arvalid`` from then until the
handshake, where the design sets the flag too. No read of STATUS can be
accepted in that window, since the block takes one read at a time, so the
mutant shows only under a master that drops ``axil_arvalid`` before its
handshake, which the protocol forbids. It is equivalent under legal
stimulus, and no test was added for it.

3 Mutants Caught by One Check
=============================

The following mutants are caught by one group of cases of the new test
alone, and no earlier run catches them.

==========================================  ================================================================
Mutant                                      Only check that catches it
==========================================  ================================================================
M16 set on the write address alone          a STATUS read at the register edge of an unmapped write whose
                                            address came a cycle ahead of its data (halves apart, 4 errors)
M19 set of a write one edge late            a STATUS read accepted at the edge at which ``axil_bvalid`` rises
                                            for an unmapped write (12 errors, all three orders)
M21 clear without ``axil_wstrb[0]``         the STATUS writes with data bit 5 set and ``axil_wstrb[0]`` = 0
M26 clear wins over set                     a read of an unmapped address accepted at the clear edge
                                            (8 errors, 4 in each ``aclk_en`` phase)
==========================================  ================================================================

M16 was missed by the first version of the test, which sent address and
data together in its timed cases: that version, run again with M16,
passed. The test now also sends them apart, with the read
taken between them and at the register edge, and catches it.
M07, M13, M23 and M25 are also caught by the new test alone, but by several
of its groups each.

4 The Bench against Both RTLs
=============================

The patched bench, run on the RTL of releases 1.3 and 1.4,
fails in four of its twelve runs, on the ID first and then on bit 5:

::

    test=axil,test=status_clear,test=axil_error  20 errors, cycle 518: register 000 reads 4d490101, expected 4d490102
    test=axil_error alone                         cycle 966: STATUS reads 00000001, expected 00000020 apart from idle
    test=directed                                 cycle 5450: register 000 reads 4d490101, expected 4d490102
    test=resets                                   cycle 6959: ID reads 4d490101 with rresp 00 under a waiting master

Release 1.3's bench, run on the patched RTL, fails on its
ID check in ``test=axil,test=status_clear``, ``test=directed`` and
``test=resets``. With only its ID expectation raised to 0x4D49_0102, its ``axil`` and ``status_clear`` run still fails 11
times on bit 5, for example at cycle 5264 (STATUS reads 00000023, expected
00000002), after the unmapped accesses of ``test=axil``. The STATUS
expectations of the earlier tests therefore had to take bit 5 from the
bench's model, as the patch does.

5 Sign-off's Mutants and Coverage
=================================

``signoff run signoff/jubbah_miu_metal.toml -j 4 --only
lock,design,bench,mutants,coverage``
passed all five checks (SIGNOFF PARTIAL, as ``--only`` gives):

::

    PASS  coverage     3 of 3 items passed, 80 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 413 s
          all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
          survivor 17: miu_mbist_slice.sv:118: u_slice0.g_subbank[0].u_subbank.rst_n stuck at 1
          survivor 21: miu_reset_sync.sv:14: u_reset_ctrl.u_axil_gate_sync.stage1_q is never reset
    lines 100 % (1012 of 1012), branches 99.552 % (444 of 446, miu_tap.sv:76 and :83)

The two survivors are those of releases 1.0 to 1.4. Two of the 53 mutants
drawn lie in the register file, at lines 212 (``ar_handshake`` stuck at 0)
and 289 (the region compile), and both were caught. Neither line is one
that the axil_error patch changes (lines 50, 74, 91, 101, 117, 146, 159,
222 and 250 to 271 of the patched file), so no mutant of sign-off landed in
the change, and the hand mutants above stand in for it.

6 Not Checked Here
==================

The mutants ran on the RTL only, with one seed of the bench. Gate-level runs
of the new test were not made. The layout change of release 1.5 was not
part of these runs; the layout's record is R21's main record.

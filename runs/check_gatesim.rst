..
   ----------------------------------------------------------------------
   check_gatesim.rst    Top bench on the final netlists of both levels
   ----------------------------------------------------------------------

==============================================
Top bench on the final netlists of both levels
==============================================

Sign-off's gate simulation of the top runs the slices as RTL, so the final
netlists had never run together. ``make check-gatesim`` runs the top's routed
netlist with the four routed slice netlists inside, on the kit's cell models
and the bench's macro models, under the top bench. It first ran on the flow
results of commit 2540a7a, with the fault walk and the single faults without
delays. Since run R13 every test runs with delays at both corners. The
results below are those of R15, ``make signoff`` on a clean clone of commit
b569862 (release 1.2); R13 and R14 gave 602 misses where R15 gives 698.

1 Method
========

Delays come from the routed parasitics of both levels, each slice's SPEF read
once for each of its four instances, with the SS libraries for the slow corner
and the FF libraries for the fast one. The flow extracts one SPEF a level, as
sign-off does for all its corners, so the corners differ in their cells only.
Every one of the cells took its delays (the check fails otherwise).

The kit's Verilog holds RVT cells only. The LVT and SLVT cells of the netlists
take the RVT model of the same function, and keep the delays that their own
libraries give. The register edges are put back on the bench's own clock edges
by delaying each clock by its period less the mean latency of the top's
registers, since the port budgets are timed against that mean. Outputs must
settle within 545 ps of an edge, which is the clock period less the
specification's 364 ps output delay of the cluster ports. At the pins,
``jtag_tck`` then comes later against ``clk`` by the difference of the two
latencies, and the bench counts the clk edges of the MBIST start from the
``jtag_tck`` edge at the pins, as the interface does, from that difference
(``+tck_lead_ps``).

The runs are the TAP test, one fault in sub-bank SRAM 13 of slice 1 (with its
38 core resets during status captures), one fault in register file 5 of the
top, and the fault walk over all 24 macros, each at SS and at FF. The walk is
split into four runs of 16 steps, and the whole walk runs once more without
delays. Eight runs go side by side.

2 Results
=========

Each run of R15 is given in the following table with its verdict and its
count of setup and hold check misses.

====================  ========  =========  ============  ========  ========
Run                   Corner    Cycles     Verdict       Misses    Time
====================  ========  =========  ============  ========  ========
tap                   slow      163,774    BENCH PASS    84        624 s
mbist_fault_13        slow      133,858    BENCH PASS    361       278 s
mbist_fault_5         slow      45,858     BENCH PASS    4         234 s
fault_walk_0          slow      133,854    BENCH PASS    6         1051 s
fault_walk_16         slow      133,854    BENCH PASS    6         1021 s
fault_walk_32         slow      133,854    BENCH PASS    6         1063 s
fault_walk_48         slow      133,854    BENCH PASS    6         1083 s
tap                   fast      163,774    BENCH PASS    0         654 s
mbist_fault_13        fast      133,858    BENCH PASS    225       281 s
mbist_fault_5         fast      45,858     BENCH PASS    0         236 s
fault_walk_0          fast      133,854    BENCH PASS    0         1101 s
fault_walk_16         fast      133,854    BENCH PASS    0         1098 s
fault_walk_32         fast      133,854    BENCH PASS    0         1115 s
fault_walk_48         fast      133,854    BENCH PASS    0         1076 s
fault_walk            none      395,240    BENCH PASS    --        49 s
====================  ========  =========  ============  ========  ========

The check printed these lines.

::

   GATESIM PASS tap slow: BENCH PASS, 163774 cycles, delays at slow, 84 timing-check violations, 624 s
   GATESIM PASS mbist_fault_13 slow: BENCH PASS, 133858 cycles, delays at slow, 361 timing-check violations, 278 s
   GATESIM PASS mbist_fault_5 slow: BENCH PASS, 45858 cycles, delays at slow, 4 timing-check violations, 234 s
   GATESIM PASS fault_walk_0 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1051 s
   GATESIM PASS fault_walk_16 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1021 s
   GATESIM PASS fault_walk_32 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1063 s
   GATESIM PASS fault_walk_48 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1083 s
   GATESIM PASS tap fast: BENCH PASS, 163774 cycles, delays at fast, 0 timing-check violations, 654 s
   GATESIM PASS mbist_fault_13 fast: BENCH PASS, 133858 cycles, delays at fast, 225 timing-check violations, 281 s
   GATESIM PASS mbist_fault_5 fast: BENCH PASS, 45858 cycles, delays at fast, 0 timing-check violations, 236 s
   GATESIM PASS fault_walk_0 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1101 s
   GATESIM PASS fault_walk_16 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1098 s
   GATESIM PASS fault_walk_32 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1115 s
   GATESIM PASS fault_walk_48 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1076 s
   GATESIM PASS fault_walk none: BENCH PASS, 395240 cycles, no delays, 49 s
   GATESIM PASS: 15 runs of jubbah_miu_tb on the final netlists

Each of the 698 timing-check misses of R15 lies at one of two kinds of
event. The first is an assertion of ``rst_core_n``, which the bench makes at
a point of its own choosing in a ``clk`` cycle. The registers that take the
reset synchronously then see it change inside their setup or hold window at
the next edge, as the interface allows (Jubbah-MIU Interface, section 7.1).
Each of the 14 runs with delays was run again on R15's netlists with a copy
of the bench that prints every fall of ``rst_core_n`` (not committed), and
688 misses lie from 0 to 0.72 ns after a fall. The 38 resets of the single
sub-bank fault's status captures give most of them (361 at SS, 225 at FF),
and one reset of the TAP test at SS gives 80, on the reorder lanes'
``valid_q`` registers. In each walk run and the fault in macro 5 at SS,
``port_write`` registers of the request crossbar miss setup after the core
resets of the start-in-reset case. The second is the first
stage of a synchronizer, which samples an asynchronous input at any phase by
design: ``u_mbist_top.u_start_sync.stage1_q``, which samples the
``jtag_tck`` domain's start bit (9 misses), and
``u_reset_ctrl.u_trst_sync.stage1_q``, which samples ``jtag_trst_n`` (1 miss,
in the TAP test at SS). The check reports such misses and does not fail on
them. The printed lines include these.

::

   fault_walk_0 slow: $setup violated at jubbah_miu_tb.dut.u_routed.u_mbist_top.u_start_sync.stage1_q$_DFF_P_
   fault_walk_0 slow: $setup violated at jubbah_miu_tb.dut.u_routed.u_req_xbar.port_write[7]$_SDFF_PP0_
   mbist_fault_13 fast: $setup violated at jubbah_miu_tb.dut.u_routed.status_idle_q$_SDFF_PP0_
   mbist_fault_13 slow: $hold violated at jubbah_miu_tb.dut.u_routed.u_axil_regs.region_base_q[0]$_DFFE_PP_

3 Failing case
==============

``make check-gatesim-fail`` ties the D input of sub-bank 1's MBIST mismatch
register (``u_mbist.mismatch_q[1]``) to 0 in a copy of the slice netlist and
runs the single fault in macro 13 (sub-bank 1 of slice 1) without delays. The
bench must report the fault missing, and did in R15.

::

   GATESIM FAIL mbist_fault_13 none: BENCH ERROR at 9407.300 ns, cycle 10346: MBIST fail bits 000000, expected 002000; no BENCH PASS line
   GATESIM FAIL: 1 of 1 runs

4 Not checked
=============

The other bench tests (traffic, AXI4-Lite, resets, power workload) do not
run on the final netlists here. The macros are the bench's behavioural
models, timed at their pins from the macro libraries. Timing-check misses are
listed and are not a verdict.

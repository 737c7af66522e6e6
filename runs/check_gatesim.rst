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
results below are those of R13, ``make signoff`` on a clean clone of commit
18368ee.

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

Each run of R13 is given in the following table with its verdict and its
count of setup and hold check misses.

====================  ========  =========  ============  ========  ========
Run                   Corner    Cycles     Verdict       Misses    Time
====================  ========  =========  ============  ========  ========
tap                   slow      163,774    BENCH PASS    6         925 s
mbist_fault_13        slow      133,858    BENCH PASS    295       363 s
mbist_fault_5         slow      45,858     BENCH PASS    8         292 s
fault_walk_0          slow      133,854    BENCH PASS    10        1551 s
fault_walk_16         slow      133,854    BENCH PASS    10        1518 s
fault_walk_32         slow      133,854    BENCH PASS    10        1540 s
fault_walk_48         slow      133,854    BENCH PASS    10        1506 s
tap                   fast      163,774    BENCH PASS    0         997 s
mbist_fault_13        fast      133,858    BENCH PASS    253       543 s
mbist_fault_5         fast      45,858     BENCH PASS    0         455 s
fault_walk_0          fast      133,854    BENCH PASS    0         1545 s
fault_walk_16         fast      133,854    BENCH PASS    0         1593 s
fault_walk_32         fast      133,854    BENCH PASS    0         1553 s
fault_walk_48         fast      133,854    BENCH PASS    0         1534 s
fault_walk            none      395,240    BENCH PASS    --        42 s
====================  ========  =========  ============  ========  ========

The check printed these lines.

::

   GATESIM PASS tap slow: BENCH PASS, 163774 cycles, delays at slow, 6 timing-check violations, 925 s
   GATESIM PASS mbist_fault_13 slow: BENCH PASS, 133858 cycles, delays at slow, 295 timing-check violations, 363 s
   GATESIM PASS mbist_fault_5 slow: BENCH PASS, 45858 cycles, delays at slow, 8 timing-check violations, 292 s
   GATESIM PASS fault_walk_0 slow: BENCH PASS, 133854 cycles, delays at slow, 10 timing-check violations, 1551 s
   GATESIM PASS fault_walk_16 slow: BENCH PASS, 133854 cycles, delays at slow, 10 timing-check violations, 1518 s
   GATESIM PASS fault_walk_32 slow: BENCH PASS, 133854 cycles, delays at slow, 10 timing-check violations, 1540 s
   GATESIM PASS fault_walk_48 slow: BENCH PASS, 133854 cycles, delays at slow, 10 timing-check violations, 1506 s
   GATESIM PASS tap fast: BENCH PASS, 163774 cycles, delays at fast, 0 timing-check violations, 997 s
   GATESIM PASS mbist_fault_13 fast: BENCH PASS, 133858 cycles, delays at fast, 253 timing-check violations, 543 s
   GATESIM PASS mbist_fault_5 fast: BENCH PASS, 45858 cycles, delays at fast, 0 timing-check violations, 455 s
   GATESIM PASS fault_walk_0 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1545 s
   GATESIM PASS fault_walk_16 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1593 s
   GATESIM PASS fault_walk_32 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1553 s
   GATESIM PASS fault_walk_48 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1534 s
   GATESIM PASS fault_walk none: BENCH PASS, 395240 cycles, no delays, 42 s
   GATESIM PASS: 15 runs of jubbah_miu_tb on the final netlists

Each of the 602 timing-check misses of R13 lies at one of two kinds of
event. The first is an assertion of ``rst_core_n``, which the bench makes at
a point of its own choosing in a ``clk`` cycle. The registers that take the
reset synchronously then see it change inside their setup or hold window at
the next edge, as the interface allows (Jubbah-MIU Interface, section 7.1).
An RTL run of each test with the falls of ``rst_core_n`` printed places every
such miss within 1.2 ns after a fall (to the nanosecond that the print
gives). The 38 resets of the single sub-bank fault's status captures give
most of them (295 at SS, 253 at FF). In each walk run and the fault in macro
5 at SS, ``port_write[6]`` and ``port_write[7]`` of the request crossbar miss
setup by 8 to 16 ps after the two core resets of the start-in-reset case.
The second is the first stage of the MBIST start synchronizer,
``u_mbist_top.u_start_sync.stage1_q``, which samples the ``jtag_tck``
domain's start bit at any phase by design (9 misses). The check reports
such misses and does not fail on them. The printed lines include these.

::

   tap slow: $setup violated at jubbah_miu_tb.dut.u_routed.u_mbist_top.u_start_sync.stage1_q$_DFF_P_
   tap slow: $setup violated at jubbah_miu_tb.dut.u_routed.u_reorder0.valid_q[34]$_SDFFE_PP0P_
   fault_walk_0 slow: $setup violated at jubbah_miu_tb.dut.u_routed.u_req_xbar.port_write[6]$_SDFF_PP0_
   mbist_fault_13 fast: $hold violated at jubbah_miu_tb.dut.u_routed.u_axil_regs.region_base_q[0]$_DFFE_PP_

3 Failing case
==============

``make check-gatesim-fail`` ties the D input of sub-bank 1's MBIST mismatch
register (``u_mbist.mismatch_q[1]``) to 0 in a copy of the slice netlist and
runs the single fault in macro 13 (sub-bank 1 of slice 1) without delays. The
bench must report the fault missing, and did in R13.

::

   GATESIM FAIL mbist_fault_13 none: BENCH ERROR at 9407.300 ns, cycle 10346: MBIST fail bits 000000, expected 002000; no BENCH PASS line
   GATESIM FAIL: 1 of 1 runs

4 Not checked
=============

The other bench tests (traffic, AXI4-Lite, resets, power workload) do not
run on the final netlists here. The macros are the bench's behavioural
models, timed at their pins from the macro libraries. Timing-check misses are
listed and are not a verdict.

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
delays. Since run R13 every test runs with delays at both corners. R15,
``make signoff`` on a clean clone of commit b569862 (release 1.2), gave 698
timing-check misses, where R13 and R14 gave 602. The results below are those
of ``make check-gatesim`` at commit 55e7985 on the final netlists of R15,
which also sorts the misses against the reset edges. It gave the same
verdicts and the same 698 misses as R15.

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

The wrapper prints every rise and fall of ``rst_core_n``, ``rst_axil_n`` and
``jtag_trst_n`` at the ports with its time (``+print_resets``, which every
run gets). After the runs, ``gatesim_misses.py`` places each timing-check
miss of each run with delays against the reset edges that the same run
printed. A miss is allowed in the three cases below, which
``tb/gatesim/allowed_misses.txt`` lists with their reasons.

- It lies within 909 ps (one ``clk`` period) after a fall of ``rst_core_n``.
  The bench asserts that reset at a point of its own choosing in a ``clk``
  cycle, and the registers that take it synchronously see it arrive at any
  phase of ``clk``.
- It lies at the first stage of a synchronizer, which samples a clock
  crossing or a reset port at any phase by design. The nine first stages of
  the top are listed.
- It lies at a spare register of release 1.4 (``spare_c*``) within 10 ps of
  the run's start. Its clock, data and scan pins are tied, and the tie nets
  settle from the unknown start state in the first few ps, which the checks
  take as a clock edge with its data changing. No later edge can come.

The check fails on any other miss, and on a missing log or report, a log
without reset edges, or a line that it can't read.

2 Results
=========

Each run is given in the following table with its verdict and its count
of setup and hold check misses.

====================  ========  =========  ============  ========  ========
Run                   Corner    Cycles     Verdict       Misses    Time
====================  ========  =========  ============  ========  ========
tap                   slow      163,774    BENCH PASS    84        736 s
mbist_fault_13        slow      133,858    BENCH PASS    361       370 s
mbist_fault_5         slow      45,858     BENCH PASS    4         332 s
fault_walk_0          slow      133,854    BENCH PASS    6         1158 s
fault_walk_16         slow      133,854    BENCH PASS    6         1146 s
fault_walk_32         slow      133,854    BENCH PASS    6         1133 s
fault_walk_48         slow      133,854    BENCH PASS    6         1168 s
tap                   fast      163,774    BENCH PASS    0         787 s
mbist_fault_13        fast      133,858    BENCH PASS    225       293 s
mbist_fault_5         fast      45,858     BENCH PASS    0         250 s
fault_walk_0          fast      133,854    BENCH PASS    0         1115 s
fault_walk_16         fast      133,854    BENCH PASS    0         1105 s
fault_walk_32         fast      133,854    BENCH PASS    0         1078 s
fault_walk_48         fast      133,854    BENCH PASS    0         1069 s
fault_walk            none      395,240    BENCH PASS    --        36 s
====================  ========  =========  ============  ========  ========

The whole check took 31 minutes at eight runs side by side, on a machine
shared with other work. The simulation printed these lines.

::

   GATESIM PASS tap slow: BENCH PASS, 163774 cycles, delays at slow, 84 timing-check violations, 736 s
   GATESIM PASS mbist_fault_13 slow: BENCH PASS, 133858 cycles, delays at slow, 361 timing-check violations, 370 s
   GATESIM PASS mbist_fault_5 slow: BENCH PASS, 45858 cycles, delays at slow, 4 timing-check violations, 332 s
   GATESIM PASS fault_walk_0 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1158 s
   GATESIM PASS fault_walk_16 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1146 s
   GATESIM PASS fault_walk_32 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1133 s
   GATESIM PASS fault_walk_48 slow: BENCH PASS, 133854 cycles, delays at slow, 6 timing-check violations, 1168 s
   GATESIM PASS tap fast: BENCH PASS, 163774 cycles, delays at fast, 0 timing-check violations, 787 s
   GATESIM PASS mbist_fault_13 fast: BENCH PASS, 133858 cycles, delays at fast, 225 timing-check violations, 293 s
   GATESIM PASS mbist_fault_5 fast: BENCH PASS, 45858 cycles, delays at fast, 0 timing-check violations, 250 s
   GATESIM PASS fault_walk_0 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1115 s
   GATESIM PASS fault_walk_16 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1105 s
   GATESIM PASS fault_walk_32 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1078 s
   GATESIM PASS fault_walk_48 fast: BENCH PASS, 133854 cycles, delays at fast, 0 timing-check violations, 1069 s
   GATESIM PASS fault_walk none: BENCH PASS, 395240 cycles, no delays, 36 s
   GATESIM PASS: 15 runs of jubbah_miu_tb on the final netlists

The sort placed 688 of the 698 misses within the window after a fall of
``rst_core_n``, from 167 to 721 ps after it, and the other 10 at two
synchronizer first stages. No miss followed another reset edge or lay
outside both. It printed these lines, among others.

::

   After                    Window  Misses  Runs  Delay from the edge
   rst_core_n fall          909 ps     688     8      167 to  721 ps
         422  u_rd_out.g_lane[*].data_q[*]
          59  u_axil_regs.region_base_q[*]
          54  u_req_xbar.port_write[*]
          32  u_reorder2.valid_q[*]
          30  u_rd_out.g_lane[*].u_data_gate.u_icg
          17  u_reorder0.valid_q[*]
          16  u_reorder1.valid_q[*]
          15  u_reorder3.valid_q[*]

   First stage                                  Run                  Check    Misses
   u_mbist_top.u_start_sync.stage1_q            fault_walk_0 slow    $setup        2
   u_mbist_top.u_start_sync.stage1_q            fault_walk_16 slow   $setup        2
   u_mbist_top.u_start_sync.stage1_q            fault_walk_32 slow   $setup        2
   u_mbist_top.u_start_sync.stage1_q            fault_walk_48 slow   $setup        2
   u_mbist_top.u_start_sync.stage1_q            tap slow             $hold         1
   u_reset_ctrl.u_trst_sync.stage1_q            tap slow             $setup        1

   MISSES PASS: 698 misses in 14 runs, 688 within a window after a reset edge, 10 at synchronizer first stages

The misses after a core reset fall lie at the registers that take the reset
synchronously, as the interface allows (Jubbah-MIU Interface, section 7.1).
The reset arrives there up to 721 ps after the fall at SS and up to 319 ps
at FF. The single sub-bank fault gives most of them (361 at SS after 15 of
its 43 core reset falls, 225 at FF after 9), on the read lanes' data registers and clock
gates, the region table and the request crossbar. One core reset of the TAP
test at SS gives 80 on the reorder lanes' ``valid_q`` registers. In each walk
run and the fault in macro 5 at SS, ``port_write`` registers of the request
crossbar miss setup after the core resets of the start-in-reset case. Some
misses stand twice in the report (698 lines, 506 distinct), and the counts
are of lines. The first stages are ``u_mbist_top.u_start_sync.stage1_q``,
which samples the ``jtag_tck`` domain's start bit (9 misses), and
``u_reset_ctrl.u_trst_sync.stage1_q``, which samples ``jtag_trst_n`` (1 miss).

2.1 Release 1.3
---------------

R18, ``make signoff`` on a clean clone of commit 9382cea, ran the same runs on
the ECO's top netlist with the slices of release 1.2, under the patched bench
of the ECO (which reads the new ID). All 15 passed. The misses of each run
equal those of the table above except in ``mbist_fault_13``, which gave 359 at
SS and 226 at FF. The sort printed the following lines.

::

   After                    Window  Misses  Runs  Delay from the edge
   rst_core_n fall          909 ps     687     8      169 to  721 ps
   MISSES PASS: 697 misses in 14 runs, 687 within a window after a reset edge, 10 at synchronizer first stages

The ten first-stage misses are those of the table in section 2, by instance,
run and check.

2.2 Release 1.4
---------------

R20, ``make signoff`` on a clean clone, ran the same runs on the netlists
with spares, under release 1.3's patched bench, and all 15 passed. Its first
attempt on commit 8bf3655 failed the sort on 3,808 misses at the tied spare
registers, every one within 4 ps of the run's start (274 in each run at SS
and 270 at FF, over the 139 spare registers of the top and its four slices).
The third case above was added for them, with its failing case (section 3).
The other misses equal R18's. R20 on commit 9e4ea3c printed:

::

   MISSES PASS: 4505 misses in 14 runs, 687 within a window after a reset edge, 10 at synchronizer first stages, 3808 at tied spare registers at the start

2.3 Release 1.5
---------------

From release 1.5 the check also runs the change's own test,
``test=axil_error``, at both corners, beside the TAP and MBIST runs, on the
changed top with the slices with spares and under the bench of both patch
sets. Its first run, on R21's netlists, failed at both corners on 17
samples of the AXI4-Lite handshake outputs 1 ps after ``rst_axil_n`` fell,
a check of the frozen bench that the earlier runs with delays never reached,
since none of them asserts ``rst_axil_n`` mid-run. With gate delays the
outputs fall only after the reset synchronizer's asynchronous clear and the
ready gate, so the release 1.5 bench samples them once the settling time of
545 ps has passed, as its other output checks do. Both runs then
passed. R23 printed:

::

   GATESIM PASS axil_error slow: BENCH PASS, 7861 cycles, delays at slow, 304 timing-check violations, 5 s
   GATESIM PASS axil_error fast: BENCH PASS, 7861 cycles, delays at fast, 266 timing-check violations, 4 s
   MISSES PASS: 5057 misses in 16 runs, 759 within a window after a reset edge, 10 at synchronizer first stages, 4288 at tied spare registers at the start

The 72 misses after reset edges beyond R20's lie after the ``rst_axil_n``
and ``rst_core_n`` edges that the change's test drives. At the spare
registers the change's two runs add 536 misses at the start (R21's runs of
that test alone), and the two used spare registers, now clocked, give none
in the other runs, 480 more in all.

3 Failing cases
===============

``make check-gatesim-fail`` ties the D input of sub-bank 1's MBIST mismatch
register (``u_mbist.mismatch_q[1]``) to 0 in a copy of the slice netlist and
runs the single fault in macro 13 (sub-bank 1 of slice 1) without delays. The
bench must report the fault missing, and did in R15 and at commit 55e7985.

::

   GATESIM FAIL mbist_fault_13 none: BENCH ERROR at 9407.300 ns, cycle 10346: MBIST fail bits 000000, expected 002000; no BENCH PASS line

It first runs ``check-gatesim-misses-fail``, which copies the report of the
TAP run at SS with its first miss outside the synchronizers moved to 200 ns
after the run's last reset edge. The sort must fail on that miss alone, and
did at commit 55e7985. Since release 1.4 it then moves the report's first
spare register miss as far, past the start, and the sort must fail on it
too, as it did in R20.

::

   outside: tap slow: $setup at u_req_xbar.port_write[7]$_SDFF_PP0_, 148558000 ps, 200000 ps after jtag_trst_n rise
   MISSES FAIL: 1 of 84 misses in 1 runs neither within a window after a reset edge nor at a listed synchronizer first stage

4 Not checked
=============

The other bench tests (traffic, AXI4-Lite, resets, power workload) do not
run on the final netlists here. The macros are the bench's behavioural
models, timed at their pins from the macro libraries. A miss within 909 ps of
a core reset fall is allowed without a look at its path, so a miss of another
cause in that window would pass. The misses at first stages are allowed by
register, whatever their number.

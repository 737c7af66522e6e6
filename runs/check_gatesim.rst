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
and the bench's macro models, under the top bench. The runs below were made on
the flow results of commit 2540a7a (``6_final.v`` and ``6_final.spef`` of each
level), with the simulator and four threads. The check and its failing case
took 9 minutes 49 seconds together.

1 Method
========

Delays come from the routed parasitics of both levels, each slice's SPEF read
once for each of its four instances, with the SS libraries for the slow corner
and the FF libraries for the fast one. The flow extracts one SPEF a level, and
sign-off's SS and FF parasitics of the slice are identical files, so the
corners differ in their cells only. Every one of the 141,129 cells took its
delays (the check fails otherwise).

The kit's Verilog holds RVT cells only. The LVT and SLVT cells of the netlists
take the RVT model of the same function, and keep the delays that their own
libraries give. The register edges are put back on the bench's own clock edges
by delaying each clock by its period less the mean latency of the top's
registers (394.5 ps for clk and 127.8 ps for jtag_tck at the slow corner, 241.6
and 82.2 ps at the fast one), since the port budgets are timed against that
mean. Outputs must settle within 545 ps of an edge, which is the clock period
less the specification's 364 ps output delay of the cluster ports.

The bench's single sub-bank fault adds 38 core resets in status captures, which
triples its run. With delays, one run therefore carries a fault in register
file 5 and one in sub-bank SRAM 13 together. Each fault runs alone without
delays, as does the walk over all 24 macros, to keep the check under ten
minutes.

2 Results
=========

Each run is given in the following table with its verdict and its count of
setup and hold check misses.

====================  ======  =======  ==========  ======  =======
Run                   Corner  Cycles   Verdict     Misses  Time
====================  ======  =======  ==========  ======  =======
tap                   slow    148,198  BENCH PASS  18      491 s
tap                   fast    148,198  BENCH PASS  0       560 s
mbist_fault 5,13      slow    45,858   BENCH PASS  0       217 s
mbist_fault 5,13      fast    45,858   BENCH PASS  0       228 s
mbist_fault 13        none    133,858  BENCH PASS  --      15 s
mbist_fault 5         none    45,858   BENCH PASS  --      8 s
fault walk, 0-23, 64  none    395,240  BENCH PASS  --      36 s
====================  ======  =======  ==========  ======  =======

The check printed these lines, after the first eight of the eleven registers
with misses (two are shown).

::

   tap slow: $setup violated at jubbah_miu_tb.dut.u_routed.u_reorder1.valid_q[35]$_SDFFE_PP0P_
   tap slow: $setup violated at jubbah_miu_tb.dut.u_routed.u_reorder1.valid_q[49]$_SDFFE_PP0P_
   GATESIM PASS tap slow: BENCH PASS, 148198 cycles, delays at slow, 18 timing-check violations, 491 s
   GATESIM PASS tap fast: BENCH PASS, 148198 cycles, delays at fast, 0 timing-check violations, 560 s
   GATESIM PASS mbist_fault_5_13 slow: BENCH PASS, 45858 cycles, delays at slow, 0 timing-check violations, 217 s
   GATESIM PASS mbist_fault_5_13 fast: BENCH PASS, 45858 cycles, delays at fast, 0 timing-check violations, 228 s
   GATESIM PASS mbist_fault_13 none: BENCH PASS, 133858 cycles, no delays, 15 s
   GATESIM PASS mbist_fault_5 none: BENCH PASS, 45858 cycles, no delays, 8 s
   GATESIM PASS fault_walk none: BENCH PASS, 395240 cycles, no delays, 36 s
   GATESIM PASS: 7 runs of jubbah_miu_tb on the final netlists

The 18 timing-check misses of the TAP run at the slow corner are setup checks
of ``valid_q`` registers in the four reorder buffers, all at the clock edge of
110,950.91 ns and short by 1 to 8 ps. The bench asserts ``rst_core_n`` at
110,950.195 ns for a 4-cycle core reset, and these registers take the reset
synchronously. The assertion is asynchronous, and a transfer at the first
``clk`` edge after it may or may not complete (Jubbah-MIU Interface, section
7.1), so its path from the pin is not timed. The registers reset one edge
later, inside the pulse, and the bench passes.
The check reports such misses and does not fail on them.

3 Failing case
==============

``make check-gatesim-fail`` ties the D input of sub-bank 1's MBIST mismatch
register (``u_mbist.mismatch_q[1]``) to 0 in a copy of the slice netlist and
runs the single fault in macro 13 (sub-bank 1 of slice 1) without delays. The
bench must report the fault missing, and did.

::

   GATESIM FAIL mbist_fault_13 none: BENCH ERROR at 9407.300 ns, cycle 10346: MBIST fail bits 000000, expected 002000; no BENCH PASS line
   GATESIM FAIL: 1 of 1 runs

4 Not checked
=============

The fault walk and the single faults run without delays only, and the other
bench tests (traffic, AXI4-Lite, resets, power workload) do not run on the
final netlists here. The macros are the bench's behavioural models, timed at
their pins from the macro libraries. Timing-check misses are listed and are
not a verdict. Both corners read the same SPEF, as section 1 says.

========================================
R02 Top, first placement on a slice stub
========================================

The first placement of ``jubbah_miu`` used the RTL of the first integration
and a stub abstract of the slice (clock to output 120 ps, setup 60 ps). It was
run to find RTL causes of timing misses while they are cheap to fix.

1 Failing paths
===============

The worst paths before setup repair are given in the following table (slow
corner, ideal clocks).

=============================================  ======================================  ===========
Start                                          End                                     Slack
=============================================  ======================================  ===========
``u_reset_ctrl.u_core_sync.stage2_q`` (clk)    ``axil_arready`` (aclk, 1.0 ns budget)  -253 ps
``u_slice3/ret1_tag[8]``                       ``u_reorder0`` register file write      -61 ps
``u_slice3/credit_queue[3]``                   ``u_expander.reorder_count_q[7]``       -36 ps
=============================================  ======================================  ===========

2 Diagnosis and fix
===================

The AXI4-Lite ready outputs were gated by the core reset synchronizer, a
clk flop that can change on an odd core edge, so the path had one core period
against an output budget on aclk and could never close. The AXI4-Lite domain
now takes the core reset through its own synchronizer on aclk.

The return path crossed the whole band in one cycle: the slice's return
register, the buffer bypass, lane arbitration, an 8:1 data multiplexer, the
MBIST multiplexer of the register-file wrapper and 320 um of wire. A lane
register now sits between the arbiter and the register-file write, using the
reserve edge of the pipeline, and the MBIST select is registered. The read
latency grows from 11 to 12, within the limit of 13, and the return credit loop
stays 5 cycles because a buffer slot is freed when its sector leaves the
buffer.

The returned sub-bank credit fed the issue check and then a ripple adder. The
counts now choose among values formed ahead from registers.

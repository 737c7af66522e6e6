=====================================================
R10 Top with the AXI4-Lite reset fix and scan reorder
=====================================================

Both levels were rebuilt from an empty build folder. The slice is the frozen
design of R08, and its rebuilt layout and sign-off figures equal R08's
exactly (setup +42.8 ps, hold +3.1 ps, SIGNOFF PASS). The top carries the RTL
change of commit cb00821, in which the AXI4-Lite handshake gates take
``rst_axil_n`` through an asynchronous-assert synchronizer (Jubbah-MIU Design
Review, section 3, change C2), and its scan chains are reordered by clock leaf
after the clock tree (commits 2540a7a and 264e2da). The top was signed off
whole at commit 3901db5 with ``--record``, in 58 minutes on 10 threads beside
other work, and gave SIGNOFF PASS. Its figures against R08's are given in the
following table.

=======================================  ==========================  ==========================
Figure                                   R08                         R10
=======================================  ==========================  ==========================
verdict                                  SIGNOFF PASS                SIGNOFF PASS
setup slack, SS                          +61.9 ps                    +48.0 ps
hold slack, worst corner                 +7.9 ps                     +7.7 ps
power                                    117.89 mW                   117.08 mW
cells after synthesis                    32,567                      32,134
cell area                                8,334 um2                   7,768 um2
cells of the final layout               61,325                      52,560
hold buffers, post-route repair          10,990 (at global route)    1,749
mutants caught (all, control)            29 of 30, 20 of 20          28 of 30, 20 of 20
DRC markers outside the stock classes    0                           0 (228,225 stock in 17 rules)
=======================================  ==========================  ==========================

The new survivor is the first stage of the handshake gates' synchronizer left
without reset. The gates then open one ``aclk`` edge early on release, while
the plain synchronizer still holds the handshake registers cleared, so only a
pulse shorter than the specified minimum could show it. It is listed in
signoff/pending beside the slice reset term of R08.

1 Worst Hold Paths
==================

The worst hold paths of both levels were read in the sign-off reports of this
run (func mode, first paths of each group). They are given in the following
table.

==========  ======  ===============================================  ==============================================  ==============
Level       Corner  Start                                            End                                             Slack
==========  ======  ===============================================  ==============================================  ==============
miu_slice   FF      scan_in[0] (port)                                macro_wdata_q[13] of sub-bank 0, scan input     +3.8 ps
miu_slice   FF      req0_data[87] (port)                             u_in.port0_data[87]                             +5.4 ps
miu_slice   FF      entry data_q[59] of sub-bank 2                   entry data_q[88] of sub-bank 0, scan input      +5.5 ps
jubbah_miu  FF      wr_data[368] (port)                              u_wr_in.g_beat[1].data_q[368]                   +7.9 ps
jubbah_miu  FF      u_ret_xbar buffer 1 entry 4, bit 0               same entry, bit 18, scan input                  +9.9 ps
==========  ======  ===============================================  ==============================================  ==============

The worst paths of both levels start at input ports and are set by the port
budgets, not by the chain order. The slice's chains are therefore left as
stitched: its worst hold is a port path, and the slice keeps its signed-off
design. In the top, the reorder after the clock tree brings the flops of one
leaf together, and the hold buffers of the post-route repair fall from about
11,000 to 1,749 with setup still met; the remaining chain hops sit at the 10 ps
repair margin.

2 Project Checks and the Flat Hold Miss
=======================================

On the R10 layouts the scan shift (20 chains, 29,788 flops), the four-state
reset check (19 outputs known for 256 cycles), the SLVT share (10.6% at the
top, 0.27% in the slice, 4.10% overall) and the slice's IR maps passed. The
flat timing across the levels failed at the fast corner.

::

   FLAT TIMING FAIL: func FF: hold slack -1.11 ps
   FLAT TIMING FAIL: shift FF: hold slack -0.23 ps

Both misses are on ``wr_data`` inputs into the write beat registers
(``wr_data[368]`` in func, ``wr_data[380]`` in shift). Sign-off times these
inputs against the top's mean clock arrival over its own registers, launched at
242.2 ps at FF. The flat run's mean also counts the slices' 19,264 registers,
whose latency is lower, and launches the same input at 233.2 ps, about 9 ps
earlier. The top's repair, with its 10 ps hold margin, had left 7.9 ps in its
own view, which is not enough in the flat one.

The fix, commit 6c1a851, sets the minimum input delay of the clk inputs 10 ps
below their budget in the top's post-tree hook, ahead of hold repair, so that
these inputs hold in both views. From the same placement the flow gave the
figures in the following table, and a partial sign-off of the new layout
(slack, power, placement, size, design and parasitics, with ``--record``) and
the flat timing check on it confirmed them.

=======================================  ==========================  ==========================
Figure                                   R10 layout                  after 6c1a851
=======================================  ==========================  ==========================
flat hold, FF (func, shift)              -1.11 ps, -0.23 ps          +5.59 ps, +5.59 ps
flat hold, SS                            +14.1 ps                    +16.1 ps
flat setup, SS                           +51.8 ps                    +23.7 ps
sign-off setup, SS                       +48.0 ps                    +30.8 ps
sign-off hold, worst corner              +7.7 ps                     +9.6 ps
SLVT cells at the top                    10.7%                       13.1%
cells in the flow's final report         52,012                      52,267
=======================================  ==========================  ==========================

The setup margin falls by 17 ps. The worst setup path after the change is
internal to the descriptor expander (``advance_q`` to ``mode_q``), not an input
path, so the loss comes from the repair finding another result after the added
input buffers rather than from the buffers' own delay. Setup stays met with
30.8 ps in sign-off and 23.7 ps flat. A flow that restricts the extra margin to
the late repair after global routing was not tried. The whole sign-off of the
final layout is run R11.

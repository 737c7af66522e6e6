===========================================
R07 Top, layout fixes and first whole run
===========================================

``jubbah_miu`` was laid out again at commit 4c86cff with the port buffers kept
through repair, the unread AXI4-Lite inputs listed, and the slices' clock pins
balanced by their median register latency. A whole sign-off run of that layout
took 58 minutes on 11 cores. It failed on one check of the design, port skew,
which the layout of commit d3f98b7 then fixed. The figures of both layouts are
given in the following table (flow setup at the slow corner and hold at the
fast corner, sign-off and flat figures as named).

=====================================  ======================  ======================
Figure                                 4c86cff                 d3f98b7
=====================================  ======================  ======================
flow, final setup and hold             +53.2 ps, +8.8 ps       +50.4 ps, +8.8 ps
cells                                  59,601                  60,788
router violations                      0                       0
sign-off setup and hold                +59.8 ps, +7.9 ps       +61.9 ps, +7.9 ps
sign-off port skew at SS (limit 45.5)  63.0 ps                 11.0 ps
tree latency at SS (sign-off mean)     436.9 ps                396.5 ps
flat skew across levels, SS and FF     73.7 ps, 48.3 ps        56.8 ps, 36.5 ps
flat hold, SS and FF                   +15.7 ps, +5.6 ps       +16.1 ps, +5.6 ps
=====================================  ======================  ======================

1 Causes and Fixes
==================

Flat timing of the layout before this run (the R06 flow with port buffers kept)
read 106 ps of skew across the levels at SS, against the limit of 100 ps, and
hold misses of 3.1 ps (functional) and 6.7 ps (shift) at FF, all from input
ports into the top's registers. The skew report showed the cause::

    jubbah_miu    10559 sinks    426.07 to   498.20 ps, median   435.31 ps
    u_slice0       4816 sinks    394.16 to   439.13 ps, median   400.88 ps

The tree builder balances a slice by the latest sink of its timing view (about
230 ps at SS), but most slice registers sit about 30 ps sooner. Port budgets
count from the mean arrival over all registers, which the early slices pulled
down, so the port hold misses had the same cause. The slice's view step now
writes its median register latency per corner (203.6 ps at SS), and the top
puts buffers at each slice's clock pin until the slice's median meets the
top's.

The whole run then failed clocks::

    fail port_skew/func/SS/clk: 0.063046 ns (at most 0.04545),
         u_rd_out.g_lane[0].data_q[26]$_SDFF_PP0_/CLK at 0.4999, mean 0.4369;
         129 of 1715 port registers over

The late registers, lane 0's read data and 18 request crossbar registers, hung
from branches in which the tree builder had used the hold cells HB1xp67 to
HB3xp67 as tree buffers, at 40 to 75 ps each. Those cells are free for hold
repair, so the tree step now bars them until the tree is built. The whole
tree became about 40 ps faster, and port skew fell to 11.0 ps.

2 Sign-off of 4c86cff
=====================

26 checks passed. The failures were port skew, and two pending rows under
which nothing failed any more (electrical and DRC), which had to be removed.

=============  =========================================================
Check          Result
=============  =========================================================
structure      pass, 27 unread inputs listed with their reason
electrical     pass, jtag_trst_n keeps its port buffer
drc            pass, 331 of 1,653 windows, no marker outside the classes
               that stock blocks break (226,834 stock markers)
lvs, routing   pass
ir             VDD 1.35%, VSS 1.39% at the virus power (limit 2.0%)
power          117.7 mW, each slice counted with its own 18.78 mW
mutants        28 of 30 and 18 of 20, four survivors
levels         pass, on the slice run of R05
record         open, no row for the top in signoff.csv
=============  =========================================================

The DRC markers that R06 reported outside the stock classes were read again.
The unnamed category is the deck's M1.S.2, which stock blocks break. Every
GCUT.AUX.1, M4.W.5, V1.M2.EN.2, M5.W.5 and M2.A.1 marker of R06 lay in the
0.6 um margin that the sign-off cuts around each window, where a gate or a
wire is cut off, and none lay inside a window, so none was counted.

The project's checks on this run: the current balance passed at 168.1 mA per
rail (four slices at 26.8 mA, top logic 37.2 mA and register files 23.6 mA,
the same at the bump sources), and the IR maps at 1.25 times the virus power
read 11.8 mV (1.69%) on VDD and 12.2 mV (1.74%) on VSS, worst at a slice's
supply pins.

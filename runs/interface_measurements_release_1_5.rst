==============================================
Port measurements on the RTL of release 1.5
==============================================

Jubbah-MIU Interface left some outcomes at the ports open: the streams that
the throughput limit covers, what counts as a read without contention, the
age of the STATUS fields, the AXI4-Lite response edges, when a completed
write is safe from a core reset, and when a read descriptor entry is freed.
This record gives the measurements on the RTL of release 1.5 (both patch
sets applied) from which sections 2.5, 2.6, 4.1, 4.3, 7.4 and 8.5 of the
Interface now state them. No RTL, bench or layout changed.

The runs used four harnesses in Verilator 5.046, and the latency, reset,
stall and STATUS cases were repeated in the project's simulator with the
same figures. One harness is a copy of the top-level bench with a stream
test added, which keeps the bench's throughput count and scoreboard, with
memory preloaded, every read checked and every write read back. The other
three drive the ports and sample the internal state at every ``clk`` edge.
The harness clock is 1 ns, which changes no edge count in RTL simulation.
The harnesses were built in a scratch folder and are not part of the
repository, so ``make`` cannot rebuild these figures.

1 Throughput
============

A figure is sectors moved over four times the cycles from the first to the
last sector moved on ``wr_`` and ``rd_``, with the cluster always ready, in
fine blocks. R is a stream of reads, W of writes, A of both in turn, each
of 4,096 to 16,384 sectors (32,768 for the worst unaligned cases), with
tiles of 4 to 16 rows at pitches of 4 to 2,044 sectors. The worst figures
of 73,588 streams are listed in the following table.

===========================================================  =======  =============================  =======  =======
Streams                                                      Count    Worst R                        Worst W  Worst A
===========================================================  =======  =============================  =======  =======
unit stride, 16,384 sectors, all 4,096 bases                 12,288   88.97% (base 123)              99.98%   99.25%
unit stride, 4 to 128-sector descriptors                     7,456    88.68% (4 sectors, base 1918)  99.98%   99.47%
unit stride, 4,096 sectors, all bases                        6,016    88.73%                         99.90%   97.06%
tiles 4 to 64 wide, width, pitch and base multiples of four  11,826   100.00%                        99.90%   98.84%
tiles 1 wide, power-of-two pitch, base aligned to 4 pitches  972      100.00%                        99.90%   98.84%
tiles 2 wide, the same                                       972      89.51% (16x2, pitch 16)        99.90%   98.18%
tiles with width a multiple of four, unaligned bases         9,278 R  78.23% (16x8, pitch 256)       99.98%   95.01%
tiles 2 wide, unaligned bases                                4,266    80.00% (16x2, pitch 256)       79.98%   79.81%
tiles 3, 5, 6, 7 and 9 wide                                  2,040    66.66% (4x3, pitch 256)        66.67%   66.54%
five-sector descriptors                                      48       62.49%                         62.49%   62.40%
===========================================================  =======  =============================  =======  =======

A beat that puts three or four sectors in one slice takes two cycles,
because the expander holds one beat at a time and loads the next only when
every lane has issued (``miu_expander.sv``, ``lanes_done``), and a slice
takes two lanes a cycle (``slice_ok``). Tiles three sectors wide then need
1.5 cycles a beat. In the read streams of unaligned tiles, stall counters
showed no slice stalls, but sub-bank credit stalls and slices out of return
credits. Their cause was not isolated further. The bench's ``test=unit_stride``
and ``test=tile_2d`` print 99% on the same RTL, since they read and write in
turn. A stream of eight 16x16 tiles at pitch 64 from base 59 gave 85.3% to
89.2% in reads over 13 tile walks.

2 Read latency
==============

Single reads from an idle block with ``rd_ready`` at 1 (all bases with four
sectors, and random descriptors, fine and coarse) gave the latencies in the
following table, by the most sectors of the first beat in one sub-bank and
in one slice.

======================  ======  ============================
Sub-bank / slice        Reads   Latency
======================  ======  ============================
1 / 1 or 1 / 2          25,065  12
1 / 3 or 1 / 4          10,826  13
2 / 2 to 2 / 4          3,071   13 to 16
3 / 3 or 3 / 4          282     14
4 / 4                   332     15
======================  ======  ============================

A unit-stride read of four sectors in a coarse block puts all four in one
slice and takes 13. A completed write just before the read, even with its
sectors still queued in the read's sub-bank, did not change the figure.

3 Completed writes and the core reset
=====================================

A one-sector write behind eight reads of its sub-bank, with ``rst_core_n``
low for four cycles from within the cycle after the edge at which the
cluster took its completion, was lost. With the fall one cycle later or
more it was kept. With four four-sector reads ahead in the same sub-bank it
was lost up to two cycles later. A sector is kept when it is granted at or
before the first ``clk`` edge after the fall (``miu_subbank.sv``, the queue
and macro enable flip-flops). In 80 rounds of a core reset right after
STATUS read ``idle`` = 1 (40) or the internal idle signal rose (40), each
after traffic that left sectors queued and each checked by reading back all
4,096 sectors, no data was lost, since idle needs every credit home and a
credit returns with the macro write.

4 Read port
===========

With ``rd_ready`` low from an idle block, 18 reads of one beat, 17 of two
beats or 16 of four beats were issued, and a write behind them completed
during the stall, while one behind a further read waited. An entry is freed
when the last beat of its descriptor moves from the reorder banks into the
stage register (``miu_rd_out.sv``, ``rdesc_free_q``), the first of the two
output registers. After the stall, 698 held beats of 14 to 21 reads left at
consecutive edges from the first edge with ``rd_ready`` at 1, and 14,541
beats under a random ``rd_ready`` left at the earliest edge that their
sectors allowed.

5 AXI4-Lite
===========

Over 1,570 reads and 1,200 writes with both ``aclk_en`` phases, the halves
of a write in either order, in one cycle or with gaps, and random ready
inputs, ``axil_rvalid`` rose at the edge that accepted the read address,
with the registers as they stood before that edge. Each write took effect
one ``aclk`` edge after its later half was accepted, and ``axil_bvalid``
rose at the next. Over 1,100 table writes and 7,700 reads while the response
was held, BLOCK_MODE and ``STATUS.alias`` read old at the edge at which
``axil_bvalid`` rose and new from the next, and CTRL and REGIONn read new
from that edge.

6 STATUS
========

Over 207,860 STATUS reads, ``idle`` matched the block as it stood after the
edge two ``clk`` edges before the accepting edge, and ``mbist_busy`` and
``mbist_done`` matched their flip-flops one edge before. With nothing owed
to the cluster after the last transfer on its channels (edge L), the worst
case is a write whose sectors take all six credits of one queue in its last
three issue cycles: the last is granted at L+5, its credit is home at L+6,
the registered idle signal rises at L+7, and a read accepted at L+8 returns
1. Directed cases of that kind and 100,000 quiet periods of traffic biased
to such backlogs (1,295,190 STATUS reads) reached L+8 and never later. A
small cycle model of one queue, with reads held at its head for any time,
gave the same bound. After a last read beat with no completion at the same
edge the worst was L+7. The bound rests on these runs and the model, not on
a proof on the RTL.

7 Not measured
==============

Coarse regions for throughput, tiles under four rows or with a pitch below
their width, streams that mix shapes, throughput with ``rd_ready`` below
100%, and STATUS during MBIST, resets or table changes were not measured.
No netlist was simulated for this record.

====================
Jubbah-MIU Interface
====================

1 Ports of jubbah_miu
=====================

The top, ``jubbah_miu``, connects to the tensor cluster over four channels on
the core clock, to the control fabric over AXI4-Lite on the divided clock, and
to the chip's test logic over JTAG and scan. An input budget is the range of
arrival times after the clock edge at the pin. An output budget is the range
of external delay that an output must leave before the capturing edge. The
reset value of an output is the value it holds while its domain is in reset.

1.1 Cluster Channels
--------------------

The cluster abuts the block on its north edge. The cluster channels are listed
in the following table. They are all timed on ``clk`` with a budget of 0.0 to
0.364 ns.

===============  ====  =====  =====  ==============================================
Port             Dir   Width  Reset  Function
===============  ====  =====  =====  ==============================================
``req_valid``    in    1             descriptor valid
``req_ready``    out   1      0      descriptor accepted
``req_write``    in    1             1 for a write, 0 for a read
``req_id``       in    8             returned with the read beats or the completion
``req_base``     in    12            sector index of sector 0
``req_stride``   in    12            sectors from one row to the next
``req_rows``     in    8             rows minus one
``req_cols``     in    8             sectors per row minus one
``wr_valid``     in    1             write beat valid
``wr_ready``     out   1      0      write beat accepted
``wr_data``      in    512           four sectors, lane ``j`` in bits
                                     ``[128*j+127:128*j]``
``wr_last``      in    1             last beat of a write descriptor
``rd_valid``     out   1      0      read beat valid
``rd_ready``     in    1             read beat accepted
``rd_data``      out   512    0      four sectors, lane ``j`` in bits
                                     ``[128*j+127:128*j]``
``rd_mask``      out   4      0      bit ``j`` set when lane ``j`` holds a sector
``rd_last``      out   1      0      last beat of a read descriptor
``rd_id``        out   8      0      id of the read descriptor
``wrc_valid``    out   1      0      write completion, one cycle, no ready
``wrc_id``       out   8      0      id of the completed write descriptor
===============  ====  =====  =====  ==============================================

1.2 AXI4-Lite
-------------

The ports of the AXI4-Lite slave are listed in the following table. They are
all timed on ``aclk`` with a budget of 0.0 to 1.0 ns. At the boundary ``aclk`` has the phase
of the fabric's 550 MHz clock.

==================  ====  =====  =====  ==========================
Port                Dir   Width  Reset  Function
==================  ====  =====  =====  ==========================
``axil_awvalid``    in    1             write address valid
``axil_awready``    out   1      0      write address accepted
``axil_awaddr``     in    12            byte address
``axil_wvalid``     in    1             write data valid
``axil_wready``     out   1      0      write data accepted
``axil_wdata``      in    32            write data
``axil_wstrb``      in    4             byte strobes
``axil_bvalid``     out   1      0      write response valid
``axil_bready``     in    1             write response accepted
``axil_bresp``      out   2      0      OKAY (00) or SLVERR (10)
``axil_arvalid``    in    1             read address valid
``axil_arready``    out   1      0      read address accepted
``axil_araddr``     in    12            byte address
``axil_rvalid``     out   1      0      read data valid
``axil_rready``     in    1             read data accepted
``axil_rdata``      out   32     0      read data
``axil_rresp``      out   2      0      OKAY (00) or SLVERR (10)
==================  ====  =====  =====  ==========================

1.3 Clocks, Resets and Test
---------------------------

The remaining ports are listed in the following table.

=================  ====  =====  =====================  =====  ================================
Port               Dir   Width  Clock                  Reset  Budget
=================  ====  =====  =====================  =====  ================================
``clk``            in    1      core clock, 0.909 ns,         clock
                                scan clock in shift,
                                10 ns
``rst_core_n``     in    1      asynchronous                  none, low active
``rst_axil_n``     in    1      asynchronous                  none, low active
``aclk_en``        in    1      ``clk``                       0 to 50% of ``clk`` (0.455 ns)
``jtag_tck``       in    1      50 ns                         clock
``jtag_tms``       in    1      ``jtag_tck``                  0.0 to 20.0 ns
``jtag_tdi``       in    1      ``jtag_tck``                  0.0 to 20.0 ns
``jtag_tdo``       out   1      ``jtag_tck``, falling  0      0.0 to 20.0 ns
                                edge
``jtag_trst_n``    in    1      asynchronous                  none, low active
``scan_en``        in    1      static in each mode           0 in func, 1 in shift
``test_mode``      in    1      static in each mode           0 in func, 1 in shift
``scan_in``        in    20     ``clk``                       0 to 30% of ``clk`` in func
``scan_out``       out   20     ``clk``                       0 to 30% of ``clk`` in func
=================  ====  =====  =====================  =====  ================================

In shift mode all ports have a budget of 0.0 to 3.0 ns on the 10 ns scan
clock. ``scan_in[4*s+7:4*s+4]`` and ``scan_out[4*s+7:4*s+4]`` belong to the
chains of slice ``s``, and bits 3 to 0 to the top's chains. In func mode
``scan_out`` carries the last flip-flop of each chain and has no meaning.

``aclk_en`` must be high in the core cycle that starts two core edges before
each rising edge of the fabric's clock, and low in the other cycles. If the
fabric clock rises at core edges 0, 2 and 4, ``aclk_en`` is high from edge -2
to edge -1, from edge 0 to edge 1 and so on, and ``aclk`` then rises at edges
0, 2 and 4. ``aclk_en`` must pulse whenever the AXI4-Lite ports are used or
the block is reset.

2 Cluster Channels
==================

2.1 Handshake
-------------

The request, write and read channels use valid and ready. The rules are the
following.

1. A transfer takes place at a rising edge of ``clk`` at which valid and
   ready are both 1.
2. The sender holds valid at 1 and the payload stable from the cycle in which
   it raises valid until the transfer.
3. The block's outputs come from flip-flops, gated only by the reset, so none
   depends on an input in the same cycle. A ready of the block may rise and
   fall without a transfer.
4. The cluster must present a write request without waiting for
   ``wr_ready``, and it must send the beats of each accepted write descriptor
   without waiting for read data or a completion. The block can otherwise
   stall, because requests are issued strictly in order.
5. ``rd_ready`` may stay low for any time (section 8.5).
6. The completion channel has no ready. The cluster must take each pulse.

2.2 Request Descriptors
-----------------------

A descriptor with ``rows`` = R and ``cols`` = C covers N = (R + 1)(C + 1)
sectors, from 1 to 65,536. Sector ``k`` (0 to N - 1) lies in row
``r = k / (C + 1)`` and column ``c = k mod (C + 1)``, at sector index
``(base + r*stride + c) mod 4096``. Addresses wrap around the 64 KB, and all
field values are legal. Sector ``k`` travels in lane ``k mod 4`` of beat
``k / 4``. Each descriptor starts in lane 0 of a new beat, and it has
B = ceil(N / 4) beats. The last beat holds N - 4(B - 1) sectors, in the
lowest lanes.

The following table shows the beats of a descriptor with base 0x010, stride
0x040, ``rows`` = 1 and ``cols`` = 4, ten sectors in three beats.

====  ======  ======  ======  ======  ===========
Beat  Lane 0  Lane 1  Lane 2  Lane 3  ``rd_mask``
====  ======  ======  ======  ======  ===========
0     0x010   0x011   0x012   0x013   1111
1     0x014   0x050   0x051   0x052   1111
2     0x053   0x054                   0011
====  ======  ======  ======  ======  ===========

2.3 Write Data
--------------

Write beats belong to the write descriptors in their order of acceptance,
with B beats to each. Beat ``b`` of a descriptor carries sector ``4b + j`` in
lane ``j``. In the last beat, lanes without a sector are ignored. ``wr_last``
must be 1 on the last beat of each write descriptor and 0 on the
others. The block counts beats itself, and a wrong ``wr_last`` sets the sticky
``wr_last_error`` status bit without changing the data path (section 8.4).
The block may accept up to two beats ahead of their descriptor.

2.4 Read Data
-------------

Read beats leave in the order in which the read descriptors were accepted,
and the beats of each descriptor leave in tensor order. Each beat carries its
sectors in their lanes, with ``rd_mask`` set for those lanes and the other
lanes of ``rd_data`` at 0. ``rd_last`` is 1 on the last beat of a descriptor,
and ``rd_id`` carries the descriptor's id on each beat. At most one beat
leaves per cycle. While ``rd_valid`` is low, ``rd_data``, ``rd_mask``,
``rd_last`` and ``rd_id`` hold the last beat, and they are 0 after a core
reset.

2.5 Write Completion
--------------------

Each write descriptor gets one completion, a one-cycle pulse of ``wrc_valid``
with its id on ``wrc_id``. Completions come in the order in which the write
descriptors were accepted. Between pulses ``wrc_id`` holds the last id, and
it is 0 after a core reset. A completion comes after the transfer of the
descriptor's last beat, once all its sectors have been issued toward the
sub-banks, so that all later requests are ordered after it. The sectors can
still wait in the sub-bank queues after the completion, which matters only at
a core reset (section 7.4). The order between completions and read beats is
free.

2.6 Latency, Throughput and Workloads
-------------------------------------

The read latency is the number of ``clk`` edges from the request transfer
(edge 0) to the edge at which the cluster samples ``rd_valid`` = 1 with the
first beat, with ``rd_ready`` held at 1. A read is without contention when
the block is idle and its first beat puts at most one sector in each
sub-bank and at most two in each slice. The design gives 12 for such a read,
and the limit is 13. A first beat with more sectors in one sub-bank or slice
takes longer.

A throughput figure is the percentage of 64 B per cycle that a stream of
back-to-back descriptors sustains, with the cluster always ready, from the
first to the last sector moved. A figure is taken over a stream of at least
4,096 sectors in fine regions, in descriptors of a multiple of four sectors,
with all reads, all writes, or reads and writes in turn. The following
streams must reach at least 85%.

1. Unit-stride streams from any base, in which each descriptor is one row
   and starts where the one before it ended.
2. Tiles 4 to 64 sectors wide and 4 to 16 rows high whose width, row pitch
   and base are multiples of four sectors, with the pitch at least the
   width.
3. Tiles one or two sectors wide and 4 to 16 rows high at a power-of-two
   pitch from 4 to 1,024 sectors, from a base aligned to four times the
   pitch.

Other streams can fall below 85%. A beat that puts three or four sectors in
one slice takes two cycles, so tiles three sectors wide can fall to about
67%. Tiles from a base that is not a multiple of four sectors can fall
below 80%. A descriptor whose sector count is not a multiple of four ends in
a partial beat (section 2.2), so a stream of five-sector descriptors reaches
at most 62.5%.

The testbench measures streams of its own and prints the figures in the
following table.

===================================  =====================  ===================================
Line                                 Run                    Limit
===================================  =====================  ===================================
``FIGURE unit_stride_pct N``         ``test=unit_stride``   at least 85
``FIGURE tile_2d_pct N``             ``test=tile_2d``       at least 85
``FIGURE read_latency_cycles N``     ``test=unit_stride``   at most 13, first read without
                                                            contention
===================================  =====================  ===================================

The power workload (run ``test=power_workload``) is a stream of full-rate,
back-to-back writes and reads with the data complemented every cycle, striding
over all sixteen sub-banks. Its activity gives the power for the IR-drop
analysis. The measured figures are given in Jubbah-MIU Specification, section
12.1.

3 Storage and Order
===================

3.1 Storage Map
---------------

Each sector index ``s`` is stored at one slice, sub-bank and row, chosen by
the mode of its 4 KB block. The mode of ``s`` is bit ``s[11:8]`` of the
block-mode vector (0 for fine, 1 for coarse), which software can read in the
BLOCK_MODE register. The map is given in the following table.

======  ===============================================  ==========================  ======================
Mode    Slice                                            Sub-bank                    Row
======  ===============================================  ==========================  ======================
fine    ``s[1:0]^s[3:2]^s[5:4]^s[7:6]^s[9:8]^s[11:10]``  ``s[3:2]^s[7:6]^s[11:10]``  ``s[11:4]``
coarse  ``s[9:8]``                                       ``s[1:0]``                  ``{s[11:10], s[7:2]}``
======  ===============================================  ==========================  ======================

Each mode is a bijection on the 64 KB, so two sectors of one mode never share
a location. A descriptor may cross blocks of both modes, and each of its
sectors is placed by the mode of its block. A unit-stride write of 128
sectors from 0x3C0, for example, places 0x3C0 to 0x3FF by the mode of block 3
and 0x400 to 0x43F by the mode of block 4.

A fine sector and a coarse sector share a location only inside one 16 KB
group (one value of ``s[11:10]``). The coarse sector that shares the location
of a fine sector with slice ``a``, sub-bank ``b`` and row ``w`` is
``{w[7:6], a, w[5:0], b}``. Fine sector 0x010 (slice 1, sub-bank 0, row 0x01)
thus shares its location with coarse sector 0x104.

3.2 Order
---------

The block issues requests in the order in which it accepts them, and the
sectors of a descriptor in order of ``k``. This order decides the outcome
at a location.

1. A read of a location returns the data of the last write to that location
   that comes before the read in this order.
2. Within one descriptor, a sector with a higher ``k`` comes later. Within
   one beat the higher lane is therefore the later one.
3. Reads return in the order of section 2.4 whatever order their sectors
   reach the reorder banks in.
4. A location that has not been written since power-up or since the last
   MBIST test holds undefined data. Resets do not change memory contents.

4 Register Map
==============

4.1 Access Rules
----------------

The register file is an AXI4-Lite slave with 32-bit registers. It follows the
rules below.

1. It takes one write and one read at a time. After a write address is
   accepted, ``axil_awready`` stays low until the write response transfer,
   and the same holds for ``axil_wready`` after write data. After a read
   address is accepted, ``axil_arready`` stays low until the read data
   transfer.
2. The write address and write data may come in either order or in one
   cycle. The write takes effect at the first ``aclk`` edge after both are
   accepted, and ``axil_bvalid`` rises at the next ``aclk`` edge.
   ``axil_rvalid`` rises at the edge that accepts the read address, for
   every address, with the registers as they stood before that edge.
3. The register is selected by address bits 11 to 2. Bits 1 and 0 are
   ignored.
4. A byte is written only where its ``axil_wstrb`` bit is 1.
5. An address that names no register gets SLVERR (10). A read returns 0, and
   a write changes no register. Either sets ``STATUS.axil_error``
   (section 4.5).
6. A write to a read-only register gets OKAY and changes nothing. Reserved
   bits read 0 and ignore writes.
7. A write to CTRL or to a REGION register is in effect in BLOCK_MODE, in
   ``STATUS.alias`` and in the mode of each sector whose beat is formed
   after ``axil_bvalid`` rises for it. The response follows the register
   write by one ``aclk`` cycle, in which the block-mode vector is compiled.
8. The order between a read and a write that are outstanding at the same
   time is free. A read of a register that such a write changes, accepted
   at or before the ``aclk`` edge at which ``axil_bvalid`` rises for the
   write, returns the old or the new value, and one accepted later returns
   the new value. The sticky STATUS flags are the exception, with the exact
   outcomes that sections 4.4 and 4.5 give.

4.2 Registers
-------------

The registers are listed in the following table, where ``n`` runs from 0 to
7. A reset value is the value after all resets.

===============  ==============  ======  ===========  =====================================
Offset           Name            Access  Reset        Cleared by
===============  ==============  ======  ===========  =====================================
0x000            ID              RO      0x4D49_0102
0x004            CTRL            RW      0x0000_0000  ``rst_axil_n``, ``rst_core_n``
0x008            STATUS          RO      0x0000_0001  bit by bit, as listed below
                                 W1C
                                 bits 2
                                 and 5
0x00C            BLOCK_MODE      RO      0x0000_0000  ``rst_axil_n``, ``rst_core_n``
0x010            MBIST_FAIL      RO      0x0000_0000  ``jtag_trst_n``, start of a test
0x100 + 4n       REGIONn         RW      0x0000_0000  ``rst_axil_n``, ``rst_core_n``
===============  ==============  ======  ===========  =====================================

4.3 Fields
----------

The fields of ID, CTRL, BLOCK_MODE and MBIST_FAIL are given in the following
table.

==========  ======  ================  ====================================================
Register    Bits    Field             Meaning
==========  ======  ================  ====================================================
ID          31:16   ``part``          0x4D49
ID          15:0    ``revision``      0x0102 from release 1.5, 0x0101 in releases 1.3 and
                                      1.4, 0x0100 in releases 1.0 to 1.2
CTRL        0       ``default_mode``  mode of blocks that no enabled region covers,
                                      0 fine, 1 coarse
BLOCK_MODE  15:0    ``block_mode``    bit ``b`` is the mode of 4 KB block ``b``
MBIST_FAIL  23:0    ``fail``          bit ``m`` set when macro ``m`` failed the last test
                                      (section 5.4)
==========  ======  ================  ====================================================

The fields of STATUS are given in the following table.

====  =================  ==========================================================  ======================
Bit   Field              Meaning                                                     Cleared by
====  =================  ==========================================================  ======================
0     ``idle``           no descriptor queued or being walked, all credits home,     live
                         no beat in the reorder banks or the read output, and no
                         write beat held, as the block stood two ``clk`` edges
                         before the edge that accepts the read. With nothing
                         owed to the cluster and no write beat held, every read
                         accepted at the eighth ``clk`` edge after the last
                         transfer on the cluster channels, or later, returns 1.
1     ``alias``          two blocks of one 16 KB group have different modes          live, from BLOCK_MODE
2     ``wr_last_error``  a write beat had a wrong ``wr_last`` (sticky)               ``rst_core_n``, a
                                                                                     write of 1
3     ``mbist_busy``     a test is pending or running, as it stood one ``clk``       live
                         edge before the edge that accepts the read
4     ``mbist_done``     the last test has finished, as it stood one ``clk`` edge    ``jtag_trst_n``,
                         before the edge that accepts the read                       start of a test
5     ``axil_error``     an access to an unmapped address got SLVERR (sticky)        ``rst_axil_n``,
                                                                                     ``rst_core_n``, a
                                                                                     write of 1
====  =================  ==========================================================  ======================

The fields of REGIONn are given in the following table.

======  ==========  ====================================================
Bits    Field       Meaning
======  ==========  ====================================================
0       ``enable``  region takes part in the table
1       ``mode``    0 fine, 1 coarse
11:8    ``base``    first 4 KB block of the region
19:16   ``limit``   last 4 KB block of the region, inclusive
======  ==========  ====================================================

The mode of block ``b`` is the mode of the lowest-numbered enabled region with
``base <= b <= limit``, or ``default_mode`` where there is none. A region with
``base`` above ``limit`` covers no block.

4.4 Clearing wr_last_error
--------------------------

A write to STATUS with ``axil_wstrb[0]`` = 1 and data bit 2 = 1 clears
``STATUS.wr_last_error``. A write to STATUS with data bit 2 = 0 or with
``axil_wstrb[0]`` = 0 changes nothing. Every write to STATUS gets OKAY, and
the other STATUS bits stay read-only.

The clear takes effect at one rising edge of ``clk``, the clear edge. It is
the ``aclk`` rising edge that ends the ``aclk`` cycle of the register write,
one ``aclk`` cycle (two ``clk`` edges) before the ``aclk`` edge at which
``axil_bvalid`` rises for the write. The ``clk`` edge in the middle of that
``aclk`` cycle does not clear. The ``aclk_en`` phase decides only which
``clk`` edges are ``aclk`` edges, so the clear edge is always an even number
of ``clk`` edges from any other ``aclk`` edge.

A wrong ``wr_last`` sets the flag at its check edge (section 8.4). The
outcome of a clear and a wrong ``wr_last`` is given in the following table.

=====================================  ======================================
Check edge of the wrong ``wr_last``    Flag after the clear edge
=====================================  ======================================
before the clear edge                  0, the error is cleared
the clear edge                         1, the set wins
after the clear edge                   1 from the check edge on
=====================================  ======================================

A read of STATUS returns the flag as it stood after the last ``clk`` edge
before the edge at which the read's address is accepted. A read accepted at
the clear edge or earlier therefore does not see the clear. A read accepted
at the ``aclk`` edge at which ``axil_bvalid`` rises for the write, or later,
sees it, and returns 1 only if a wrong ``wr_last`` was checked from the clear
edge up to the ``clk`` edge before the read's acceptance.

``rst_core_n`` clears the flag as before. ``rst_axil_n`` alone leaves it as it
is. A clearing write whose address and data were both accepted before
``rst_axil_n`` fell still clears the flag, even where the fall cuts off its
response. One whose later half is accepted at the edge of the fall may or
may not clear it. The clear is specified with ``test_mode`` at 0.

4.5 Clearing axil_error
-----------------------

``STATUS.axil_error`` is set when the register file answers an access with
SLVERR, so software can tell that an access to an unmapped address was lost
without checking every response. The flag lies in the ``aclk`` domain, and
every edge named in this section is an ``aclk`` rising edge. The set edge
of a read is the edge at which its address is accepted, which is also the
edge at which ``axil_rvalid`` rises with SLVERR. The set edge of a write is
the edge at which the write takes effect in the register file, one ``aclk``
cycle before the edge at which ``axil_bvalid`` rises with SLVERR. SLVERR
responses and their timing are those of section 4.1.

A write to STATUS with ``axil_wstrb[0]`` = 1 and data bit 5 = 1 clears the
flag at the edge at which the write takes effect, the clear edge, one
``aclk`` cycle before the edge at which ``axil_bvalid`` rises for the write.
This is also the clear edge of section 4.4. A write with data bit 5 = 0 or
with ``axil_wstrb[0]`` = 0 changes nothing. Bits 2 and 5 are cleared
independently, and a write with both bits set clears both at its clear
edge. ``rst_axil_n`` and ``rst_core_n`` clear the flag together with CTRL,
and after either reset it reads 0, whatever access was in flight when the
reset was asserted.

Since the block takes one write at a time, a set and a clear can meet at
one edge only when a read of an unmapped address is accepted at the clear
edge. The outcome of a set and a clear is given in the following table.

=====================================  ======================================
Set edge                               Flag after the clear edge
=====================================  ======================================
before the clear edge                  0, the error is cleared
the clear edge                         1, the set wins
after the clear edge                   1 from the set edge on
=====================================  ======================================

A read of STATUS returns the flag as it stood before the edge at which the
read's address is accepted. A read accepted at a set edge or at the clear
edge therefore does not see that set or that clear, and a read accepted at
a later edge does. For a write, the first read that sees its set or its
clear is one accepted at the edge at which ``axil_bvalid`` rises for the
write, or later.

5 TAP and MBIST
===============

5.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0101. After a reset it selects IDCODE. The instructions are listed in the
following table. The block has no boundary cells, so EXTEST and
SAMPLE/PRELOAD select the bypass register.

========================  ==============  =============  ======
Code                      Instruction     Data register  Length
========================  ==============  =============  ======
0000                      EXTEST          BYPASS         1
0001                      IDCODE          IDCODE         32
0010                      SAMPLE/PRELOAD  BYPASS         1
1000                      MBIST_CTRL      MBIST_CTRL     1
1001                      MBIST_STATUS    MBIST_STATUS   25
1111 and all other codes  BYPASS          BYPASS         1
========================  ==============  =============  ======

5.2 Data Registers
------------------

The data registers are listed in the following table.

================  ====  ============================================  ================
Register          Bits  Capture-DR                                    Update-DR
================  ====  ============================================  ================
BYPASS            1     0                                             none
IDCODE            32    0x14D4_9001                                   none
MBIST_CTRL        1     the start bit                                 sets the start
                                                                      bit
MBIST_STATUS      25    ``{fail[23:0], done}`` from the status word   none
================  ====  ============================================  ================

The IDCODE holds version 1 in bits 31 to 28, part number 0x4D49 in bits 27 to
12, manufacturer 0 (not assigned) in bits 11 to 1, and 1 in bit 0. In
MBIST_STATUS, bit 0 is done, so it leaves first on ``jtag_tdo``. ``jtag_tdo``
is 0 after a reset and changes only on a falling edge of ``jtag_tck`` in
Shift-IR or Shift-DR. In every other state it holds its last value. It is
never high-impedance.

The status word is a copy in the TCK domain. It is loaded with the done and
fail flags when done rises, and it is cleared only when an Update-DR changes
the start bit from 0 to 1 and by ``jtag_trst_n``. An Update-DR that writes 1
over 1 leaves it as it is. It therefore never shows done
beside the fail bits of another test. Test-Logic-Reset reached through TMS
selects IDCODE and sets the start bit to 0, but it keeps the status word and
does not stop a test.

5.3 MBIST Test
--------------

A test checks all 24 macros with March C- and overwrites them. It runs as
follows.

1. An Update-DR of MBIST_CTRL changes the start bit from 0 to 1. A test
   starts only if the start bit has been seen at 0 since the last core reset.
   After a core reset with start still at 1, the host writes 0 and then 1.
2. The core acts on the rise within four ``clk`` edges, counted at the pins
   from the falling ``jtag_tck`` edge of the Update-DR. It clears done and
   the fail bits, sets ``STATUS.mbist_busy`` and holds ``req_ready`` low. A
   request can still be accepted at the fifth ``clk`` edge, and from the
   sixth none is accepted.
3. Requests accepted before then are served in full. Reads return their data,
   writes reach memory and completions are sent. ``wr_ready`` does not close
   for the test, so the beats of a write accepted before then are taken and
   the write completes before the test. Write beats sent ahead of a later
   descriptor are accepted while the FIFO has room, and they are held and
   used after the test.
4. When the block, apart from those beats, has been idle for three
   consecutive cycles, the test runs. It lasts at least 2,560 ``clk`` cycles.
   The measured length is given in Jubbah-MIU Specification, section 12.1.
5. The fail bits become final, and then done is set. ``STATUS.mbist_busy``
   falls and ``req_ready`` returns.
6. The status word shows done from the fourth rising ``jtag_tck`` edge after
   done is set, at the latest.

A rise of the start bit while a test is pending or running starts no second
test. A fall of the start bit does not stop a test. Only ``jtag_trst_n`` and
``rst_core_n`` stop one (section 7.4). After a test, or a stopped test, all
locations hold undefined data.

5.4 Macro Numbers
-----------------

The fail bits are numbered as the following table shows.

==============  =======================================================
Bit             Macro
==============  =======================================================
``2j``          low 64 bits of the reorder register file of lane ``j``
``2j + 1``      high 64 bits of the reorder register file of lane ``j``
``8 + 4s + b``  sub-bank ``b`` of slice ``s``
==============  =======================================================

6 Ports of miu_slice
====================

The partition ``miu_slice`` is placed four times. All its ports are on ``clk``.
The top drives the slice inputs from flip-flops, the slice outputs come from
flip-flops, and the inputs end in slice flip-flops, so each crossing is one
flip-flop path of 0.909 ns split between the levels. The starting split lets an
input reach the slice pin up to 50% of ``clk`` (0.455 ns) after the clock edge,
and it requires an output at the pin within 25% of ``clk`` (0.227 ns). In shift
mode all ports have 3.0 ns, as at the top. The split is replaced from placed
timing, and the figures in use are given in the run records. The ports are
listed in the following table, where ``N`` is 0 or 1.

====================  ====  =====  =====  ============  ===================================================
Port                  Dir   Width  Reset  Budget        Function
====================  ====  =====  =====  ============  ===================================================
``clk``               in    1             clock         core clock, scan clock in shift
``rst_n``             in    1             by 50%        synchronous reset, low active, from a top flip-flop
``scan_en``           in    1             static        scan enable
``test_mode``         in    1             static        holds the clock gates open
``scan_in``           in    4             by 50%        chain inputs
``scan_out``          out   4             within 25%    chain outputs
``reqN_valid``        in    1             by 50%        sub-request valid
``reqN_write``        in    1             by 50%        1 for a write
``reqN_subbank``      in    2             by 50%        sub-bank
``reqN_row``          in    8             by 50%        row
``reqN_tag``          in    9             by 50%        ``{lane[1:0], beat[6:0]}``
``reqN_data``         in    128           by 50%        write data
``retN_valid``        out   1      0      within 25%    returned read valid
``retN_tag``          out   9      held   within 25%    tag of the returned read
``retN_data``         out   128    held   within 25%    read data
``credit_queue``      out   4      0      within 25%    one pulse per freed queue entry, bit ``b`` for
                                                        sub-bank ``b``
``credit_return``     in    2             by 50%        one pulse per freed top return slot, bit ``N``
                                                        for return port ``N``
``mbist_run``         in    1             by 50%        rising edge starts the March test, a fall before
                                                        done stops it
``mbist_done``        out   1      0      within 25%    test finished, while ``mbist_run`` stays high
``mbist_fail``        out   4      0      within 25%    bit ``b`` for sub-bank ``b``, valid with
                                                        ``mbist_done``
====================  ====  =====  =====  ============  ===================================================

The slice follows the rules below.

1. A sub-request is present in each cycle in which ``reqN_valid`` is 1. There
   is no ready, and the slice takes each one.
2. The top sends a sub-request to a sub-bank only with a credit for its queue.
   Each sub-bank starts with ``SUBBANK_QUEUE_DEPTH`` credits (6), and
   ``credit_queue[b]`` returns one for each entry that leaves its queue.
3. When both ports carry a sub-request in one cycle, ``req0_`` is the older.
   It enters its queue first, also when both go to one sub-bank.
4. Each sub-bank serves its queue in order, one access per cycle. A write at
   the head always issues. A read at the head issues only when the return
   arbiter gives it a return port with a credit, and at most two reads issue
   per slice per cycle.
5. A read returns on either port with its tag and data. Reads of one sub-bank
   return in queue order, and reads of different sub-banks in any order.
6. Each return port starts with ``RETURN_CREDITS`` credits (5). A read that
   issues takes one of its port, and each ``credit_return[N]`` pulse gives one
   back.
7. A sub-request captured at edge ``n``, into an empty queue with a credit
   free, is granted at edge ``n + 2``. Its ``credit_queue`` pulse is high in
   the following cycle, and a read leaves on its return port in the cycle
   after edge ``n + 4``.
8. While ``mbist_run`` is high, the top sends no sub-request. ``mbist_done``
   falls with ``mbist_run``. After a test, or a test stopped by a fall of
   ``mbist_run``, the sub-banks hold undefined data.
9. While ``rst_n`` is low, ``retN_valid``, ``credit_queue``, ``mbist_done``
   and ``mbist_fail`` are 0, and the credit counts return to their start
   values.
10. ``retN_tag`` and ``retN_data`` have no reset. They are loaded only with
    a returned sector and hold their value while ``retN_valid`` is 0, in
    reset as well, so the top must use them only where ``retN_valid`` is 1.
    They are 274 gated flip-flops, and ``retN_valid`` already qualifies
    them, so a reset would add area and power without changing what the top
    sees.

7 Resets
========

7.1 Ports during Reset
----------------------

No port takes a transfer while the logic behind it is in reset. The outputs
held low in each domain are listed in the following table.

===========  =============================  ====================================================
Domain       In reset while                 Outputs held low
===========  =============================  ====================================================
core         ``rst_core_n`` is low, and     ``req_ready``, ``wr_ready``, ``rd_valid``,
             for up to eight ``clk`` edges  ``wrc_valid``
             after it rises
AXI          ``rst_core_n`` or              ``axil_awready``, ``axil_wready``, ``axil_arready``,
             ``rst_axil_n`` is low, and     ``axil_bvalid``, ``axil_rvalid``
             for up to six ``aclk`` edges
             after both are high
TAP          ``jtag_trst_n`` is low, and    ``jtag_tdo``. TMS and TDI are ignored.
             for up to three ``jtag_tck``
             edges after it rises
===========  =============================  ====================================================

The core reset takes effect asynchronously in the core and AXI domains, and
the outputs of both fall as it is asserted. A transfer at the first ``clk``
or ``aclk`` edge after ``rst_core_n`` falls may or may not complete, and none
completes after that. ``rd_data``, ``rd_mask``, ``rd_last``, ``rd_id`` and
``wrc_id`` are cleared to 0 at the first or second ``clk`` edge after the
fall. The AXI domain leaves the core reset at the second or third ``aclk``
edge after ``rst_core_n`` rises.

``rst_axil_n`` also takes effect asynchronously at the AXI4-Lite handshake
outputs, which fall as the port falls. A transfer at an ``aclk`` edge that
comes with the fall may or may not be accepted, and none is accepted at a
later edge while the port is low. The register file is reset from the second
or third ``aclk`` edge after the fall, and ``axil_bresp``, ``axil_rresp`` and
``axil_rdata`` reach their reset value 0 then. A response owed when
``rst_axil_n`` is asserted is never sent, whether its transfer was accepted
before the fall or at the edge that comes with it. The fabric must therefore
reset its AXI4-Lite master together with the block.

7.2 Minimum Lengths
-------------------

Each reset must be held low for at least the time in the following table.

===============  ================================  ===========================================
Reset            Minimum                           Clocks during the reset
===============  ================================  ===========================================
``rst_core_n``   4 ``clk`` cycles (3.64 ns)        ``clk`` running, ``aclk_en`` pulsing
``rst_axil_n``   3 ``aclk`` cycles (5.45 ns)       ``clk`` running, ``aclk_en`` pulsing
``jtag_trst_n``  2 ``jtag_tck`` cycles (100 ns)    ``clk`` running, ``jtag_tck`` may stop
===============  ================================  ===========================================

All three resets must be asserted at power-up. ``jtag_trst_n`` at power-up
also clears the MBIST flags, which no other reset clears.

7.3 Leaving Reset
-----------------

A channel whose domain has left reset accepts a transfer as soon as nothing
else holds it off. The latest edges are listed in the following table,
counted from the rise of the reset port.

===============  ====================================================================
Reset rises      Latest first transfer
===============  ====================================================================
``rst_core_n``   request and write beat at the eighth ``clk`` edge, AXI4-Lite at the
                 sixth ``aclk`` edge (with ``rst_axil_n`` high)
``rst_axil_n``   AXI4-Lite at the sixth ``aclk`` edge (with ``rst_core_n`` high)
``jtag_trst_n``  TMS is followed from the third rising ``jtag_tck`` edge, and it must
                 be held at 1 until then
===============  ====================================================================

A transfer that the cluster or the fabric presents during a reset is not
accepted. It is accepted after the reset in the normal way, and it is served
like any other.

7.4 Transfers in Flight
-----------------------

The following table gives the outcome for each kind of transfer in flight
when one reset is asserted alone.

==================================  ===================================  ===================================  ===================================
Transfer in flight                  ``rst_core_n``                       ``rst_axil_n``                       ``jtag_trst_n``
==================================  ===================================  ===================================  ===================================
accepted request not yet served     lost, with no read beat or           served. Sectors whose beat is        served
                                    completion                           formed after the AXI domain enters
                                                                         reset are fine.
write beat held or accepted         lost. Each sector of the write       written                              written
                                    reaches memory or not. A completed
                                    write is in flight until its
                                    sectors leave the sub-bank queues,
                                    which a read of STATUS accepted
                                    after the completion shows when it
                                    returns ``idle`` = 1.
read beats owed                     lost. None leaves after the first    sent                                 sent
                                    ``clk`` edge of the reset.
completion owed                     lost                                 sent                                 sent
AXI4-Lite response owed             lost. The fabric's master must be    lost. The fabric's master must be    sent
                                    reset or stopped with the block.     reset with the block.
TAP shift in progress               continues                            continues                            stopped, TAP in Test-Logic-Reset
MBIST test pending                  cancelled. The start bit must be     continues                            cancelled, memory kept, flags
                                    seen at 0 before another test.                                            cleared
MBIST test running                  stopped. Done stays 0, the fail      continues                            stopped. Done and fail bits
                                    bits keep what was found, memory                                          cleared, memory undefined.
                                    undefined.
start bit crossing to the core      no test, unless the rise reaches     test starts                          no test. A test that had begun
                                    the core after the reset ends                                             leaves memory undefined.
                                    (below)
done crossing to the TAP            status word loaded normally          status word loaded normally          status word cleared
==================================  ===================================  ===================================  ===================================

An Update-DR that sets the start bit while ``rst_core_n`` is low starts no
test, if it comes more than eight ``clk`` cycles before ``rst_core_n``
rises. One within eight ``clk`` cycles of the rise, before or after, may or
may not start a test. One later starts a test in the normal way.

After ``rst_axil_n`` alone the region table is at its reset value, so the
sectors issued after that are fine, and the change falls on one beat boundary
as for any table change (section 8.7). After ``rst_core_n`` the table must be
written again, because the core reset also resets the AXI domain.

7.5 Resets Together
-------------------

Resets may be asserted and released in any order and overlap. Their outcomes
add. A domain leaves reset only when all resets that act on it have ended, so
the AXI domain waits for both ``rst_core_n`` and ``rst_axil_n``. While the
AXI domain is still in reset after the core domain has left it, all blocks
are fine. Each reset at its minimum length, alone or together with the others,
gives the same end state as a long reset.

8 Requests That Meet
====================

This section gives the outcome wherever two requests can meet on one location
or one resource. The rules of section 3.2 decide the cases at a location.

8.1 Two Sectors of One Beat at One Location
-------------------------------------------

A descriptor whose rows overlap can place one sector twice in one beat. A
write with base 0, stride 1, ``rows`` = 1 and ``cols`` = 1 covers sectors 0,
1, 1 and 2, so lanes 1 and 2 both write sector 1 (slice 1, sub-bank 0). The
two sub-requests may go to the slice in one cycle. Lane 1 is the older, and
sector 1 ends up holding the data of lane 2. A read with the same fields
returns the same data in lanes 1 and 2.

8.2 Read and Write of One Location
----------------------------------

A read and a write of one location are served in their order of acceptance.
A read accepted after a write returns that write's data, even if the write's
beats arrive after the read is accepted, because the read waits behind the
write. A read accepted before a write returns the old data. The same holds
between sectors of two modes that share a location (section 8.8).

8.3 Write Beats Ahead of Their Descriptor
-----------------------------------------

The block accepts up to two write beats before the descriptor that they
belong to. ``wr_ready`` then stays low until the beats are used. Beats are
matched to write descriptors in order of acceptance, and a read descriptor
accepted meanwhile takes none of them. A write descriptor whose beats have not
all arrived holds up all later requests until they do.

8.4 Wrong wr_last
-----------------

The block counts B beats for each write descriptor and does not use
``wr_last`` to find the end. A beat with ``wr_last`` = 1 that is not the last,
or a last beat with ``wr_last`` = 0, sets ``STATUS.wr_last_error``. The beats
are still assigned by the count, so the data path is the same as with a
correct ``wr_last``. The bit stays set until a core reset or a write that
clears it (section 4.4).

The block checks a beat's ``wr_last`` at the ``clk`` edge at which it takes
the beat from its write buffer, the check edge, and the flag is 1 after that
edge. With the block otherwise idle, the check edge of a descriptor's first
beat is the later of the first ``clk`` edge after the beat's transfer and the
second ``clk`` edge after the descriptor's transfer. With the descriptor
accepted at least two edges before the beat, it is therefore the first edge
after the beat's transfer. Under other traffic the check edge comes later,
by a number of cycles that the interface leaves free.

8.5 Read Backpressure
---------------------

While ``rd_ready`` is low, ``rd_valid`` and the read payload hold. The block
keeps issuing reads until all 128 reorder beats or all 16 read descriptor
entries are in use. An entry is freed when the last beat of its descriptor
leaves the reorder banks for the first of the read port's two output
registers, so with ``rd_ready`` low from an idle block 18 reads of one beat
each are issued. The block then stops, later requests wait in order behind
the first waiting read, and ``req_ready`` falls once the descriptor queue is
full. No data is lost, and writes issued before the stall still complete.
When ``rd_ready`` returns to 1, the held beats whose sectors have all
arrived leave in consecutive cycles.

8.6 Shared Resources inside the Block
-------------------------------------

Several sectors can meet on one resource inside the block. Two slices can
return a sector to one lane in one cycle, three or four sectors of one beat
can go to one slice, two can go to one sub-bank, and many reads can queue on
one sub-bank. The order in which such sectors are served is free. It changes
latency and throughput only, and the data and order at the ports follow
section 3.2.

8.7 Table Changed in Flight
---------------------------

Software must change CTRL or a REGION register only while ``STATUS.idle`` is
1 and the cluster sends nothing. If the table is changed while traffic is in
flight, each sector takes the mode in effect when its beat is formed. The
change falls on one beat boundary in issue order, so once one sector uses the
new mode all later sectors do. Each sector's location follows section 3.1
with the mode it took. A descriptor accepted after the write response uses the
new table throughout.

8.8 Mixed Modes in One 16 KB Group
----------------------------------

A table that gives two blocks of one 16 KB group different modes sets
``STATUS.alias`` and is used as written. Fine and coarse sectors of that group
then share locations as section 3.1 gives, and a write to either changes what
a read of the other returns, in order of acceptance. Sectors of different 16
KB groups never share a location.

8.9 MBIST Requested while Traffic Waits
---------------------------------------

A start bit that rises while traffic runs or waits does not disturb it.
Requests accepted before ``req_ready`` falls are served in full, and a request
presented after that waits and is accepted when the test has finished
(section 5.3). Write beats are accepted throughout, as section 5.3 gives. The data that such a request reads is undefined unless it was
written after the test. The test starts only when all read beats owed have
been taken, so it waits while ``rd_ready`` is low.

8.10 AXI4-Lite Order
--------------------

A write address and its data may arrive in either order, with any number of
cycles between them, and the write takes effect once both are accepted. A
second write address or write data is not accepted before the write response
transfer, and a second read address is not accepted before the read data
transfer. A read and a write may be outstanding together, and their order is
free (section 4.1).

8.11 Unmapped Addresses
-----------------------

An address outside 0x000 to 0x013 and 0x100 to 0x11F is unmapped. A read
of it returns 0 with SLVERR, and a write to it changes no register and
returns SLVERR. Either sets ``STATUS.axil_error`` (section 4.5).

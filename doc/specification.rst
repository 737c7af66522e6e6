========================
Jubbah-MIU Specification
========================

1 Design
========

Jubbah-MIU is the scratchpad port of one tensor cluster in an AI training
accelerator. It holds 64 KB in sixteen 4 KB sub-banks, spread over four
hardened slices, and moves up to four 16-byte sectors per core cycle between
the cluster and the sub-banks. The peak is 64 B per cycle, 70.4 GB/s at the
core clock of 1.1 GHz. The block is built in ASAP7, and the die carries 144
of them, one per tensor cluster.

The cluster sends 2D tensor descriptors on a request channel and write data on
a 512-bit channel, and it takes read data back on a 512-bit channel in tensor
order. Software programs an eight-region range table over AXI4-Lite. The table
selects fine, XOR-hashed sector striping or coarse 4 KB striping for each
region. In fine regions, unit-stride streams, tiles whose width, row pitch
and base are multiples of four sectors, and tiles one or two sectors wide at
a power-of-two pitch from a base aligned to four times the pitch sustain at
least 85% of the peak. Other tiles can fall lower, so the requirements' 85%
for 2D tiles is not met for them (section 12.1 gives the figures). The
ports, registers and the rules seen at them, with the exact class of
streams, are given in Jubbah-MIU Interface.

1.1 Levels and Units
--------------------

The design has two levels. The top, ``jubbah_miu``, holds the cluster
interfaces, the control logic and the reorder banks. The partition,
``miu_slice``, is hardened once and placed four times (``u_slice0`` to
``u_slice3``), and it takes no parameter from the top. The units are listed in
the following table.

======  ========================  ==================================================  ===============
Level   Unit                      Function                                            Estimated cells
======  ========================  ==================================================  ===============
top     ``miu_axil_regs``         AXI4-Lite slave, region table, status, on aclk       2,000
top     ``miu_expander``          descriptor walk, mode lookup, hash, credits, issue   4,000
top     ``miu_req_xbar``          four sub-requests to eight slice request ports       2,500
top     ``miu_ret_xbar``          eight return ports to four lanes, return buffers     12,000
top     ``miu_reorder`` (x4)      one lane each, two ``fakeregfile_128x64``            4 x 900
top     ``miu_rd_out``,           512-bit port registers, write beat FIFO,             2,500
        ``miu_wr_in``             write completion
top     ``miu_tap``,              IEEE 1149.1 TAP, MBIST of the eight register         1,900
        ``miu_mbist_top``,        files, clock divider, synchronizers
        clock and reset units
slice   ``miu_slice_in``          two request port registers, local crossbar           3,000
slice   ``miu_subbank`` (x4)      queue, grant, ``fakeram_256x128`` wrapper            4 x 3,800
slice   ``miu_slice_ret``         return arbitration onto two ports, credits           2,500
slice   ``miu_mbist_slice``       March C- of the four sub-banks                       1,300
======  ========================  ==================================================  ===============

The estimates in this table add up to about 22,000 cells for the slice and
about 28,500 for the top, where the plan gave 18,000 for the top's own
logic. The sizes measured at synthesis, with the sizing parameter at 6, the
largest the plan allows (section 1.3), replace the plan's figures as the
following table shows.

=============================  ========  ===========  =======
Netlist                        Plan      Synthesized  Ceiling
=============================  ========  ===========  =======
slice, queue depth 4           22,000    10,796
slice, queue depth 6 (chosen)  22,000    13,278       44,000
top's own logic, R08           18,000    32,567       36,000
top's own logic, R10           18,000    32,134       36,000
unique, slice and top, R08     40,000    45,845
=============================  ========  ===========  =======

The slice is 40% under its plan, and every unit came in under its estimate.
At depth 4 a sub-bank took 2,050 cells against 3,800, the return unit 1,129
against 2,500, MBIST 464 against 1,300 and the input crossbar 302 against
3,000 (run record R01). Depth 6 added about 2,500 cells, and no larger depth is
allowed. Nothing was added to reach the plan, because every cell must serve
the function.

The top's own logic is 1.8 times its plan and 10% under its ceiling. The
return crossbar carries most of the excess. It holds five sectors for each of
the eight slice return ports (section 4.4), 40 slots of 137 bits (128 data
bits and a 9-bit tag), where the first estimate of 5,000 cells counted 16
slots. Synthesized alone, it took 12,453 cells, and the request crossbar
5,883 against 2,500 (run record R04). Nothing was cut to reach the plan,
because the buffer slots are set by the return credit loop.

1.2 Memories
------------

The macros are the kit's abstract views and are taken as given. Their timing
is typical-only, so sign-off derates it by 10%, and the macro timing figures
in this document are estimates. The macros are listed in the following table.

========================  ==============  ============  ===============================  ============
Macro                     Count           Size (um)     Use                              Pins
========================  ==============  ============  ===============================  ============
``fakeram_256x128``       16 (4 a slice)  16.72 x 84.0  sub-bank, one access a cycle     west edge,
                                                                                         M4
``fakeregfile_128x64``    8 (2 a lane)    8.36 x 33.6   reorder lane, one write and one  west edge,
                                                        read a cycle                     M4
========================  ==============  ============  ===============================  ============

Each macro sits behind a wrapper that holds its MBIST multiplexer
(``miu_sram_256x128`` and ``miu_regfile_128x64``). The project writes its own
behavioural models, because the kit's models OR the written data into the old
contents and the register file's model has the wrong ports. The models return
unknown data on a read without an enable and on a register-file read and write
of one address in one cycle, so that a design fault shows in simulation.

1.3 Sizing Parameter
--------------------

The sizing parameter is ``SUBBANK_QUEUE_DEPTH``, planned at 4 and allowed from
2 to 6. A queue entry holds about 150 bits (row, data, write flag and tag), so
one step of depth moves a slice by 600 flip-flops. The depth is chosen to
bring the slice nearest 22,000 cells among the depths at which both
throughput figures reach 85%, and the sub-bank credit loop must not be longer
than the depth.

``SUBBANK_QUEUE_DEPTH`` is 6. Section 4.3 shows that the credit loop is four
cycles, so depths 2 and 3 are too short for it. A deeper queue only adds
credits, so both throughput figures hold at 4, 5 and 6. Of these, depth 6
brings the slice nearest 22,000 cells (section 1.1).

2 Address Map
=============

An address is a 12-bit sector index ``s`` over the 64 KB, with 16 bytes to a
sector. The mode of a sector is the mode of its 4 KB block, ``s[11:8]``. A
fine sector is placed by a hash. Its slice is the XOR of all six 2-bit fields
of ``s``, its sub-bank is ``s[3:2] ^ s[7:6] ^ s[11:10]`` and its row is
``s[11:4]``. A coarse sector goes to slice ``s[9:8]``, sub-bank ``s[1:0]`` and
row ``{s[11:10], s[7:2]}``. The storage map is stated for verification in
Jubbah-MIU Interface, section 3.1.

2.1 Properties of the Map
-------------------------

The map has the following properties. Each was also checked by enumerating
all sectors, bases and pitches.

1. Each mode is a bijection on the 64 KB. For the fine map, the row gives
   ``s[11:4]``, the sub-bank then gives ``s[3:2]`` and the slice gives
   ``s[1:0]``. For the coarse map, the row gives ``s[11:10]`` and ``s[7:2]``,
   the slice gives ``s[9:8]`` and the sub-bank gives ``s[1:0]``.
2. Within one fine row, the slice and sub-bank are an invertible function of
   ``s[3:0]``, so the sixteen sectors of a row occupy the sixteen sub-banks.
3. Four rows at a pitch of ``2^p`` sectors (``p`` from 0 to 10) fall on four
   slices when bits ``p+1`` and ``p`` of the first row's sector index are 0,
   as they are for a tile whose base is aligned to four times the pitch. The
   four rows then differ only in those two bits, which enter the slice XOR
   either as one whole field or as the high bit of one field and the low bit
   of the next. This covers column tiles at 64 B, 1 KB and 16 KB pitch.
4. Four consecutive sectors from any base put at most two sectors in one
   slice, so a unit-stride beat always fits the limit of two sub-requests per
   slice per cycle.
5. Both maps send a 16 KB group (fixed ``s[11:10]``) onto the rows whose two
   upper bits equal ``s[11:10]``, in all sixteen sub-banks. These are the same
   1,024 locations for both modes. Sectors of different modes can therefore
   share a location only when they lie in one 16 KB group.

The exact hash may be changed if the throughput runs call for it, but property
5 must hold for any replacement.

2.2 Region Table
----------------

The register file holds eight regions, each with an enable, a mode, and a base
and limit in 4 KB blocks. It compiles them into a 16-bit block-mode vector in
the aclk domain, where the lowest-numbered enabled region that covers a block
gives its mode, and the default-mode bit covers the rest. The expander reads
the vector at edge 1 of the pipeline, over a path between synchronous clocks.
Since the mode is looked up for each sector, one descriptor may cross regions.
The register file sets a status bit when two blocks of one 16 KB group have
different modes, and it does not block such a table. A change of the table
while traffic is in flight gives each sector the old or the new mode, and
software changes the table only while the idle status bit is 1. The registers
are given in Jubbah-MIU Interface, section 4.

3 Ordering
==========

Ordering is the main job of the block. Requests are issued in the order of
acceptance, and within a descriptor in tensor order. Order is then kept by the
following rules.

1. All sub-requests for one storage location go to one sub-bank queue, and
   each path from the expander to a sub-bank queue keeps issue order. This
   holds across modes as well, because two sectors that alias share one
   sub-bank.
2. The expander issues at most two sub-requests to one slice per cycle. When
   it issues two, the lower lane is the older and takes ``req0_``, and the
   slice writes ``req0_`` into its queue before ``req1_``, also when both go
   to one sub-bank.
3. A beat may be issued over several cycles. A lane issues only if all
   earlier lanes of the beat that go to the same sub-bank issue in the same
   cycle or earlier.
4. The block-mode bits of a beat's four sectors are captured with the beat at
   edge 1 and held while the beat waits, so a table change takes effect at
   one beat boundary in issue order.
5. Each read beat is given the next of 128 reorder beats when the expander
   forms it, and the reorder banks release beats in allocation order. Reads
   therefore return in acceptance order across descriptors.
6. A reorder entry is never read in the cycle in which it is written, because
   the head only sees scoreboard bits that were set at an earlier edge.

3.1 Protocol Models
-------------------

The return order and the credit protocol are model-checked in Murphi, at the
smallest size at which requests collide. One model holds the messages
(descriptor beats, sub-requests, credits, returns and reorder retirement) and
treats a message that a state does not expect as an error. The other follows
the pipeline cycle by cycle, with the scoreboard, the credit counters and only
the stalls and bypasses of this section and section 4. Both check ownership,
data, order and deadlock. The results of the models are given in the
protocol models' README.

4 Pipeline
==========

Sector ``k`` of a tensor travels in lane ``k mod 4`` and beat ``k / 4``. The
uncontended read path is registered at the clock edges in the following
table, counted from the request handshake at edge 0.

====  ===================================================================
Edge  Stage
====  ===================================================================
0     descriptor captured at the port register, write beat at its FIFO
1     four sector addresses of the beat, lane mask, block-mode bit of each
2     hash, credit and per-slice check, sub-requests into the eight slice
      request port registers
3     slice input register
4     local crossbar, sub-bank queue entry written
5     grant, macro input register
6     macro access (read data valid about 218 ps later, an estimate)
7     slice return register
8     return buffer or bypass, round robin onto the lane, lane register,
      ``credit_return`` registered
9     reorder register file written, scoreboard bit set
10    head check, reorder read address taken
11    ``rd_data`` and ``rd_valid`` output register
====  ===================================================================

The sub-bank grant loop (queue state, grant, dequeue, next grant) closes in
one cycle, and the macro inputs are driven from flip-flops. No combinational
path crosses the partition boundary. Slice outputs come from flip-flops, and
slice inputs end in slice flip-flops.

4.1 Read Latency
----------------

The cluster samples the first read beat at edge 12, so the read latency is 12
cycles against a limit of 13. The lane register at edge 8 took one of the two
edges that the plan held in reserve. Without it the return path crossed the
band in one cycle, through the buffer bypass, the lane arbiter, an 8:1 data
multiplexer and the register file's MBIST multiplexer, and missed timing by
61 ps (run record R02). The register stands after the return buffer, and a
buffer slot is freed when its sector leaves the buffer, so the return credit
loop keeps its length (section 4.4).

One spare edge remains against the limit. It can hold a wire stage in the
request crossbar, which lengthens the sub-bank credit loop to five cycles.
The depth of 6 covers that loop without a change (section 4.3).

4.2 Queues at the Cluster Ports
-------------------------------

The request port register feeds a descriptor queue of two entries, and write
beats enter a FIFO of two beats, which may fill before their descriptor
arrives. The expander walks one beat per cycle, and a write beat is issued
only with its data. Each read beat takes one of 128 reorder beats, which is
many times the ten edges between allocation, when the expander forms the
beat (edge 1), and release, when it enters the read port register (edge 11).
The read port also keeps the id and the lanes of the last beat for
``READ_DESCRIPTORS`` = 16 read descriptors in flight, and the expander starts
a read descriptor only when one of these entries is free. An entry is freed
when the last beat of its descriptor leaves the reorder banks for the first
of the read port's two output registers (the stage register and the port
register). The reorder beats and the descriptor entries therefore limit
throughput only while the cluster holds ``rd_ready`` low.

4.3 Sub-bank Credit Loop
------------------------

The top holds one credit counter for each of the sixteen sub-bank queues,
reset to ``SUBBANK_QUEUE_DEPTH``, and issues a sub-request only with a credit
in hand. The loop is traced in the following table for a sub-request that
finds its queue empty.

====  ==================================================================
Edge  Step
====  ==================================================================
2     sub-request registered at the top, credit taken
3     slice input register
4     queue entry written
5     grant and dequeue, ``credit_queue`` pulse registered with the grant
6     the top's issue check uses the incoming pulse, and the credit is
      taken again
====  ==================================================================

The loop is four cycles, so one sub-bank accepts a sub-request every cycle
only with a depth of at least four. The ``credit_queue`` flip-flop must be
loaded at the edge of the dequeue, because a pulse registered one edge later
makes the loop five cycles. The RTL uses the sub-bank's macro enable flip-flop
as the pulse. A wire stage in the request crossbar would make the loop five
cycles, which the depth of 6 still covers.

4.4 Return Credit Loop
----------------------

Each slice return port has ``RETURN_CREDITS`` = 5 credits, ten to a slice. They
stand for a FIFO of five sectors at the top for each return port, bypassed
when it is empty and its lane is free. Each reorder lane takes one sector per
cycle from the eight FIFO heads, and a sector that loses its lane's one write
port waits in its FIFO. A slice grants at most two reads in one cycle, and
only with a return credit in hand, because it has two return ports and a
macro's output lasts one cycle. Writes are not limited. The loop is traced in
the following table.

====  ==================================================================
Edge  Step
====  ==================================================================
5     grant of a read, return credit taken
6     macro access
7     slice return register
8     sector leaves through the bypass into the lane register, its slot
      is freed and the ``credit_return`` pulse is registered at the top
9     the slice's credit counter counts the pulse
10    next grant that can use the credit
====  ==================================================================

The loop is five cycles. A return port that carries one sector per cycle
therefore needs five credits, and a slice needs ten to sustain two sectors
per cycle. With the four credits per slice of the first plan, a slice carries
four sectors in five cycles, so unit-stride reads, which need one sector per
slice per cycle, would reach only 80% (Jubbah-MIU Design Review, finding
S4). A stage added between the slice return register and the lane arbiter
would lengthen the loop and need one more credit and one more FIFO slot per
port. A stage after the arbiter, such as the lane register, does not, because
the slot is freed when the sector leaves the buffer.

5 Clocks and Modes
==================

The clocks are listed in the following table.

============  ==================================  ========  ==========  ==========================
SDC name      Source                              Period    Modes       Relation
============  ==================================  ========  ==========  ==========================
``clk``       port ``clk``                        0.909 ns  func        core clock
``aclk``      gate output in                      1.818 ns  func        generated from ``clk``,
              ``miu_clock_divider``                                     edges 1, 2 and 5
``jtag_tck``  port ``jtag_tck``                   50 ns     func,       asynchronous to ``clk``
                                                            shift
``scan_clk``  port ``clk``                        10 ns     shift       all scan flip-flops
============  ==================================  ========  ==========  ==========================

5.1 Divided Clock
-----------------

The divided clock is made by an integrated clock gate inside
``miu_clock_divider``. A plain flip-flop without reset samples the input
``aclk_en`` on ``clk``, and its output is the gate's enable. The chip's clock
controller drives ``aclk_en`` high in the core cycle that starts two core edges
before each rising edge of the fabric's 550 MHz clock. If the fabric clock
rises at core edges 0, 2 and 4, ``aclk_en`` is high from edge -2 to edge -1,
from edge 0 to edge 1 and so on. The flip-flop captures it at edge -1, the
gate's latch passes it while ``clk`` is low, and ``aclk`` rises at edge 0,
together with the fabric clock. The AXI4-Lite ports therefore see the fabric's
phase at the boundary, in all its ports and after any reset (Jubbah-MIU Design
Review, findings R6 and S1). The gate passes one core pulse, so ``aclk`` is
high for 0.455 ns of its 1.818 ns period.

No reset acts on the divider. ``aclk_en`` must pulse whenever the AXI domain is
used or reset, because that domain is reset synchronously on ``aclk``. The
gates keep ``aclk`` in the core clock's tree, so the tree builder balances it
with the other gated branches of ``clk``.

5.2 Modes
---------

The modes are listed in the following table.

=====  ===========  =============  ==================================================
Mode   ``scan_en``  ``test_mode``  Clocks
=====  ===========  =============  ==================================================
func   0            0              ``clk``, ``aclk`` and ``jtag_tck``, MBIST included
shift  1            1              ``scan_clk`` on port ``clk``, and ``jtag_tck``
=====  ===========  =============  ==================================================

In shift mode ``test_mode`` holds all clock gates open, the divider's gate
included, so the ``aclk`` flip-flops shift on ``scan_clk``. The slice has
``clk`` and ``scan_clk`` only.

5.3 Clock-Domain Crossings
--------------------------

The crossings are few. Between ``jtag_tck`` and the core domain, the MBIST
start bit and the done flag pass through two-flop synchronizers, and the fail
bits pass as a qualified status word (section 7.2). The three reset inputs are
synchronized as section 6 describes. The paths between ``clk`` and ``aclk``
are synchronous and are timed as such.

6 Resets
========

There are three resets. Each is synchronized into its own domain, and the
functional flip-flops take a synchronous reset from a synchronizer output. Only
the synchronizers, the TAP and the divider flip-flop use asynchronous inputs.
The structure is given in the following table.

===============  ===============================  ================================================
Reset            Synchronizer                     Domain reset
===============  ===============================  ================================================
``rst_core_n``   ``miu_reset_sync`` on ``clk``,   core domain from the ``clk`` synchronizer, the
                 and a second ``miu_reset_sync``  slices one edge later from a registered copy,
                 on ``aclk``, both asserted       and the AXI domain from the ``aclk``
                 asynchronously and released at   synchronizer
                 the second edge of their clock
``rst_axil_n``   ``miu_sync`` on ``aclk``,        AXI domain, from the AND of this output and the
                 synchronous in both directions,  ``aclk`` synchronizer of ``rst_core_n``. The
                 and a ``miu_reset_sync`` on      AXI4-Lite handshake gates take the AND of the
                 ``aclk``, asserted               second synchronizer and the same core copy.
                 asynchronously
``jtag_trst_n``  ``miu_reset_sync`` on            TAP, cleared asynchronously and released at the
                 ``jtag_tck``, and ``miu_sync``   second TCK edge. The ``clk`` copy aborts MBIST
                 on ``clk``                       and clears the MBIST flags.
===============  ===============================  ================================================

The AXI domain takes the core reset through its own synchronizer on ``aclk``.
Its reset and the gates of its handshake outputs then come from ``aclk``
flip-flops alone, so the AXI4-Lite outputs keep the timing of ``aclk``. A
``clk`` flip-flop that can change on a core edge between two ``aclk`` edges
left those outputs one core period against a budget on ``aclk``, which could
never close (run record R02).

The ``clk`` copy of ``jtag_trst_n`` is a plain two-flop synchronizer,
synchronous in both directions, for the same reason as the AXI reset
(Jubbah-MIU Design Review, finding S2). An asynchronous assertion would change
the MBIST state, which gates ``req_ready`` and the macro multiplexers, at an
arbitrary time while the rest of the core domain runs.

6.1 Rules at Assertion
----------------------

The core reset is asserted asynchronously, so the first ``clk`` edge after it
may fall in the setup window of flip-flops that take it. The following rules
keep that edge harmless.

1. The handshake outputs of the cluster channels (``req_ready``,
   ``wr_ready``, ``rd_valid`` and ``wrc_valid``) are ANDed with a second copy
   of the ``clk`` synchronizer, and those of the AXI4-Lite channels
   (``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
   ``axil_rvalid``) with the asynchronously asserted ``aclk`` synchronizers
   of ``rst_core_n`` and ``rst_axil_n``. The valids are gated like the
   readies, so every one of these outputs falls as the core reset is
   asserted, and the AXI4-Lite ones also as ``rst_axil_n`` is asserted.
2. The MBIST done and fail flags, which the core reset does not clear, are
   written only while the core synchronizer output is high. A core reset
   during a test therefore cannot set a flag from a state register that is
   being cleared.
3. A clock gate whose flip-flops have a reset is held open by a registered
   reset signal while its domain is in reset, so that those flip-flops see
   clock edges during the reset.
4. The slices take their reset one edge after the top. Any value that the top
   drives in the first cycle of a reset reaches at most a slice's input
   register and queue write, which the slice's reset clears before a macro
   access can use it.

6.2 Effect of Each Reset
------------------------

The following table states what each reset alone does in each domain.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset alone
     - Core domain and slices
     - AXI domain
     - TAP and MBIST
   * - ``rst_core_n``
     - Cleared. Requests, beats, reads and completions in flight are lost.
       A write in flight reaches memory for some sectors and not others, and
       a completed write is in flight until its sectors leave the sub-bank
       queues.
       Memory contents are kept.
     - Cleared. The region table and the default mode return to 0, so all
       blocks are fine. An AXI response that is owed is not sent.
     - The TAP runs on. A pending or running test is stopped, done stays 0
       and the fail bits keep what was found. No test starts again until the
       start bit has been seen low.
   * - ``rst_axil_n``
     - Runs on. Each sector in flight gets the old or the new mode, which is
       fine after the reset.
     - Cleared as above. The handshake outputs fall with the port, so no
       transfer is accepted after it. An AXI response that is owed is not
       sent, and the fabric resets its master with the block.
     - Not affected.
   * - ``jtag_trst_n``
     - Runs on. A pending test is cancelled before it touches memory. A
       stopped test leaves memory contents undefined, and traffic resumes.
     - Runs on. STATUS and MBIST_FAIL show the cleared flags.
     - The TAP is reset and the start bit is 0. A running test is stopped,
       and done and the fail bits are cleared.

The sticky ``wr_last_error`` status bit lives in the core domain and is
cleared by the core reset alone. The port-level outcomes for transfers in
flight are given in Jubbah-MIU Interface, section 7.

6.3 Minimum Lengths
-------------------

Each minimum length is derived from the synchronizer, the pipeline behind it
and the slower clock that the reset must reach. An edge is counted as clean
when the port or synchronizer level meets setup and hold at it. An edge at
either end of a pulse may be unclean, because the resets are asynchronous to
the clocks.

**Core reset.** Both synchronizer outputs fall with the port, and the first
``clk`` edge after that may be unclean. The core flip-flops need one clean
edge. The slices take the registered copy, which adds one edge. The AXI domain
needs one clean ``aclk`` edge, and two consecutive ``clk`` edges always hold
one. The port must therefore stay low over 1 + max(1 + 1, 2) = 3 ``clk``
edges, which a pulse of 3 x 0.909 = 2.73 ns guarantees. The synchronizers hold
the reset for two or three more edges of their clock after the release, which
adds margin but is not counted. The core domain leaves reset at the second or
third ``clk`` edge after the port rises, and the AXI domain at the second or
third ``aclk`` edge. The specified minimum is 4 ``clk`` cycles (3.64 ns),
which leaves one cycle of margin.

**AXI reset.** The first synchronizer stage must sample the port low at one
clean ``aclk`` edge. A pulse that holds two ``aclk`` edges has at most one
unclean edge, since the setup and hold windows together are far shorter than
the period, so the need is 2 x 1.818 = 3.64 ns. The second stage then holds the
domain in reset for at least one ``aclk`` cycle, which clears the
whole domain. The domain enters reset two ``aclk`` edges after the
first clean sample, and it stays in reset for as many cycles as the port was
sampled low. The handshake gates need no edge to close. Their synchronizer
releases at the second ``aclk`` edge after the port rises, at most one cycle
apart from the register file's, and the handshake registers are still cleared
then. The specified minimum is 3 ``aclk`` cycles (6 ``clk`` cycles,
5.45 ns), which gives two clean samples.

**TAP reset.** The TAP is cleared asynchronously and needs no TCK edge. The
``clk`` copy must sample the port low at one clean ``clk`` edge, which needs
two ``clk`` edges (1.82 ns). The abort and the flag clear then follow at the
next edges. The TCK-side status logic is safe after a short reset because the
done edge detector is reset as if done had been seen (section 7.2), so TCK
need not run during the reset. The specified minimum is 2 TCK cycles
(100 ns), far above the 1.82 ns that the logic needs, so that a reset made by
a JTAG host at its clock rate always suffices.

All three resets must be asserted at power-up with ``clk`` running and
``aclk_en`` pulsing. The TAP reset at power-up also clears the MBIST flags,
which no other reset clears.

7 MBIST and TAP
===============

7.1 MBIST
---------

``miu_mbist_top`` tests the eight reorder register files, and each
``miu_mbist_slice`` tests its four sub-banks, all with March C- in parallel,
through the MBIST multiplexers in the macro wrappers. The test runs at the
core clock in func mode and overwrites the memories. March C- makes ten
accesses to each row, so a test lasts at least 2,560 ``clk`` cycles. The
measured length is 5,130 ``clk`` cycles from idle to done (section 12.1).

The controller starts on a rising edge of the synchronized start bit, and
only once it has seen that bit low since the last core reset (Jubbah-MIU
Design Review, finding R8). It then clears the flags, sets ``mbist_busy``,
which closes ``req_ready``, and waits until the datapath has drained. The
drain ends when the block is idle apart from write beats held ahead of their
descriptor. Those beats are kept in their FIFO and used by the next write
descriptor after the test. The drain cannot wait for them, because their
descriptor cannot be accepted while ``req_ready`` is low.

Because ``req_ready`` comes from a register, the port still takes a request
at the edge after ``mbist_busy`` rises, and the registered idle signal shows
that request one edge later again. The controller therefore starts only after idle has held
for three consecutive cycles in the pending state, so that every request
accepted up to that edge is served in full. ``wr_ready`` does not close for
MBIST. The beats of a write accepted before the block are taken, and the
write completes before the test. The controller then raises ``mbist_run`` to
the four slices and runs its own part. Done is set last, after all fail bits
are final.

The done and fail flags are not cleared by the core reset, because the TAP
could otherwise capture a stale done beside cleared fail bits (Jubbah-MIU
Design Review, finding R9). They are cleared when a test starts and by the
``clk`` copy of the TAP reset.

7.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and
``jtag_trst_n``. The block has no boundary cells, so EXTEST and
SAMPLE/PRELOAD select the bypass register. The instructions and data
registers are given in Jubbah-MIU Interface, section 5.

The status word seen at Capture-DR comes from a TCK-domain copy. The copy is
loaded when the synchronized done rises, and it is cleared only when an
Update-DR changes the start bit from 0 to 1 and by ``jtag_trst_n``. Writing 1
over 1 starts no test, so it leaves the word as it is. The fail bits are
stable while done is 1, so the copy never shows done beside fail bits of
another test. The edge detector of the synchronized done is reset to 1, as if
done had been seen high. After a TAP reset with TCK stopped, the synchronizer
can still hold the done of the cleared test, and a detector reset to 0 would
take it for a new rise and load a passing status word.

Test-Logic-Reset reached through TMS resets the instruction register and the
start bit only. It neither aborts a test nor clears the status word, because
debug hosts pass through Test-Logic-Reset before each access and would
otherwise lose the result.

8 Test
======

Every functional flip-flop is a scan flip-flop, except those of the TAP, of
the reset synchronizers (including the two ``miu_sync`` instances that carry
resets) and of the divider. There are twenty chains, four in each slice and
four at the top. Slice ``s`` uses ``scan_in[4s+7:4s+4]`` and
``scan_out[4s+7:4s+4]``, and the top's chains use bits 3 to 0. Chains are
stitched by location after the first global placement, and no chain ends on a
synchronizer's first stage. ``scan_en`` is distributed by a buffer tree.

Clock gates are the kit's integrated gate (``ICGx2_ASAP7_75t_L``) behind the
``miu_clock_gate`` wrapper, with the test enable driven by ``test_mode``. Scan
shift runs at 100 MHz on port ``clk``. The chain lengths are given in the run
records.

9 Floorplan
===========

9.1 Slice
---------

The slice outline is set by its synthesized area at 54% utilization,
counting cells, taps and macros over the core, and the core is square. The
plan's estimate and the measured outline are compared in the following table.

==================================  ==================  ==================
Item                                Plan                Measured
==================================  ==================  ==================
cells after synthesis               22,000              13,278
macro area (4 x 16.72 x 84.0 um)    5,618 um2           5,618 um2
core                                about 125 x 125 um  124.4 x 124.5 um
outline (core and 2.16 um margin)   about 125 x 125 um  128.7 x 128.8 um
==================================  ==================  ==================

RTL freeze is declared at commit e6a1038, after both levels reached GDS and a
whole sign-off run each. The slice outline is fixed from then on at 128.736 x
128.790 um, a die area of 16,580 um2, and an RTL change needs a reason from a
report, a review or a failing test.

One RTL change followed the freeze, at commit cb00821, for a review finding
(Jubbah-MIU Design Review, section 3, change C2). The AXI4-Lite readies took
``rst_axil_n`` only through the plain two-flop synchronizer, so they stayed
high for two ``aclk`` edges after the port fell. A fabric master on another
reset could have a write or read accepted with the port low, and the domain's
reset then cleared the response that it waited for. A second ``aclk``
synchronizer of ``rst_axil_n``, asserted asynchronously, now gates the five
AXI4-Lite handshake outputs (section 6). The change adds two flip-flops to the
top and none to the slice, and neither outline moved.

The four macros stand along the south edge in two mirrored pairs, with their
pin edges facing two logic columns that hold the queues and grants. The two
middle macros stand back to back with no gap. Each column is
(124.42 - 4 x 16.72) / 2 = 28.77 um wide. The macros are placed as the
following table shows, with ``x`` measured from the west core edge.

=====  ================  ==============  ================
Macro  x (um)            Pin edge faces  Orientation
=====  ================  ==============  ================
0      0.00 to 16.72     east            mirrored about y
1      45.49 to 62.21    west            as drawn
2      62.21 to 78.93    east            mirrored about y
3      107.70 to 124.42  west            as drawn
=====  ================  ==============  ================

The macros reach 84.0 um up from the south core edge. The band above them is
40.5 um high and holds the request and return port registers and the local
crossbar, with the slice's pins on its north edge facing the top's band. The
slice's scan ports are on its south edge. Macros are placed on the
manufacturing grid and flush with the core edge. No row beside a macro is
narrower than 14 um, because such rows receive no well taps.

9.2 Top
-------

The four slices stand in a row along the south edge, with channels of 10 um
between them, at the west, east and south edges, and between the slices and
the top's band. The main figures are derived in the following table.

==============================================  ===============================
Item                                            Figure
==============================================  ===============================
width (4 x 128.7 + 5 x 10, to 0.1 um above)     565.0 um
height at 2:1                                   282.5 um
north band (282.5 - 10 - 128.8 - 10)            565.0 x 133.7 um
channel width (limit 12 um)                     10 um
north-edge pins                                 1,102
north-edge pin pitch                            0.51 um, on M5 and M7
==============================================  ===============================

These figures follow the measured slice (section 9.1) and replace the plan's
550 x 275 um. The top's outline is fixed at RTL freeze at 565.000 x 282.500 um,
a die area of 159,613 um2 (0.160 mm2), with channels of 10 um.

The band is far larger than the top's cells and register files need. Its
height comes from the 2:1 outline, and the spare area lets the cells near the north
edge spread out, where the pins pull them and where cell density, clock
buffers and current peak.

The channels are 10 um, 2 um inside the limit. The central channel carries the
clock trunk and the south-edge signals that go to the band, about 125
signals. It offers 208 vertical tracks on M5 and 156 on M7, so it is less
than half full.

9.3 North-Edge Pins
-------------------

The north edge carries the cluster channels in the cluster's pin order, 1,102
pins (51 request, 515 write, 527 read and 9 completion). They are spread from
2.0 um inside each corner, at an even pitch of (565.0 - 4.0) / 1,101 =
0.51 um, and alternate between M5 and M7, so each layer has a pin about
1.02 um from the next. Each pin is placed on the free track of its layer
nearest its place, clear of the power straps, and the order is kept.

The edge is split into four lane groups from west to east, each holding the
``wr_data`` and ``rd_data`` bits of one lane, with the other 78 pins
(handshakes, ids, masks and the request fields) at the centre. The groups are
placed as the following table shows.

============  ======  ====================
Group         Pins    x (um)
============  ======  ====================
lane 0        256     2.0 to 131.9
lane 1        256     132.4 to 263.8
centre        78      263.9 to 302.1
lane 2        256     302.6 to 432.5
lane 3        256     433.1 to 563.0
============  ======  ====================

Reorder lane ``j`` sits under its pin group, the expander and request crossbar
at the band's centre, and the return crossbar along the band's south side,
above the slices' request and return pins. The AXI register file, TAP and
MBIST controller sit at the band's south centre. They are fed by the
south-edge pins, which are grouped at the mouth of the central channel,
the scan pins of the four slices included.

10 Clock Tree
=============

The clock enters at the centre of the south edge and runs up the central
channel to the band's south edge, just above the slices. The routed lengths
in the final layout of run R15 are given in the following table, from the
``clk`` port to each slice's clock pin on its north edge.

==========================================  ===============  =======
Segment                                     Routed length    Buffers
==========================================  ===============  =======
trunk, port to the split at (284.8, 142.0)  144.6 um         2
split to ``u_slice1``                       162.7 um         4
split to ``u_slice2``                       212.6 um         3
split to ``u_slice3``                       223.9 um         3
split to ``u_slice0``                       235.8 um         4
port to slice pin, shortest and longest     307.3, 380.4 um  5 or 6
==========================================  ===============  =======

The trunk is one buffer at the port and one net of 137.8 um up the channel. The
split buffer drives two branches along the band's south side, one toward slices
0 and 1 and one toward slices 2 and 3, and each slice pin ends in one or two
buffers that set its latency (two for slices 0 and 1 in R15). The slice's tree
is built in the slice. Its clock pin on the north edge feeds a trunk of 48.2 um
to the root buffer, and branches of 40.1 to 76.4 um reach the four macros'
clock pins. The top's tree builder balances each slice by the latest sink of
the slice's timing view, but most of the slice's registers are clocked about 30
ps sooner. After the tree is built, buffers at each slice's clock pin therefore
bring the slice's median register latency, which the slice's view step writes
for each corner, to the median of the top's registers. The skew limit is 100 ps
across the hierarchy, measured flat. The macros' clock pins are moved onto the
register tree after the tree is built: each register file clock pin gets a
buffer of its own on the tap of the tree that leaves the least error once
padded, and pad buffers of about 15 ps then bring it to 5 ps ahead of the
median of the top's registers in the flow's estimate. ``aclk`` branches from
the divider's gate at the band's south centre, and ``jtag_tck`` has a small
separate tree for the TAP there. The measured skew and insertion delays are
given in the run records.

11 Power Grid and IR Drop
=========================

Bumps on a 50 um grid over the die alternate between VDD and VSS. Each bump
feeds its rail's M9 straps where they pass under its pad, and the feed points
are generated from the layout. The layers of the grid are listed in the
following table.

=====  ======  ========================================================
Level  Layer   Use
=====  ======  ========================================================
slice  M1, M2  rails along the rows
slice  M5      vertical straps
slice  M6      horizontal straps, which are the slice's supply pins
top    M1, M2  rails along the rows of the band
top    M5, M6  straps in the band
top    M7      vertical straps over the whole die, which meet the slices'
               M6 straps
top    M8, M9  straps over the whole die, power only
=====  ======  ========================================================

Signals stop at M6 in the slice and at M7 at the top.

11.1 Drop Shares
----------------

The limit is 3% of the supply per rail at 1.25 times the virus power. Static
drop is linear in current, so the limit is checked at the virus power itself,
divided by 1.25. The drops of the two levels add, and the limit is shared as
the following table shows, in mV at the typical corner's 0.70 V.

=======================================  =========  =======================  ==========
Level                                    At 1.25 x  At virus power           At 0.70 V
=======================================  =========  =======================  ==========
top (bumps to cell or slice pins)        2.5%       2.5 / 1.25 = 2.0%        14.0 mV
slice (pins to cells)                    0.5%       0.5 / 1.25 = 0.4%        2.8 mV
sum                                      3.0%       2.4%                     16.8 mV
=======================================  =========  =======================  ==========

The slice gets the small share because its pins cover its whole area, and the
top's M7 straps feed them at a pitch of 10.8 um (section
11.4). Most of the drop lies in the
top's path from the bumps through M9 and M8.

11.2 Macro Power
----------------

Each macro must draw its stated power in the analysis, 3.5 mW for
``fakeram_256x128`` and 2.0 mW for ``fakeregfile_128x64``, in all 72 mW
(56 mW in the slices and 16 mW at the top). The kit's Liberty already gives
them about 3.1 mW and 6.0 mW at the virus activity (estimates from the
abstract, typical-only views), and sign-off adds the stated figure to it,
which would count about 170 mW. Sign-off is therefore given macro views made
at build time from the kit's, identical but for zero energy and leakage, so
that the added figure is the macro's whole power. A check of the project fails
when an instance in the power report is more than 2% off its figure
(Jubbah-MIU Design Review, finding R12).

11.3 Slice Power in the Top Analysis
------------------------------------

The top's share covers the drop from the bumps to the slice pins, so it must
carry all the slices' current. The slices hold 56 mW of macro power and about
88,000 of the 106,000 cells. In the top analysis each slice instance draws its
measured virus power, from the slice's run on the top's power workload.
The current is drawn at the midpoint of each of the slice's 23 M6 straps of
each net, where the top's M7 straps reach them, and the 23 points are joined
in one terminal, so the top's grid sets how the current divides among them.
A check of the project compares the total current of the top
analysis with the sum of the four slices' power and the top's cells and
macros, and it fails when they differ by more than 2% (Jubbah-MIU Design
Review, finding S3).

11.4 Strap Pitch
----------------

The straps are set by the flow's settings of each level and measured in the
final layouts of run R10, and again, with the same figures, in those of run
R15. They are listed in the following table, with the
pitch between two straps of one net. VDD and VSS straps of a layer run side by
side.

=====  =====  ==========  =========  =========  ==========================
Level  Layer  Direction   Width      Pitch      Straps of each net
=====  =====  ==========  =========  =========  ==========================
slice  M5     vertical    0.120 um   5.4 um     23
slice  M6     horizontal  0.288 um   5.4 um     23, the supply pins
top    M5     vertical    0.120 um   5.4 um     105, band and channels
top    M6     horizontal  0.288 um   5.4 um     52, band and channels
top    M7     vertical    0.544 um   10.8 um    53
top    M8     horizontal  1.600 um   10.0 um    28
top    M9     vertical    1.600 um   10.0 um    55 VDD, 56 VSS
=====  =====  ==========  =========  =========  ==========================

The rails on M1 and M2 are 0.018 um wide at the row pitch of 0.54 um. The M9
straps of the two nets alternate every 5 um, so every 16 um bump pad covers
two straps of its own net.

The drops are estimated from the kit's resistances (M1 and M2 rails of
0.018 um in parallel, 27.9 ohm/um, M5 0.46 ohm/sq, M6 0.38 ohm/sq, 17.2 ohm for
each V2 and V3 cut and 11.8 ohm for each V4 and V5 cut) and a current density
taken before the first power run. The sub-bank macro draws 5.0 mA over
1,404 um2, 3.6 uA/um2, and 1.5 times that, 5.4 uA/um2, is taken for the
densest logic. The slice's path is summed in the following steps, at virus
power.

1. Each VDD rail feeds a strip 0.54 um high, 2.9 uA per um of rail. Between M5
   straps at a pitch of 5.4 um the rail drops
   2.9 uA/um x 27.9 ohm/um x 5.4\ :sup:`2` / 8 = 0.29 mV. The via stack from
   M2 to M5 (one cut on each of V2, V3 and V4, 46 ohm) carries
   2.9 uA x 5.4 = 15.7 uA, 0.72 mV.
2. An M5 strap collects 5.4 uA/um2 x 5.4 um = 29 uA per um and is fed by M6
   straps at a pitch of 5.4 um. It drops 0.41 mV (3.83 ohm/um), and the V5
   cuts at each crossing carry 157 uA on at least two cuts, 0.93 mV.
3. An M6 strap also collects 29 uA per um and is fed where the top's M7
   straps cross it, at a pitch of 10.8 um. It drops
   29 uA/um x 1.32 ohm/um x 10.8\ :sup:`2` / 8 = 0.56 mV.

The sum is 2.9 mV, just above the slice's share of 2.8 mV at virus power.
The measured drop is 1.43 mV on VDD and 1.35 mV on VSS, about half of the
estimate, because the logic draws far less than the density taken. The
slice's cells draw 6.3 mA over the 9,868 um2 of the core outside the macros,
0.64 uA/um2 on average. The worst VDD point is the clock buffer beside the pin
edge of macro 2, and the worst VSS point lies in the band above the macros.

In the top's band, the vertical buses run on M5 and M7 from pins 1.02 um
apart on each layer. Each pin is placed on the free track of its layer
nearest its place, clear of the straps (section 9.3), so no strap takes a bus
track. M7 over the slices, and M8 and M9 over the whole die, carry the
current from the bumps to the band and to the slices' M6 pins and take most of
the top's share.


12 Targets
==========

The targets of the requirements and the locked limits are listed in the
following table, with the run or check that gives each figure.

==============================  =========================================  ==============================================
Figure                          Limit                                      Source
==============================  =========================================  ==============================================
``bench_unit_stride_pct``       at least 85                                run ``test=unit_stride``
``bench_tile_2d_pct``           at least 85                                run ``test=tile_2d``
``bench_read_latency_cycles``   at most 13                                 run ``test=unit_stride``, first read without
                                                                           contention
``ir_drop_pct``                 2.0 top, 0.4 slice                         run ``test=power_workload``
``cells``                       36,000 top, 44,000 slice                   synthesis
setup                           met at SS, 0.63 V, 100 C, 5% OCV,          sign-off timing
                                27 ps uncertainty
hold                            met at SS and FF, 8 ps uncertainty         sign-off timing
clock skew                      at most 100 ps across the hierarchy        project's flat skew check
SLVT share                      at most 35% of cells                       project's cell check
partition utilization           54%, near-square                           project's floorplan check
top outline                     2:1, channels at most 12 um                project's floorplan check
routing layers                  slice to M6, top to M7, M8 and M9 power    project's floorplan check
                                only
flat timing                     met across the hierarchy at all corners    project's flat timing check
                                and modes
==============================  =========================================  ==============================================

The bench figures, which sign-off reports with the prefix ``bench_``, the
streams that the throughput limit covers, the reads that count as without
contention, and the power workload are defined in Jubbah-MIU Interface,
section 2.6. The requirements' 85% for 2D tiles is met only for the tiles
named there, and section 12.1 gives the figures of other tiles. The cell
ceilings are twice the estimates, and the size is held to the estimates by
the sizing parameter and by the project's own count (Jubbah-MIU Design
Review, finding R10).

12.1 Measured Figures
---------------------

The figures measured so far are listed in the following table with the run
that gave each. The testbench runs are named by their ``test=`` argument and
ran on the RTL of commit e6a1038. The bench figures were measured again on the
RTL of commit cb00821 and did not change.

======================================================  ==============================  ======================================
Figure                                                  Measured                        Run
======================================================  ==============================  ======================================
``bench_read_latency_cycles``                           12                              ``test=unit_stride``, R08
``bench_unit_stride_pct``                               99                              ``test=unit_stride``, R08
``bench_tile_2d_pct``                                   99                              ``test=tile_2d``, R08
2D tiles of Jubbah-MIU Interface, section 2.6           89.5% worst                     Port measurements on the RTL of
                                                                                        release 1.5, section 1
other 2D tiles, not meeting 85%                         78.2% in reads from a base      as above
                                                        not a multiple of four
                                                        sectors, 66.7% for tiles three
                                                        sectors wide
MBIST length, idle to done                              5,130 ``clk`` cycles            MBIST unit testbench
``req_ready`` held low by one test                      5,136 ``clk`` cycles            ``test=tap``
``cells``, slice                                        10,796 at depth 4,              synthesis, run record R01 (depth 4)
                                                        13,278 at depth 6
``cells``, top's own logic                              32,134, 32,168 with the ECO's   synthesis of the top, R10 to R23
                                                        patch and 32,269 with both
                                                        patch sets
slice outline                                           128.736 x 128.790 um            fixed at RTL freeze
top outline                                             565.000 x 282.500 um            fixed at RTL freeze
slice setup and hold slack                              +42.8 ps and +3.1 ps            sign-off, R08
top setup and hold slack                                +80.3 ps and +8.7 ps            sign-off, R15 (release 1.2)
top setup and hold slack, after the ECO                 +80.0 ps and +7.7 ps            sign-off, R18 (release 1.3)
top setup and hold slack, after the metal-only change   +79.1 ps and +5.3 ps            sign-off, R23 (release 1.5)
flat setup and hold slack                               +81.6 ps and +4.0 ps            project flat timing on R18
flat setup and hold slack, release 1.5                  +81.6 ps and +0.65 ps           project flat timing on R23
clock skew across the hierarchy                         59.1 ps SS, 31.5 ps FF          project flat timing on R15 and R18
clock skew across the hierarchy, release 1.5            59.1 ps SS, 32.9 ps FF          project flat timing on R23
slice ``ir_drop_pct``                                   0.205                           sign-off, R08
top ``ir_drop_pct``                                     1.35 VDD, 1.39 VSS              sign-off, R15 and R18
======================================================  ==============================  ======================================

13 ECO of Release 1.3
=====================

Release 1.3 is the routed top of release 1.2 with one functional ECO, which
lets software clear ``STATUS.wr_last_error`` and gives the ID register a
revision field (Jubbah-MIU Interface, sections 4.3 and 4.4). The slice keeps
its release 1.2 database. The frozen RTL, constraints and flow still rebuild
both databases of release 1.2. The RTL, reference model and testbench
changes are patches that make applies to a copy, and the layout change is a
script on the routed top.

13.1 Logic
----------

The change is made of the parts in the following table. Every term of the
clear comes from a register output, so the patch does not depend on how
synthesis shaped the logic around it.

=============================  ============================================================
Part                           Function
=============================  ============================================================
``write_clear_q``              new register in the AXI4-Lite domain, write data bit 2,
                               loaded with the other write data bits
clear                          a write commits (both halves held, no response out, no
                               commit pending), to word 2, with ``axil_wstrb[0]`` = 1 and
                               bit 2 set, and the divider's phase flop shows an ``aclk``
                               edge next
``wr_last_error_q`` next       reset, set by a wrong ``wr_last``, else the kept value
state                          gated by the clear, so a set wins
``rdata_q[0]``                 1 for an accepted read of word 0, the ID's bit 0
=============================  ============================================================

The new register is needed because write data bit 2 was held nowhere. The
write data register keeps only the bits of CTRL and REGIONn, and the address
of an AXI4-Lite write may come after its data, so the bit must be held until
the write commits. The register joins the clock leaf and the scan chain of
write data bit 0, behind it. The clear runs from ``aclk`` registers to a
``clk`` register in one ``clk`` period, as the block-mode vector does.

13.2 Targets
------------

The ECO is held to the locked limits of the top, unchanged, and to the
bounds in the following table on the figures of the frozen check, which
compares the changed layout with the release 1.2 database. The bounds come
from the two synthesized netlists, which ``make eco-netlist-diff`` compares:
the patched RTL maps to 32,180 cells against 32,146 (macros and slices
included), 34 more, one of them a register, and a cell of the patched
netlist has 4.19 signal pins on average. Synthesis maps the flat top afresh,
so about 600 cells change type between the two netlists far from the
change, and only the growth measures it.

=================  =======  ================================================================
Figure             Bound    Basis
=================  =======  ================================================================
``cells_added``    34       the growth of the synthesized netlist
``cells_removed``  0        the change removes no function, so every cell keeps its loads
``cells_resized``  0        no cell of release 1.2 changes its drive
``cells_moved``    0        new cells go into free sites, and the placement is held
``nets_rerouted``  142      34 cells of 4.19 signal pins, each pin on a net of its own
=================  =======  ================================================================

The frozen check also holds the ports, pin shapes, pin order, outline, clock
tree and placement of release 1.2. The clock tree's only allowed change is
the new register on its leaf.

13.3 Measured Figures
---------------------

The ECO's figures are given in the following table, from the release run
R18 (``make signoff`` on a clean clone), which gave SIGNOFF PASS for the
ECO's top with the release bars and the ``[frozen]`` table.

=======================================  ==============  ==============
Figure                                   Bound           R18
=======================================  ==============  ==============
``cells_added``                          34              19
``cells_removed``                        0               0
``cells_resized``                        0               0
``cells_moved``                          0               0
``nets_rerouted``                        142             67
setup slack, SS                          0               +80.0 ps
hold slack, worst                        0               +7.7 ps
overflow of the ECO's global route                       0 tracks
=======================================  ==============  ==============

14 Spare Cells of Release 1.4
=============================

Release 1.4 adds spare cells to the base layers of both levels, so that a
later fix can be made in metal alone. The slice of release 1.2 and the top of
release 1.3 are the start databases. The RTL, testbench, constraints and
flow of release 1.3 are unchanged, and release 1.3 still builds from them. A
scripted stage on each routed database places the spares in free sites with
every start cell locked, ties their inputs, and routes the tie nets alone.
The spares add no function.

14.1 Cluster Mix
----------------

Spares are placed in clusters of one mix, given in the following table. The
mix holds the types that the release 1.3 change used, with two 3-input NORs
as it used more than one, and the types that the synthesized netlists use
most for next-state and decode logic (``AO32x1``, ``OA332x1``, ``AO332x1``,
``AO21x1``, ``OA211x2`` and ``NAND2x1``). ``OR5x1`` with an input tied low
stands in for the change's ``OR4x1``, and ``HB4xp67`` for its ``HB3xp67``.
``AO22x1`` is the 2:1 selection, since the kit has no multiplexer. The
slice's flow keeps the hold buffers out of its own repair, but a hand fix
may use them, so both levels carry them. Every spare is LVT, as the
registers and clock gates of both levels are, and no spare is SLVT.

==================  =====  ======================================================
Type                Count  Role
==================  =====  ======================================================
``SDFHx1``          1      scan register, as the design's registers
``INVx1``           2      inverter
``BUFx2``           1      buffer
``BUFx4f``          1      strong buffer, for a long wire
``NAND2x1``         1      2-input NAND
``NOR2x1``          1      2-input NOR
``AND2x2``          1      2-input AND
``AND3x1``          1      3-input AND
``OR3x1``           1      3-input OR
``NAND3x1``         1      3-input NAND
``NOR3x1``          2      3-input NOR
``AND5x1``          1      wide AND, for a decode
``OR5x1``           1      wide OR, for a decode
``AOI21x1``         1      AND-OR-invert
``OAI22x1``         1      OR-AND-invert
``AO21x1``          1      AND-OR
``AO32x1``          1      AND-OR, the next-state form of an enabled register
``AO332x1``         1      AND-OR
``OA211x2``         1      OR-AND
``OA332x1``         1      OR-AND
``AO22x1``          1      2:1 selection
``XOR2x2``          1      XOR
``HB1xp67``         1      hold buffer
``HB4xp67``         1      hold buffer, the longest delay
``TIEHIx1``         1      tie high
``TIELOx1``         1      tie low
==================  =====  ======================================================

A cluster holds 26 spares and 2 tie cells, 28 cells in about 12 um of row.

14.2 Ties
---------

Each spare input is tied to the level that holds the spare's output
constant at the lowest leakage of the typical LVT view, found by trying
every assignment of the cell's inputs (``scripts/spare_ties.py``, run by
the stage). Each cluster has one ``TIEHIx1`` and one ``TIELOx1``, which
drive 44 and 38 inputs in about 12 um of row, within the tie cells' load
limit of 46 fF. Spare outputs are left unconnected, and no spare drives a
net. A cluster leaks 21.1 nW at TT with these levels, against 42.6 nW with
the worst ones.

A change that uses a spare takes its inputs off the tie net one by one.
An input that the new function leaves unused stays tied at its level,
which may then not be the level of lowest leakage.

14.3 Spare Registers
--------------------

Each spare register has its clock and scan pins tied, like its other
inputs (clock high, scan enable high, data and scan input low), and stays
off the clock tree and out of the scan chains. The register then keeps its
power-up state, which no logic reads. The cost is paid by the change that
uses one: it must connect the clock pin to a leaf of the clock it needs,
which adds a sink and a stub to that leaf and reroutes it, and it must
check the skew and hold of that leaf's registers again. It must also either
join the register to a scan chain (its scan input to the previous
register's output, its output to the next register's scan input and its
scan enable to the chain's) or leave it out of scan, at a loss of test
coverage that it must state. Such a change lists the register under its
``[frozen]`` table's exceptions for the clock tree.

A spare register on the tree from insertion was tried first (record R19).
At the top, 26 of the 51 clusters of that trial had no register within
8 um, and their
clock stubs ran up to 203 um. The stage's report then gave a clock slew of
139.9 ps at the slow corner at the farthest spare register, against 64.7 ps
before, and the worst hold slack fell from +8.3 to -0.4 ps. With tied pins,
the clock tree, its figures and the scan chains of the start databases are
unchanged. The project's scan check traces the chains from the ports and
counts the spare registers, by their prefix, as registers outside the
chains. The frozen check counts each spare register as a change of the
clock tree, although its clock is tied, and the prefix exception covers it.

14.4 Distribution and Count
---------------------------

Every register and logic cell of a level (every standard cell but taps,
fillers and decaps) has a whole cluster within a stated distance, measured
as the Manhattan distance between cell centres. The distance is the
shortest, in steps of 5 um, whose cover fits within 3% of the level's logic
cells with room for clusters where the logic is densest. With clusters of
28 cells, the cover needs 38 clusters in the slice at 20 um (4.8%) and 20
at 25 um (2.5%), and 82, 62 and 48 clusters at the top at 35, 40 and 45 um
(4.4, 3.3 and 2.6%). The stated distance is therefore 25 um in the slice
and 45 um at the top. A spare ``NAND2x1`` drives a wire of that length in
about 22 ps (slice) and 40 ps (top) at the slow corner (5.1 ps/fF and
0.173 fF/um), within the setup slack of either level at release 1.3
(+42.8 and +80.0 ps). A ``BUFx4f`` of the cluster serves a longer wire.

``scripts/spare_plan.py`` places the clusters on the start database in two
passes. The first serves the logic cell with the fewest possible centres
first, by the centre that covers the most cells still without a cluster,
within the distance less 5 um for the cluster's own extent, and then drops
any centre that the others make redundant. The second adds clusters up to
2.7% of the level's logic cells, each where it most lowers the sum of the
squared distances from the logic cells to their nearest cluster, so that
clusters are densest where the logic is: under the top's north edge, at the
AXI4-Lite registers at its south edge, beside the register files, and in the
slice around each sub-bank's queues and grants. The counts are given in the
following table.

==============  ===========  ========  ======  ============  =================
Level           Logic cells  Clusters  Spares  Share         Distance
==============  ===========  ========  ======  ============  =================
``miu_slice``   22,277       22        616     2.77%         25 um
``jubbah_miu``  52,510       51        1,428   2.72%         45 um
==============  ===========  ========  ======  ============  =================

The spare counts include the tie cells and lie within the range of 1% to 3%.
The slice's spares serve its four instances alike. The slice is one layout,
so a change made with its spares reaches all four slices, and a fix meant for
one slice alone must be made at the top.

14.5 Stage and Targets
----------------------

``flow/common/spare_cells.tcl`` runs on the routed database of each level
(the slice after its route, the top after release 1.3's ECO). It creates the
clusters at their planned centres, takes the fillers out, legalizes the new
cells with every start cell locked, puts the fillers back, and routes the tie
nets incrementally. Every spare is named ``spare_cNN_MM_type`` and every tie
``spare_cNN_tiehi`` or ``spare_cNN_tielo``, with the cluster index NN, and
the stage writes a list of them with type, place and cluster.

Each level with spares has its own sign-off configuration, which includes the
level's locked limits unchanged and holds the ports, pin shapes, pin order,
outline, placement, netlist and clock tree of its start database, with only
the ``spare_`` cells excepted. Its goals are given in the following table.

===================  ========  ========  ================================================
Figure               Slice     Top       Basis
===================  ========  ========  ================================================
``cells_added``      616       1,428     the planned count, exactly
``cells_removed``    0         0         no start cell is removed
``cells_resized``    0         0         no start cell changes its drive
``cells_moved``      0         0         every start cell is locked
``nets_rerouted``    132       306       the tie nets (2 a cluster) and up to two nets
                                         for each that the router moves aside
===================  ========  ========  ================================================

The router moves aside some nets next to the new pins. Release 1.3's ECO
moved 9 beyond the 58 nets that it changed, and the slice's first trial with
spares 36 beyond its 44 tie nets, under one for each.

14.6 Measured Figures
---------------------

The figures of both levels with spares are given in the following table,
from the release run R20 (``make signoff`` on a clean clone), which gave
SIGNOFF PASS for both with the release bars, the record and the ``[frozen]``
tables. The start columns are release 1.2's slice and release 1.3's top, as
R18 signed them off. Setup is at SS, hold at the worst corner of both modes.

=============================  ============  ============  ============  ============
Figure                         Slice start   Slice R20     Top start     Top R20
=============================  ============  ============  ============  ============
``cells_added``                              616                         1,428
``cells_removed``, resized,                  0, 0, 0                     0, 0, 0
moved
``nets_rerouted``                            75                          197
setup slack, SS                +42.8 ps      +41.5 ps      +80.0 ps      +79.1 ps
hold slack, SS                 +5.7 ps       +7.0 ps       +26.3 ps      +26.3 ps
hold slack, FF func            +3.8 ps       +2.9 ps       +8.7 ps       +8.7 ps
hold slack, FF shift           +3.8 ps       +2.9 ps       +7.7 ps       +7.9 ps
clock skew at registers        26.3 ps       26.3 ps       36.7 ps       36.7 ps
power                          18.780 mW     18.782 mW     117.53 mW     117.54 mW
leakage                        33.32 uW      33.78 uW      129.9 uW      131.0 uW
IR drop (sign-off)             0.205%        0.205%        1.394%        1.394%
worst distance to a cluster                  23.95 um                    43.15 um
overflow of the stage's route                0 tracks                    0 tracks
=============================  ============  ============  ============  ============

The leakage rises by 21.1 nW a cluster at TT. The power rises by 1.3 uW
in the slice and 9.2 uW at the top (four slices included), the spares'
leakage and the wires of the nets that the router moved, since the spares
do not switch. The slice's hold at FF fell by 0.9 ps where the tie nets run
beside paths from its input ports.

15 Metal-Only Change of Release 1.5
===================================

Release 1.5 is the routed top of release 1.4 with one functional change made
in metal and vias alone, on spare cells that release 1.4 placed. It adds the
sticky flag ``STATUS.axil_error`` and the ID revision 0x0102 (Jubbah-MIU
Interface, sections 4.3 and 4.5). Every cell, spare, tap and filler of
release 1.4 keeps its place and size, and the slice keeps its release 1.4
database and stream. The RTL, reference model and testbench changes are a
second patch set in ``eco/axil_error/``, which make applies to a copy after
release 1.3's. The frozen RTL, constraints and flow still rebuild releases
1.2 to 1.4.

15.1 Logic
----------

The change is made of the parts in the following table. Every term comes
from a register output, a port buffer, a cell of release 1.3's ECO or the
next state of a response register, so the script checks each source's type
and connections before it uses it.

=============================  ==============================================================
Part                           Function
=============================  ==============================================================
``write_error_clear``          new register, write data bit 5, loaded with the other write
                               data bits through an ``AO32`` enable mux, as bit 2 is
clear                          release 1.3's terms of a committing write to word 2, with
                               word bit 9 low, ``axil_wstrb[0]`` = 1 and data bit 5 set
write set                      the AND of the three terms of ``bresp_q[1]``'s next state:
                               commit out of reset, and the two SLVERR terms
read set                       the inverse of the B input of ``rresp_q[1]``'s next state,
                               low exactly for an accepted unmapped read out of reset
``axil_error``                 new register: set by either response, else kept unless the
                               clear or the reset, so a set wins
``rdata_q[5]`` value           the flag, for an accepted read of word 2, ORed into the
                               bit's read value
ID bit 1                       release 1.3's ID cells move from ``rdata_q[0]`` to
                               ``rdata_q[1]``, and ``rdata_q[0]`` takes its release 1.2
                               next state again
=============================  ==============================================================

Both registers are needed because nothing held write data bit 5 and no
register held the flag. Release 1.3's clear of ``wr_last_error`` shares
the write's decode with the new clear, and a write of both bits clears
both.

15.2 Cells and Spares
---------------------

``make metal-netlist-diff`` compares the synthesized netlists of release 1.3's
and release 1.5's RTL. The flat netlist grows by 101 cells, two of them
registers, but synthesis maps the whole top afresh, so far from the change
745 cells of some types appear and 644 of others go. The cells that the change needs alone are the
fan-in of the two new registers that serves nothing else: the two registers
and six gates (``OA33x2``, ``AOI21x1``, two ``INVx1`` and two ``AO32x1``),
with the read mux of bit 5 widened in shared logic. Rewritten for the spare
mix, the change takes the 18 spares of the following table.

==================  =====  ================================================================
Type                Count  Use
==================  =====  ================================================================
``SDFHx1``          2      the two registers
``INVx1``           3      the registers' true outputs (the scan register has only QN),
                           and address bit 3 inverted
``AO32x1``          2      the enable mux of data bit 5, and the flag into bit 5's read
                           value
``NAND3x1``         2      the write set, inverted, and the flag's next state
``NOR2x1``          1      byte strobe 0 and data bit 5
``AND5x1``          1      the clear
``OR3x1``           1      reset, flag or clear, inverted keep term
``OR5x1``           1      address bits 2, 4, 5 and 6 and the read gate
``NOR3x1``          1      the read of word 2
``BUFx2``           1      buffer of port ``axil_wdata[5]``, as bit 2 has
``HB4xp67``         2      hold buffers ahead of both registers' data inputs
``HB1xp67``         1      hold buffer ahead of bit 5's read mux
==================  =====  ================================================================

The three hold buffers follow release 1.3's ECO, in which a port path
through two cells missed hold at the fast corner by 15 ps. The ID move needs
no spare.

``scripts/spare_mapping.py`` chose the spares on release 1.4's database
before the layout run, by the method of section 14: six in cluster 02 and
twelve in cluster 03, the two clusters nearest the register file. The
longest new wire was predicted at 76.8 um (the write set into the flag's
next state, cluster 02 to cluster 03), 911 um in all, centre to centre.

15.3 Clock and Scan of the Spare Registers
------------------------------------------

Each spare register takes the ``aclk`` leaf with the sink nearest to it,
since both registers belong to the register file's domain (Jubbah-MIU
Interface, section 4.5). ``write_error_clear`` (``spare_c02_00_sdfhx1``)
joins ``clknet_leaf_0__06096_`` and ``axil_error`` (``spare_c03_00_sdfhx1``)
joins ``clknet_leaf_3__06096_``. Each register also joins the scan chain of
the nearest register on its leaf whose output feeds one scan input: after
``write_word_q[6]`` and after ``region_limit_q[12]``, with their scan
enables, so two chains grow by one register each. The project's scan check
traces every chain again and counts the two spare registers as chain
registers.

This is the cost that section 14.3 stated for a spare register. Each leaf
gains one sink and is routed afresh on M2 and M3 (section 15.4), and the
flat timing check reports each leaf's latency spread and the worst hold at
its registers, given in the following table at FF (release 1.4 from its
R20 database, release 1.5 from R23).

========================  ========================  ========================
Figure at FF              Release 1.4               Release 1.5
========================  ========================  ========================
leaf 0 sinks, latency     21, 267.8 to 269.0 ps     22, 268.9 to 275.2 ps
leaf 0 worst hold         +15.11 ps func,           +13.28 ps func,
                          +5.26 ps shift            +0.65 ps shift
leaf 3 sinks, latency     24, 265.9 to 268.2 ps     25, 266.3 to 269.2 ps
leaf 3 worst hold         +16.47 ps                 +16.58 ps
========================  ========================  ========================

Leaf 0 reaches 36 um further, to cluster 02, on thinner metal than its
first route, so its sinks clock up to 6 ps later. Its worst hold is the
path from port ``axil_awaddr[6]`` to ``write_word_q[4]`` in shift mode,
which keeps +0.65 ps, and the top's flat hold at FF in shift mode is that
path. The spare register itself is the leaf's latest sink and launches the
scan hop into ``write_word_q[5]``.

15.4 Routing and Targets
------------------------

``flow/jubbah_miu/metal_axil_error.tcl`` states the change, applies the
mapping's choice and writes the design; ``metal_route.tcl`` routes in a
scratch session read from that DEF, in which every other routed net is made
special with its wires and vias as special shapes, so the router moves
none of them; ``metal_finish.tcl`` copies the new wiring into the database
and writes the lists of used and free spares. No cell is added, removed,
moved or resized, and fillers and taps are untouched.

With every other wire held, the router left 4 violations on M2 at the
pins of two cluster 03 spares (``OR3x1`` and ``AND5x1``) with layers M2 to
M3, 4 with M2 to M4 and 9 with M1 to M3: their pins lie a track apart
under signal wires that pass over the cluster. The nets with M1 or M2
wiring over a used spare therefore give way and are routed again with the
change, on its layers; clock nets are held. The stage lists them before
routing. With them, M2 and M3 route the change clean, so the change's
routing layers are M2 and M3 alone, with the vias from M1 pins.

The goals of the change's sign-off configuration are given in the following
table. The bound on rerouted nets was derived from the stage's lists before
the routing: 53 nets whose pins change (43 nets of the plan, 4 tie nets that
the used inputs leave, and the clock leaf, scan enable and scan net of each
register) and 26 neighbours.

===================  =====  ================================================================
Figure               Bound  Basis
===================  =====  ================================================================
``cells_added``      0      the change only reconnects placed spares
``cells_removed``    0      no cell is removed
``cells_resized``    0      no cell changes its drive
``cells_moved``      0      no cell moves
``nets_rerouted``    79     53 changed nets and 26 neighbours over the used spares
===================  =====  ================================================================

The ``[frozen]`` table holds the ports, pin shapes, pin order, outline,
base layers, placement and clock tree of release 1.4's final top. Only the
two spare registers are excepted, since they join the ``aclk`` tree.

15.5 Masks
----------

``scripts/gds_layers.py`` compares release 1.4's top stream with release
1.5's layer by layer (``make gds-layers``), each flattened with the slices
merged. The layers that differ are the masks that the change respins, given
in the following table from run R23, with the shapes of each layer in both
streams and the polygons of their XOR.

=======  =====  =============  =============  ============
Layer    Name   Shapes 1.4     Shapes 1.5     XOR polygons
=======  =====  =============  =============  ============
20/0     M2     3,365,783      3,368,333      1,058
21/0     V1     13,885,175     13,885,215     336
25/0     V2     1,687,658      1,689,620      1,901
30/0     M3     2,615,753      2,617,690      989
35/0     V3     825,294        824,876        211
40/0     M4     1,325,484      1,324,825      115
45/0     V4     616,146        616,052        49
50/0     M5     747,322        747,143        34
55/0     V5     169,892        169,858        19
60/0     M6     207,867        207,824        11
65/0     V6     160,535        160,534        3
70/0     M7     27,421         27,421         2
=======  =====  =============  =============  ============

Twelve of the stream's 44 layers differ, the 12 masks from V1 to M7.

Every base layer (well, fin, gate, active, the local interconnect, V0, the
threshold layers and M1) and M8, M9 and V7 to V9 are unchanged. The
change's new wiring lies on M2 and M3 with V1 and V2. M4 to M7 and V3 to V6
differ because 42 of the 79 routed nets had wiring there in release 1.4
(23 changed nets, the two ``aclk`` leaves and both scan enables among them,
and 19 neighbours), which the change routed afresh on M2 and M3. A trial that kept the wiring of the nets that
only gain pins and routed their new branches alone did not close: the
router took that wiring, held as the nets' own special shapes, as fixed
metal and found no access to 22 pins (run record R21). Respinning M4 to M7
is therefore the cost of the method, not of the change's wiring, and a
later change can lower it with a branch router.

15.6 Measured Figures
---------------------

The change's figures are given in the following table, from the release run
R23 (``make signoff`` on a clean clone), which gave SIGNOFF PASS for the
changed top with the release bars and the ``[frozen]`` table. The start
column is release 1.4's top, as R20 signed it off. Setup is at SS, hold at
the worst corner of both modes.

=============================  ==============  ==============
Figure                         Start (R20)     R23
=============================  ==============  ==============
``cells_added``                                0
``cells_removed``, resized,                    0, 0, 0
moved
``nets_rerouted``                              78 (bound 79)
setup slack, SS                +79.1 ps        +79.1 ps
hold slack, SS                 +26.3 ps        +26.3 ps
hold slack, FF func            +8.7 ps         +8.7 ps
hold slack, FF shift           +7.9 ps         +5.3 ps
flat hold, FF shift            +4.05 ps        +0.65 ps
clock skew at registers        36.7 ps         36.7 ps
power                          117.54 mW       117.55 mW
leakage                        131.0 uW        131.0 uW
IR drop (sign-off)             1.394%          1.394%
DRC markers of stock classes   227,566         227,563
spares used                                    18 of 1,326
=============================  ==============  ==============

Both hold figures at FF in shift mode fell on the path from
``axil_awaddr[6]`` to ``write_word_q[4]``, whose leaf the change reroutes
(section 15.3).

15.7 Spares After the Change
----------------------------

The change used 6 spares of cluster 02 and 12 of cluster 03, and 1,308 of
the top's 1,326 spares (tie cells aside) are free for the next change, as
``reports/asap7/jubbah_miu/base/metal_spares_free.txt`` of the change's
build lists them. Cluster 02 has no free ``SDFHx1``, ``AO32x1``, ``BUFx2``,
``HB4xp67`` or ``NAND3x1`` left, and cluster 03 none of ten types (``SDFHx1``,
``AO32x1``, ``AND5x1``, ``OR3x1``, ``OR5x1``, ``NAND3x1``, ``NOR2x1``,
``INVx1``, ``HB1xp67`` and ``HB4xp67``). Neither cluster is whole any more,
so the 1,286 logic cells of the register file's strip at the south edge no
longer have a whole free cluster within the stated 45 um; the nearest whole
clusters (04 and 08) lie up to 81.3 um away. The other 49 clusters are whole
and free, and every other logic cell keeps its cover. A next change in the
register file can still use the 34 free spares of clusters 02 and 03, or
the strong buffer of a whole cluster for the longer wire.

16 Change Record
================

Each release and its reason are listed in the following table. The runs
named are those whose records give the release's figures.

=======  ==========================================================  =============================================
Release  Change                                                      Reason
=======  ==========================================================  =============================================
1.0      Both levels from RTL to GDS, signed off with the release    first hand-off of the block
         bars on clean clones (runs R11 and R12), with the
         AXI4-Lite reset synchronizer of the top (run R10)
1.1      The top's setup margin restored at its cause, with          the input hold margin of run R10 had cut the
         ``scan_en`` timed over its shift period in the flow, and    top's setup slack from +48.0 to +30.8 ps, and
         the final-netlist MBIST and TAP simulations run with        three bench checks were stricter than the
         delays at both corners (runs R13 and R14)                   interface
1.2      The clock pins of the top's eight register files padded to  an early register file clock gave the worst
         their aim after the clock tree is built (run R15)           skew across the levels (80.0 ps at SS) and
                                                                     cost setup on the worst paths
1.3      A functional ECO on the routed top of release 1.2. A write  the flag could be cleared only by a core
         of 1 to bit 2 clears ``STATUS.wr_last_error``, and the ID   reset
         reads 0x4D49_0101 (run R18)
1.4      Spare cells in the base layers of both levels, with no      a later fix can be made in metal alone
         change of function (run R20)
1.5      ``STATUS.axil_error`` (bit 5), set by a SLVERR response     software can tell that an access to an
         and cleared by a write of 1 and by ``rst_axil_n`` and       unmapped address was lost without polling
         ``rst_core_n``, and the ID reads 0x4D49_0102, as a change   every response
         in metal on the spares of release 1.4 (Jubbah-MIU
         Interface, section 4.5)
=======  ==========================================================  =============================================

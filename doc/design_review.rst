========================
Jubbah-MIU Design Review
========================

The plan in Jubbah-MIU Specification was reviewed before design work, and a
second time later, each time from the requirements and the plan alone. Each
finding below is a failing case worked through the plan, with its severity, the
fix now in the specification or the reason for none, and the test or run that
covers it. A finding stays open until that test or run exists and passes.
The status is that of the RTL at commit cb00821.

1 First Review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 20 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The mode bit was looked up one stage before the sector addresses
       existed. A unit-stride write from 0x3C0 crosses from a fine into a
       coarse block, and sector 0x400 was placed by the fine hash on the
       location of coarse sector 0x501.
     - high
     - Edge 1 forms the beat's four sector addresses and the block-mode bit of
       each. Edge 2 hashes, so the lookup adds no pipeline stage.
     - directed write and read across a fine and a coarse block, against the
       reference model
     - closed, ``test=directed``
   * - R2
     - Return credits had no buffer behind them. When two slices return a
       sector to one reorder lane in one cycle, the lane's single write port
       takes one and the other has nowhere to wait. With one entry per port
       over a five-cycle loop, reads fell to 40%.
     - high
     - A return buffer for each slice in the return crossbar, with matching
       credits, bypassed when the lane is free. It is now five sectors per port
       (S4).
     - ``test=tile_2d`` and a random run with lane collisions, Murphi pipeline
       model
     - closed, ``test=tile_2d`` at 99%
   * - R3
     - A queue depth chosen by cell count alone can break 85%. A tile four
       sectors wide at a 16-sector stride sends a sub-request every cycle to
       one sub-bank of each slice for four beats, which a queue shallower than
       its credit loop cannot take. One step of depth was also overstated.
     - high
     - The depth is set within 2 to 6, nearest 22,000 cells among the depths at
       which both throughput figures reach 85%, and the credit loop is no
       longer than the depth. The loop is four cycles, so the depth is 4, 5 or
       6, and it is set to 6.
     - ``test=tile_2d`` at the chosen depth with this tile, synthesis counts in
       the run record
     - closed, ``test=tile_2d`` at 99% with depth 6
   * - R4
     - A slice can finish reads in several sub-banks in one cycle, but it has
       two return ports and a macro's output lasts one cycle. Three
       back-to-back 2x2 tile reads granted three reads in one slice in one
       cycle, and the third output was lost.
     - medium
     - A slice grants at most two reads per cycle, each only with a return
       credit. Writes are not limited.
     - Murphi pipeline model, directed test with three back-to-back tile reads
       on one slice
     - closed, slice unit testbench ``test=reads`` and ``test=directed``
   * - R5
     - The first fine hash put four consecutive rows of a column tile at 1 KB
       pitch on one slice, so each beat needed four sub-requests in one slice
       and throughput fell to 50%. Pitches of 64 B and 16 KB failed alike.
     - medium
     - The fine slice is the XOR of all six 2-bit fields of the sector index,
       so four aligned rows at any power-of-two pitch fall on four slices. The
       bijection and the 16 KB group property still hold.
     - ``test=tile_2d`` with column tiles at 64 B, 1 KB and 16 KB pitch, model
       test of the bijection
     - closed, model test of the pitch property and ``test=tile_2d``
   * - R6
     - The divider's phase came from the release of the core reset, so ``aclk``
       could rise on even or odd core edges, differently after each reset. AXI
       inputs driven 1.0 ns after the fabric's edge would then be sampled 0.909
       ns after it.
     - high
     - The divider gate is enabled by the registered input ``aclk_en`` from the
       chip's clock controller, in the fabric's phase. No reset acts on the
       divider. The enable's timing was corrected by S1.
     - reset tests that release each reset on even and odd core edges, with an
       AXI access in the first cycle after
     - closed, ``test=axil`` and ``test=resets``
   * - R7
     - The queue-depth rule could drop 2D tiles below 85%. This is R3, found
       from the credit loop.
     - medium
     - As R3.
     - As R3.
     - closed, as R3
   * - R8
     - After a core reset alone the TAP's start bit is still 1, and the MBIST
       controller took it as a new start. It would overwrite all 24 macros once
       the datapath drained.
     - medium
     - The controller starts on a rising edge of the synchronized start bit,
       and only after it has seen the bit low since the last core reset.
     - reset test with a core reset while start is held at 1, then traffic that
       reads back its own data
     - closed, ``test=tap``
   * - R9
     - A core reset cleared the MBIST done and fail flags while the TAP's
       synchronized done still read 1. The TAP could capture done with no fail
       bit and report a failing macro as passing.
     - medium
     - The flags are not cleared by the core reset. They are cleared when a
       test starts and by the TAP reset, and done is set last.
     - reset test with a core reset in each TCK cycle of a status capture, with
       a failing macro model
     - closed, ``test=mbist_fault`` and the MBIST unit testbench
   * - R10
     - The locked cell figures are ceilings at twice the estimates, so the size
       check alone passes a netlist that cannot be placed at 54% utilization.
     - low
     - No change. Synthesis settings alone move the count by half, so the
       locked figure is a ceiling. The size is held to the estimates by the
       sizing parameter and by the project's own count against 22,000 and
       18,000 cells.
     - synthesis count in every run record
     - closed. R01, R03 and R04 give the synthesis counts.
   * - R11
     - Four slices of 125 um and five 10 um channels need 550 um, but the top
       outline was 540 um. Slice utilization rose to 56%, and a 2 um sliver was
       left between the middle macros.
     - high
     - The top outline is about 550 x 275 um. The middle macros stand back to
       back, and each logic column is about 29 um.
     - floorplan check (utilization, aspect, channels) on every placement
     - closed, check passes on the placements of both levels
   * - R12
     - Macro power was counted twice. The kit's Liberty already gives the
       macros about 3.1 mW and 6.0 mW at the virus activity, and sign-off adds
       the stated figure, so the macros would draw about 170 mW against 72 mW.
     - medium
     - Sign-off gets macro views made at build time from the kit's with zero
       energy and leakage. A check fails when an instance is more than 2% off
       its figure.
     - power report check in ``make signoff``
     - closed, R08: the four sub-bank macros at 3.500 mW and the eight register
       files at 2.000 mW
   * - R13
     - The size check admits far more than the estimates. This is R10.
     - low
     - As R10.
     - As R10.
     - closed, as R10
   * - R14
     - The port registers and write beat holding, about 2,100 flip-flops, did
       not fit the 1,500 cells given to them, so the top's units summed above
       18,000 cells without saying so.
     - medium
     - The units carry 2,500 cells for them, and the sum is stated. With the
       larger return buffers of S4 it is about 28,500 cells. Synthesis gives
       32,098.
     - synthesis count by module in the first run record
     - closed. R04 gives the top's counts by unit.
   * - R15
     - One step of queue depth was stated as 2,400 flip-flops a slice, four
       times its real size.
     - low
     - Corrected to 600 flip-flops, about 1,500 cells and 300 um2.
     - synthesis counts at two depths in the run record
     - closed. R01 gives the count at depth 4 and R03 at depth 6.

2 Second Review
===============

The cases of the second review that held for the plan are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 20 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - With ``aclk_en`` driven in the core cycle just before the fabric's edge,
       the registered enable opens the gate one core cycle late, and ``aclk``
       rises half its period after the fabric clock. AXI inputs launched with
       1.0 ns delay arrive after the block samples them, and a ready that falls
       after ``aclk`` is missed by the fabric. Timing on ``aclk`` and a bench
       clocked from ``aclk`` both pass.
     - high
     - ``aclk_en`` is high in the core cycle that starts two core edges before
       each rising edge of the fabric clock, so ``aclk`` rises with it.
     - AXI bench driven from an independent fabric clock model that checks the
       phase of ``aclk``, and the ``aclk_en`` input budget
     - closed, ``test=axil``
   * - S2
     - ``rst_axil_n`` asserted alone just before a ``clk`` edge, during coarse
       traffic, could clear the block-mode vector inside the setup window of
       the expander's mode flip-flops, which are not in reset. The hash and the
       credit check could read the bit differently, so that a credit of one
       sub-bank was taken for a sub-request to another, and a queue could
       overflow or the port hang.
     - high
     - ``rst_axil_n`` goes only to a two-flop synchronizer on ``aclk``, so the
       AXI domain enters and leaves reset synchronously. The minimum length
       allows for the delay.
     - reset test with ``rst_axil_n`` alone in each core cycle of coarse
       traffic, checking data and credits, and the clock-domain crossing check
     - closed, ``test=resets``
   * - S3
     - Nothing gave the hardened slices any power in the top's IR analysis,
       although the top's 2.5% share covers the drop to the slice pins. The
       slices hold 56 mW of macro power and about 88,000 of the 106,000 cells,
       so the top could pass with most of its load missing.
     - high
     - Each slice instance draws its measured virus power in the top analysis,
       spread over its supply pins as in its analysis. A check fails when the
       top's total current differs from the sum of the slices' and the top's
       power by more than 2%.
     - the top's IR run in sign-off, which gives each hardened slice the
       power of its own run
     - closed, R08: 168.4 mA on each rail, equal to four slices at 26.8 mA,
       the top's logic at 37.5 mA and its register files at 23.6 mA
   * - S4
     - A read takes its return credit at the grant (edge 5), and the credit is
       back in time for a grant at edge 10. Over this five-cycle loop four
       credits per slice carry 0.8 sectors per cycle, so unit-stride reads
       reach only 80%, and 67% with a wire stage in the return crossbar. The
       queue depth does not help.
     - high
     - ``RETURN_CREDITS`` is 5 per return port, ten per slice, with a FIFO of
       five sectors for each port at the top. Each stage added to the loop adds
       one per port. The lane register added later stands after the buffer and
       adds nothing. The top's estimate is raised to about 28,500 cells.
     - ``test=unit_stride`` and ``test=tile_2d`` at 85% or more, directed test
       of one slice returning two sectors per cycle, Murphi pipeline model
     - closed, ``test=unit_stride`` and ``test=tile_2d`` at 99%
   * - S5
     - A write with base 0, stride 1, two rows and two columns covers sectors
       0, 1, 1 and 2. Lanes 1 and 2 both write sector 1 and can reach slice 1
       in one cycle, and no rule said which is older. A crossbar that picks
       ports by lane parity leaves lane 1's data in memory where tensor order
       expects lane 2's.
     - medium
     - The lower lane is older. It gets the last credit first and takes
       ``req0_``, and the slice queues ``req0_`` before ``req1_``, also for one
       sub-bank.
     - directed writes with overlapping rows, read back against the reference
       model
     - closed, ``test=directed``

3 Changes after the Reviews
===========================

The following changes to the plan were made after the second review, each for
the run or failing test named in the table. They were then reviewed in the
same way, from the requirements and the changed plan alone. The table gives
each change, the case that the review worked through it, its severity where
the case failed, and the fix and the test that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 22 15 28 18 12

   * - ID
     - Change
     - Called for by
     - Review case and result
     - Covered by
     - Status
   * - C1
     - A lane register stands between the return arbiter and the reorder
       register file's write, in the plan's reserve edge. The read latency
       rises from 11 to 12 cycles, against the limit of 13. Buffer slots are
       still freed at the grant, so the return credit loop stays at five
       cycles.
     - the top's placed timing: the path from the return arbiter into the
       register files' write pins missed setup at the slow corner
     - A unit-stride read on an idle block reaches the first sector at edge
       12, within the limit of 13. The slot of a read is freed at its grant,
       so the credit loop is still five cycles and five credits per port keep
       the full rate. The case held, and no fix is needed.
     - ``test=unit_stride`` (latency 12, 99%), ``test=tile_2d`` (99%), Murphi
       pipeline model
     - held, closed
   * - C2
     - The AXI4-Lite domain takes the core reset through its own two-flop
       synchronizer on ``aclk``, and ``rst_axil_n`` passes through a plain
       two-flop synchronizer on ``aclk``, so assertion and release are both
       synchronous in that domain.
     - the top's placed timing: the AXI ready and valid gates were launched
       from the core reset synchronizer on ``clk`` (-343 ps in the synthesis
       estimate), and the interface's reset rules for ``rst_axil_n``
     - Medium. ``rst_axil_n`` falls 0.2 ns after an ``aclk`` edge while a
       fabric master on another reset presents a write and a read. The readies
       stay high for two more edges, so both are accepted with the port low,
       and the domain's reset then clears ``axil_bvalid`` and ``axil_rvalid``
       before they are sent. The master waits for ever, and ``axil_rvalid`` of
       a read accepted before the fall stays high into the reset. Fixed at
       commit cb00821: a second ``aclk`` synchronizer of ``rst_axil_n``,
       asserted asynchronously, gates the five handshake outputs, which now
       fall with the port. A response owed at the assertion is lost, and the
       fabric resets its master with the block (Jubbah-MIU Interface, section
       7.1).
     - ``test=resets``: a fabric master that presents AW, W and AR in every
       cycle, with ``rst_axil_n`` falling at 16 points of its transfers, and
       a monitor that holds the handshake outputs low from the fall and fails
       on any accepted transfer left without its response. It fails on the
       RTL before cb00821. Also ``test=axil`` and sign-off's crossing check.
     - fixed, closed
   * - C3
     - A test starts only after the block has been idle for three cycles, and
       ``wr_ready`` no longer falls for a test, so that the beats of a write
       accepted while requests are being blocked are taken.
     - a bench failure: a read accepted at the fourth ``clk`` edge after the
       start bit's update returned the test's pattern
     - A write accepted at the fifth ``clk`` edge after the start, the last
       before requests are blocked, sends its beats late. The block is not
       idle until they are taken, so the test waits, and the write reaches
       memory before the test. A pending test cancelled by a reset has not
       touched memory. The case held, but the bench presented only reads at
       the start and forgot memory six cycles after every start, so neither
       part was tested.
     - ``test=tap``: that write with its beats held 60 cycles, completed at
       least 2,560 cycles before the test ends with no failing macro, and
       the same write with the pending test cancelled by ``jtag_trst_n``, read
       back with all of memory. The cancel by ``rst_core_n`` reads memory
       back too. The write case fails on the RTL before the change.
     - held, closed

4 Review of the ECO of Release 1.3
==================================

The ECO of release 1.3 (Jubbah-MIU Specification, section 13) was reviewed in
the same way, from the requirements, the interface, the specification and the
RTL patch alone, with cases run on the patched RTL. The review worked the
clear edge against the check edge in every order for both ``aclk_en`` phases,
the three orders of a write's address and data, back-to-back clears, writes
that must not clear, each reset at each cycle of a clearing write, reads at
each edge around the clear, ``test_mode``, and the new paths between clocks.
It found no fault in the logic. The table gives the points where the text was
not exact enough to verify from, and how each was closed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Case
     - Result and fix
     - Covered by
     - Status
   * - E1
     - A wrong ``wr_last`` checked between a read's acceptance and the clear
       edge, with the read accepted first
     - The read returns the flag as it stood before its own edge, not as it
       was before the clear. Interface section 4.4 now gives the read's value
       by that rule.
     - ``test=status_clear``, reads at the clear edge, the ``axil_bvalid``
       edge and after, every check edge from -3 to +3, address and data
       together, and in either order at -1, 0 and +1
     - fixed text, closed
   * - E2
     - A read at or after the ``axil_bvalid`` edge with the check edge at or
       after the read's edge
     - The text gave no bound, so it read as 1 for any later check. The rule
       of E1 bounds it.
     - ``test=status_clear``
     - fixed text, closed
   * - E3
     - The check edge with the beat ahead of its descriptor
     - Measured on an idle block, it is the later of the first edge after the
       beat and the second after the descriptor. Interface section 8.4 now
       says so, and leaves it free under other traffic.
     - ``test=status_clear``, which places every check edge by that rule on
       an idle block
     - fixed text, closed
   * - E4
     - ``rst_axil_n`` falling during a clearing write
     - A write whose halves were both accepted before the fall clears the
       flag even without a response. The text said only "in progress";
       section 4.4 now gives the case.
     - ``test=status_clear``, ``rst_axil_n`` in each of 12 cycles of a write
     - fixed text, closed
   * - E5
     - ``test_mode`` at 1, with the clock gate held open
     - A write may then not clear. Section 4.4 now specifies the clear with
       ``test_mode`` at 0, as every mission-mode rule is.
     - none needed
     - fixed text, closed
   * - E6
     - The specification's "strobe 0" for ``axil_wstrb[0]`` = 1
     - Reworded in section 13.1.
     - none needed
     - fixed text, closed

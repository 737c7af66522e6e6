=================================================
Bench runs test=resets and test=tap, review cases
=================================================

The review of the changes made after the second review (Jubbah-MIU Design
Review, section 3) found that ``axil_awready``, ``axil_wready`` and
``axil_arready`` stayed high for two ``aclk`` edges after ``rst_axil_n`` fell
(change C2), and that no test exercised the case of change C3. The RTL fix is
commit cb00821. This record gives the bench runs that show the new checks
failing on the RTL before each change and passing on the present RTL.

The bench missed the AXI case for three reasons. Its AXI4-Lite master dropped
every valid while a reset port was low, its monitor checked the outputs only
from the third fabric sample after the fall, and it cleared its transfer
counts at the fall. The monitor now holds the five handshake outputs low from
the fall (read 1 ps after it and at every fabric sample), counts transfers
from the first fabric edge after the fall, and fails on any accepted transfer
left without its response. ``test=resets`` adds a fabric master on another
reset that presents AW, W and AR in every ``aclk`` cycle and takes every
response at once, with ``rst_axil_n`` falling at 16 points of its transfers.

On the RTL of commit 05f279f, the last before the fix, ``test=resets`` stops
at its twentieth error in the first old case that the new monitor reaches.
With the error limit lifted, the 16 new cases give every symptom of the
review. One of them prints the following lines.

::

    BENCH ERROR at 6330.659 ns, cycle 6962: AXI4-Lite handshake outputs 00011 (awready, wready, arready, bvalid, rvalid) after rst_axil_n fell
    BENCH ERROR at 6332.226 ns, cycle 6963: axil_bvalid before both the address and the data of a write were taken
    BENCH ERROR at 6332.226 ns, cycle 6963: axil_rvalid before the read address was taken
    BENCH ERROR at 6334.044 ns, cycle 6965: axil_awready high while the AXI domain is in reset
    BENCH ERROR at 6334.044 ns, cycle 6965: axil_arready high while the AXI domain is in reset
    BENCH ERROR at 6343.134 ns, cycle 6975: axil_awready or axil_wready high while the response of an accepted write is owed
    BENCH ERROR at 6343.134 ns, cycle 6975: axil_arready high while the data of an accepted read is owed

The valids of the transfers accepted just before the fall stay high into the
reset, the readies take a new write and read with the port low, and those two
responses are never sent. The signed-off run prints its first lines as
follows.

::

    BENCH ERROR at 2181.074 ns, cycle 2397: AXI4-Lite handshake outputs 11100 (awready, wready, arready, bvalid, rvalid) after rst_axil_n fell
    BENCH ERROR at 2181.732 ns, cycle 2397: axil_awready high while the AXI domain is in reset
    ...
    BENCH FAIL: 20 errors, stopped

For C3, ``test=tap`` adds a write accepted at the fifth ``clk`` edge after
the start bit's update, the last before requests are blocked, with its beats
held back 60 cycles. With the test left to run, the write must complete at
least 2,560 cycles before ``req_ready`` returns, and the test must find no
failing macro. With the pending test cancelled by ``jtag_trst_n``, the write
must land and all 16 blocks must read back. The bench used to forget all of
memory six cycles after a start. It now keeps a copy, which a cancelled
pending test restores, so the cancel by ``rst_core_n`` also reads back checked
data. On the RTL before commit e6a1038, with the older read cases at the start
left out so that the new case is reached, the run prints the following line.

::

    BENCH ERROR at 74515.457 ns, cycle 81973: MBIST test ended 0 cycles after the write's completion, so it did not run wholly after it

The restored copy was checked on the present RTL with the ``jtag_trst_n``
pulse left out, so that the test ran. The reads of the restored memory then
fail on the test's pattern (``rd_data lane 0 of id 64: seen
aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa``).

The outcomes are compared in the following table.

====================  ==============================  ==========================  ==========================
Run                   RTL                             Bench before                Bench now
====================  ==============================  ==========================  ==========================
``test=resets``       05f279f, before the fix         BENCH PASS                  BENCH FAIL, 20 errors
``test=resets``       cb00821                         BENCH PASS                  BENCH PASS
``test=tap``          before e6a1038                  not run                     BENCH FAIL
``test=tap``          cb00821                         BENCH PASS                  BENCH PASS
all twelve runs       sign-off bench check            PASS, about 41 s (R09)      PASS, 41 to 45 s
====================  ==============================  ==========================  ==========================

Sign-off's bench check (``--only lock,design,bench``) passes on the present
RTL with 16 of 16 items. The twelve runs took 41 s and 45 s in two such runs,
against about 41 s before, and ``test=tap`` takes 4.3 s and ``test=resets``
0.7 s when run alone.

Sign-off's mutant check passes with 28 of 30 caught and 20 of 20 in control
logic (R09: 29 of 30 and 20 of 20). The draw now takes a mutant in the new
synchronizer, which survives, beside the slice's known survivor.

::

    note: survivor 21 (all): rtl/miu_reset_sync.sv:14: u_reset_ctrl.u_axil_gate_sync.stage1_q is never reset

Without its reset, the first stage releases the handshake gates one ``aclk``
edge early. The register file's own synchronizer still holds the handshake
registers at 0 then, so the outputs differ only after a pulse of
``rst_axil_n`` shorter than two ``aclk`` edges, which is below the specified
minimum and is not tested.

The runs with the error limit lifted, the older read cases left out or the
``jtag_trst_n`` pulse left out used local copies of the bench that are not
kept. Coverage, gate-level simulation and sign-off's crossing check were not run,
since the last two need a netlist of the present RTL.

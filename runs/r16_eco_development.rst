=========================================
R16 ECO of the Top, Development Runs
=========================================

R16 names the working runs that built the ECO stage of release 1.3 on a copy
of R15's build folder: the frozen databases of release 1.2, which a clean
build of the frozen sources makes exactly. The ECO lets software clear
``STATUS.wr_last_error`` and sets the ID's revision to 0x0101 (Jubbah-MIU
Interface, sections 4.3 and 4.4). Its parts and bounds are given in
Jubbah-MIU Specification, section 13.

1 The Patch
===========

The RTL patch adds ``write_clear_q``, write data bit 2, to the register file,
and a clear from a committed STATUS write with ``axil_wstrb[0]`` = 1 and bit
2 set, taken in the core domain at the edge that ends the ``aclk`` cycle of
the register write, as the clock divider's phase flop shows. The flag's set
wins over the clear. ID bit 0 becomes 1. The patched RTL synthesizes to
32,180 cells against 32,146, one register more (``make eco-netlist-diff``);
synthesis maps the flat top afresh, so about 600 cells change type far from
the change.

The layout script, ``flow/jubbah_miu/eco_status_clear.tcl``, builds the same
function from register outputs and ports, as the following table shows, and
finds each net by register name, port name and pin. The cone of the flag's
set is 507 gates deep in the netlist, so the script keeps it and gates only
the flag's kept value.

===============================  ==============================================  =====
Part                             Cells                                           Count
===============================  ==============================================  =====
write data bit 2                 the register, its input mux and kept-value      5
                                 inverter, a port buffer, a hold buffer
clear decode                     two AND5, two NOR3, an AND3, a NAND3            6
clear to the flag                a buffer half way (the flag lies 240 um away)   2
                                 and an AND2 on the kept value
ID bit 0                         two OR5, an OR4, a NOR3, an AO21 into D,        6
                                 a hold buffer
===============================  ==============================================  =====

The new register takes the clock leaf and scan enable of write data bit 0
and follows it in its scan chain. The new cells start at the mean of the
cells on their data nets, and a cell between new cells waits for them, so
the flag's buffer lands half way. Legalization moves only the new cells,
with every other cell locked, and the filler cells are taken out and put
back around them. The touched nets lose their wires and are routed again
incrementally.

2 Attempts
==========

The first runs stopped in the script: the database escapes the brackets of
register names, and tie cells share a register's name and suffix, so the
lookups matched none or two cells. Both were fixed in the lookup.

The first routed database met setup in the flow's final report (+75.3 ps,
as R15's) and missed hold at the fast corner on the two new port paths, as
the following lines of its timing report show. The frozen design's write
data bits have a hold buffer before D, which the new register lacked, and
arvalid reached ID bit 0 through one cell.

::

    Startpoint: axil_wdata[2] (input port clocked by aclk)
    Endpoint: u_axil_regs.write_clear_q$_DFFE_PP_
            -15.4   slack (VIOLATED)
    Startpoint: axil_arvalid (input port clocked by aclk)
    Endpoint: u_axil_regs.rdata_q[0]$_DFFE_PP_
             -7.8   slack (VIOLATED)

A hold buffer before each D (``HB4xp67`` and ``HB3xp67``) brought the worst
hold of the flow's report back to R15's +8.3 ps, with setup at +75.4 ps. The
same run placed the clear's buffer beside the NAND that drives it, since the
flag's AND2 had no place yet when the buffer was placed; the placement order
was changed as described above.

The first partial sign-off could not read the release 1.2 database as the
frozen check's start: the sign-off's reader takes database schema 0.129, and
the layout tool writes 0.139. The start is the final DEF of release 1.2.

3 Figures
=========

Partial sign-off runs of the ECO's configuration on the working database gave
the figures in the following table, against R15. Bench, coverage, mutants,
gate simulation and DRC were not part of them.

===========================  ===============  ================
Figure                       R15 (frozen)     ECO, working run
===========================  ===============  ================
setup slack, SS              +80.3 ps         +80.0 ps
hold slack, worst            +8.7 ps (func)   +7.7 ps (shift,
                                              FF)
cells added                                   19
cells removed, resized,                       0, 0, 0
moved
nets rerouted                                 67
equivalence with the                          pass
patched RTL's netlist
RTL check                                     pass
===========================  ===============  ================

All other checks of those runs passed: size, structure, crossings,
placement, macros, grid, routing, electrical, parasitics, corners, slack,
clocks, sdc, constrained, exceptions, frozen, power, IR and LVS.

============================
Jubbah-MIU Integration Notes
============================

1 Block
=======

Jubbah-MIU is the scratchpad port of one tensor cluster. It is delivered as
one hard macro, ``jubbah_miu``, which holds four copies of the hardened slice
``miu_slice`` and 24 SRAM macros, and the die carries 144 instances, one per
tensor cluster. The cluster abuts the block on its north edge, and the
control fabric, clock controller and test logic reach it from the south. The
function and the rules at the ports are given in Jubbah-MIU Interface, and the
design in Jubbah-MIU Specification.

The views for integration are written by ``make handoff`` into
``build/handoff/jubbah_miu/`` and ``build/handoff/miu_slice/``. The files of
each level are listed in the following table.

=============================  ==========================================================
File                           Content
=============================  ==========================================================
``LEVEL.gds``                  layout, the top's merged with the slice's
``LEVEL.lef``                  abstract view with pins, supply straps and obstructions
``LEVEL_CORNER.lib``           timing model at the slow, typical and fast corners
``LEVEL.v``                    final netlist
``LEVEL_CORNER.spef``          parasitics of the sign-off extraction
``LEVEL_MODE.sdc``             constraints of the func and shift modes
``ir/LEVEL_VDD.png`` and       IR drop maps at 1.25 times the virus power, with their
``ir/LEVEL_VSS.png``           data as CSV and the map check's output
``readback.txt``               each view read back by the tools that use it
=============================  ==========================================================

The top of release 1.3 is the routed top of release 1.2 with one functional
ECO. Software can clear ``STATUS.wr_last_error`` by a write, and the ID
register reads 0x4D49_0101, whose low half is the revision (Jubbah-MIU
Interface, sections 4.3 and 4.4). The ECO adds 19 cells and moves none, so
the outline, pins, pin order, clock tree and placement of release 1.2 hold,
and the slice is unchanged. The top's views are those of the ECO's database,
and the manifest says so.

Release 1.4 adds spare cells to the base layers of both levels, for later
fixes in metal alone (section 9). The spares add no function, no clock sink
and no scan cell, and they move no cell of release 1.3, so its outline,
pins, pin order, clock trees, scan chains and placement hold. The views of
both levels are those of the databases with spares, and each manifest names
the spare stage as the origin.

The figures in these notes come from the sign-off runs named beside them. Run
R08 signed off both levels, and R10 carries the top's reset change and its
reordered scan chains on the same slice. Run R18, the release run of release
1.3, gave the same skew, IR drop and current balance on the ECO's database
as R15 on release 1.2's, and power within 0.01%. Run R20, the release run
of release 1.4, gave the same skew, IR drop and current balance again on
the databases with spares, with power 0.01% higher, so the figures named
after R15 hold for the released levels.

2 Outline and Pins
==================

2.1 Outline
-----------

The outlines are fixed and are listed in the following table.

===============  ======================  ===============  ============================
Level            Outline (um)            Area (um2)       Routing layers
===============  ======================  ===============  ============================
``jubbah_miu``   565.000 x 282.500       159,613          M1 to M7, M8 and M9 power
``miu_slice``    128.736 x 128.790       16,580           M1 to M6
===============  ======================  ===============  ============================

The top's M8 and M9 carry the supply straps over the whole outline, so chip
signals must not be routed over the block on those layers.

2.2 Pin Edges
-------------

All signal pins stand on the two long edges. The edges are summarized in the
following table.

======  =====  ===========  ==============================================================
Edge    Pins   Layers       Ports
======  =====  ===========  ==============================================================
north   1,102  M5 and M7    request, write data, read data and completion channels
south   157    M5 and M7    AXI4-Lite, ``clk``, ``aclk_en``, resets, JTAG, ``scan_en``,
                            ``test_mode``, ``scan_in`` and ``scan_out``
======  =====  ===========  ==============================================================

The north pins follow the cluster's pin order at an even pitch of 0.51 um,
alternating between M5 and M7, from 2.0 um inside each corner. The edge holds
four lane groups of 256 data pins, lane 0 at the west end, with the 78
handshake, id, mask and request pins at the centre. The south pins are grouped
near the centre of the south edge, at the mouth of the channel that carries
them up to the top's logic. The position of every pin is given in Jubbah-MIU
Pin Order.

2.3 Held Pin Order
------------------

The north pin order is held. The cluster's layout is drawn against it, so a
change on either side needs a change of the other. The project checks the
order of every pin on the final layout against the order file, and the check
fails on one swapped pair. The positions may move by a track when the layout
is rebuilt, but the order and the edge of each pin do not. The south pins are
held as a group on their edge, and their order within the group is free.

3 Clocks
========

The clock inputs are listed in the following table.

==============  ===========  =========  ==================================================
Port            Frequency    Mode       Use
==============  ===========  =========  ==================================================
``clk``         1.1 GHz      func       core clock, and the source of ``aclk``
``clk``         100 MHz      shift      scan clock of every scan flip-flop
``aclk_en``     (enable)     func       phase of the 550 MHz divided clock ``aclk``
``jtag_tck``    20 MHz       func,      TAP clock, asynchronous to ``clk``
                             shift
==============  ===========  =========  ==================================================

3.1 Divided Clock Phase
-----------------------

``aclk`` is made inside the block by a clock gate on ``clk``, and ``aclk_en``
sets its phase. ``aclk_en`` must be high in the core cycle that starts two
core edges before each rising edge of the fabric's 550 MHz clock, and low in
the other cycles. If the fabric clock rises at core edges 0, 2 and 4,
``aclk_en`` is high from edge -2 to edge -1 and from edge 0 to edge 1, and
``aclk`` rises at edges 0, 2 and 4 together with the fabric's clock.
``aclk_en`` arrives with a budget of 0 to 50% of the core period (0.455 ns).
It must pulse whenever the AXI4-Lite ports are used and during every reset,
because the AXI domain is reset on ``aclk`` edges.

3.2 Clock Insertion
-------------------

The clock trees of both levels are built in the block. The chip's tree must
deliver ``clk`` to the ``clk`` pin at the latency at which the cluster's and
the fabric's flip-flops are clocked, less the block's own insertion delay.
The insertion delays to the block's own registers are given in the following
table for run R10, whose slice layout is that of R08.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
top, ``clk``           411.7 ps    315.5 ps    260.6 ps
top, ``aclk``          402.8 ps    307.8 ps    253.5 ps
top, ``jtag_tck``      155.6 ps    118.6 ps    97.7 ps
slice, ``clk`` pin to  204.6 ps    149.3 ps    118.1 ps
its registers
=====================  ==========  ==========  ==========

The skew among the top's own registers is 23.1 ps, and among the slice's
26.3 ps. Across both levels, measured flat on R15, the skew is 59.1 ps at SS
and 31.5 ps at FF, against a limit of 100 ps. The port budgets of section 7.2
are taken with the clock ideal at the pin, so the timing views carry the
block's insertion delay in their arcs.

4 Resets
========

The block has three resets, all low active and asserted asynchronously. Each
is synchronized inside the block, so the chip may assert and release them at
any time, with ``clk`` running and ``aclk_en`` pulsing. The minimum lengths
are listed in the following table.

=================  ==============================  =================================================
Port               Minimum low time                Clears
=================  ==============================  =================================================
``rst_core_n``     4 ``clk`` cycles, 3.64 ns       core domain, slices and AXI domain
``rst_axil_n``     3 ``aclk`` cycles, 5.45 ns      AXI domain, with the region table and mode
``jtag_trst_n``    2 ``jtag_tck`` cycles, 100 ns   TAP, MBIST start, done and fail flags
=================  ==============================  =================================================

At power-up all three must be asserted, because only ``jtag_trst_n`` clears
the MBIST flags. The handshake outputs of a domain fall as its reset is
asserted. A transfer at the clock edge that comes with the fall may or may not
complete, and none completes at a later edge while the reset is low. A reset
of one domain alone is allowed, and its effect on the transfers in flight is
given in Jubbah-MIU Interface, section 7. A response owed on AXI4-Lite when
``rst_axil_n`` falls is never sent, so the fabric must reset its master
together with the block. Memory contents survive ``rst_core_n``.

5 Test
======

5.1 Scan
--------

Every functional flip-flop is a scan flip-flop, except those of the TAP, the
reset synchronizers and the clock divider. The twenty chains are listed in
the following table with their lengths in run R08.

======================  ============================  ==========================
Chains                  Ports                         Length
======================  ============================  ==========================
top, 4                  ``scan_in[3:0]``,             10,540 flip-flops in all
                        ``scan_out[3:0]``
slice ``s``, 4 each     ``scan_in[4s+7:4s+4]``,       1,203 each
                        ``scan_out[4s+7:4s+4]``
======================  ============================  ==========================

Shift is selected by ``scan_en`` = 1 and ``test_mode`` = 1, with the scan
clock on ``clk`` at up to 100 MHz. In shift mode every port has a budget of
0 to 3.0 ns on the 10 ns scan clock. ``test_mode`` holds every clock gate open,
the ``aclk`` gate included, so the ``aclk`` flip-flops shift on ``clk``. Both
pins are static in each mode, and both must be 0 in functional operation.
``scan_out`` has no meaning in func mode.

5.2 MBIST and TAP
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
cells, so EXTEST and SAMPLE/PRELOAD select the bypass register. Its IDCODE is
0x14D4_9001. ``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is
never high-impedance, so the chip's scan path must select it. The budget of
each JTAG input and of ``jtag_tdo`` is 0 to 20 ns.

A memory test runs March C- on all 24 macros at once, at the core clock in
func mode, and overwrites them. The host runs it as follows.

1. Shift 1000 (MBIST_CTRL) into the instruction register and Update-DR a 1,
   after the start bit has been 0 since the last core reset.
2. The block closes ``req_ready``, serves every request already accepted and
   waits until it is idle. The cluster need not stop sending.
3. The test lasts 5,130 ``clk`` cycles from idle to done (4.67 us).
4. Shift 1001 (MBIST_STATUS) and capture 25 bits, done first and then one
   fail bit per macro.

The fail bits are numbered in Jubbah-MIU Interface, section 5.4. The host
polls MBIST_STATUS until done is 1, since the drain before the test depends on
the traffic in flight. A rise of the start bit during a test starts no second test, and only
``jtag_trst_n`` or ``rst_core_n`` stops one. After a test every location
holds undefined data.

6 Power
=======

6.1 Supply Pins and Bumps
-------------------------

The block has one supply, VDD, and one ground, VSS, at 0.70 V nominal. Its
supply pins are the M9 straps, 1.6 um wide at a pitch of 10.0 um for each
net, which run north to south over the whole outline. The block expects
bumps on a 50 um grid, VDD and VSS alternating in both directions, with pads
of 16 um. The bump centres in block coordinates are given in the following
table.

=========  ==========================================  =====
Direction  Centres (um)                                Count
=========  ==========================================  =====
x          32.5 + 50 i, for i from 0 to 10             11
y          41.25 + 50 j, for j from 0 to 4             5
net        VDD where i + j is even, VSS where odd      28 VDD, 27 VSS
=========  ==========================================  =====

The grid is centred on the outline. The M9 strap offset places two straps of
each net under every pad of that net. The IR analysis feeds each bump at
points every 4 um along each of its net's M9 straps inside the pad, and holds
those points at the nominal voltage. The points are written from the final
layout by ``scripts/bump_sources.py``, which fails when a pad has no strap of
its net under it.

Instances placed at a pitch that is a multiple of 50 um in each direction,
such as 600 um by 300 um, keep all bumps on one 50 um lattice. Where the chip's bumps stand elsewhere on the block, the
feed points must be written again from the chip's bump centres and the IR
analysis repeated.

6.2 IR Drop Shares
------------------

The limit is 3% of the supply per rail at 1.25 times the virus power, from
the bump to the cell. The drops of the two levels add, so the limit is shared
between them as the following table shows. The measured figures are the
worst point of each map in run R15, where the slice's layout is that of R08.

===========================  ==============  =================  =================
Level                        Share at 1.25x  VDD                VSS
===========================  ==============  =================  =================
top, bumps to slice pins     2.5%, 17.5 mV   1.69%, 11.82 mV    1.74%, 12.20 mV
and to the top's cells
slice, pins to cells         0.5%, 3.5 mV    0.256%, 1.79 mV    0.241%, 1.68 mV
sum                          3.0%, 21.0 mV   1.95%, 13.61 mV    1.98%, 13.88 mV
===========================  ==============  =================  =================

The 3% covers the block alone. The chip's grid, bumps and package must hold
every bump at 0.70 V at the block's current, and their own drop is not part of
this limit. The bump currents at 1.25 times the virus power are far from even,
as the following table shows for run R15, so the chip's supply must be sized
for the largest.

=====  =====  ===========  ==================  =================
Net    Bumps  Total        Smallest a bump     Largest a bump
=====  =====  ===========  ==================  =================
VDD    28     209.8 mA     1.58 mA             17.60 mA
VSS    27     209.8 mA     1.49 mA             18.46 mA
=====  =====  ===========  ==================  =================

The largest currents flow in the bumps over the two outer slices, and the
smallest in the bumps at the west and east ends of the band.

6.3 Slice Current in the Top Analysis
-------------------------------------

The top analysis does not model the slices' grids. Each slice is one load,
which draws its whole virus power, from the slice's own sign-off run on the
top's power workload. Its current is drawn at the midpoint of each of its 23
M6 supply straps of each net, where the top's M7 straps reach those straps
through vias, and the 23 points are joined in one terminal, so the grid sets
how the current divides among them. In run R15 a point draws 0.55 to 2.76 mA
on VDD. The top's maps mark these points, and each slice's label gives the
drop at its terminal. The slice's own analysis then takes its 23 M6 straps of
each net as ideal and gives the drop inside the slice.

The split is conservative in the following respects.

1. The two worst figures are added, although they do not lie on one path.
   The worst top drop is at the terminal of ``u_slice1``, and the slice's
   worst VDD point is a clock buffer beside a macro.
2. Each slice's current runs along its M6 straps to their midpoints, which
   is a longer path than the cells' own, spread along the straps.
3. The analysis is at 1.25 times the virus power, which is itself a
   full-rate workload with data complemented every cycle.

The figures are not conservative in the following respects.

1. The joined terminal lets current move from a weakly fed strap to a
   stiffer one, which the slice's cells can do only through the slice's own
   grid. A strap whose cells draw more than the grid gives it sees more than
   the terminal's drop. The sum stays 7.4 mV on VDD and 7.1 mV on VSS under
   the limit, and that margin is what covers such a strap.
2. The activity comes from a simulation without cell delays, so glitch
   power is left out.
3. The macro power is the stated figure (3.5 mW and 2.0 mW), not a measured
   one, since the macro views are typical-only abstracts.
4. All four slices draw the power of ``u_slice0``. The virus strides over
   all sixteen sub-banks, so the four differ little.
5. The analysis is static at the typical corner. The dynamic drop of a
   current step, such as MBIST start or the first full-rate cycle, is not
   analysed.

A check of the project compares the top analysis's total current with the
four slices' power and the top's own, and fails when they differ by more than
2%.

The maps of both rails at both levels are shown below. Each names its run,
its scale and its worst point, and each is drawn from the sign-off data by
``scripts/ir_picture.py`` (``make images RUN=R18``, on the ECO's top of release 1.3).

.. image:: images/jubbah_miu_ir_vdd.png

.. image:: images/jubbah_miu_ir_vss.png

.. image:: images/miu_slice_ir_vdd.png

.. image:: images/miu_slice_ir_vss.png

6.4 Virus Power
---------------

The virus power of one instance and of the 144 instances of the die is given
in the following table, at the typical corner, 0.70 V, for run R15.

=========================================  ===========  =============  =============
Figure                                     One slice    One instance   144 instances
=========================================  ===========  =============  =============
virus power                                18.78 mW     117.5 mW       16.92 W
virus power x 1.25                         23.48 mW     146.9 mW       21.15 W
supply current x 1.25                      33.5 mA      209.8 mA       30.21 A
=========================================  ===========  =============  =============

Of the instance's 167.9 mA at virus power, the four slices draw 26.8 mA each,
the top's cells 37.0 mA and its eight register files 23.6 mA. The macros'
figures are stated, not measured (section 8). At 1.25 times the virus power
one instance draws 209.8 mA over 28 VDD bumps, 7.5 mA a bump on average and
17.6 mA at most (section 6.2).

7 Timing Views
==============

7.1 Corners and Modes
---------------------

The Liberty views are written from the final layout for the corners in the
following table, each for the func mode with propagated clocks. The shift
mode is timed by the netlist, the SPEF and ``LEVEL_shift.sdc``.

=========  =====================  ==============================================
View       Corner                 Use
=========  =====================  ==============================================
slow       SS, 0.63 V, 100 C      setup, with 5% OCV, 27 ps uncertainty
typical    TT, 0.70 V, 25 C       power and IR drop
fast       FF, 0.77 V, 0 C        hold, with 8 ps uncertainty
=========  =====================  ==============================================

Hold is met at both SS and FF. The views set the clock source latency to 0,
so the chip's tree supplies it. The sign-off extraction is one set of
parasitics, so the three SPEF files of a level are the same.

7.2 Port Budgets
----------------

An input budget is the range of arrival times after the clock edge at the
pin. An output budget is the external delay that the output leaves before the
capturing edge. The budgets in func mode are listed in the following table.

==================================  ============  =====================
Ports                               Clock         Budget
==================================  ============  =====================
cluster channels (``req_``,         ``clk``       0 to 0.364 ns
``wr_``, ``rd_``, ``wrc_``)
AXI4-Lite (``axil_``)               ``aclk``      0 to 1.0 ns
``aclk_en``                         ``clk``       0 to 0.455 ns
``jtag_tms``, ``jtag_tdi``,         ``jtag_tck``  0 to 20 ns
``jtag_tdo``
``scan_in``, ``scan_out``           ``clk``       0 to 0.273 ns
==================================  ============  =====================

Every output of the block comes from a flip-flop, gated only by its reset,
and no input reaches an output in the same cycle. The resets, ``scan_en`` and
``test_mode`` are not timed in func mode.

8 Known Limits
==============

The limits below apply to every figure of these notes and of the views.

1. The SRAM macros have typical-only abstract views. Sign-off derates their
   timing by 10% at every corner, and their power is the stated figure, so
   SRAM timing and the power and IR figures are estimates.
2. The DRC deck runs on a sample of windows of each layout, 36 of the slice's
   169 and 331 of the top's 1,653. The windows not sampled were not checked.
3. DRC markers of the rule classes that a stock block of the kit also breaks
   are not judged. The slice has 18,084 markers in 12 such rules (R20;
   17,969 in 11 in R08) and the top 227,566 in 17 (R20; 227,393 in R18).
   The spares brought 115 of the slice's markers (80 of them
   ``LIG.LISD.S.7``), each within 0.9 um of a spare cell. Only markers
   outside these classes fail sign-off, and there were none.
4. The IR drop is static (section 6.3). Metal fill was not inserted.
5. Flat timing across both levels is a check of the project's own, on
   the same parasitics as the views.

9 Spare Cells
=============

Release 1.4 carries spare cells in the base layers of both levels, so that a
later fix can be made in metal alone. They lie in clusters of 28 cells (26
spares and a tie cell of each level), 22 clusters in the slice and 51 at the
top, placed so that every logic cell has a whole cluster within 25 um in the
slice and 45 um at the top. The mix, the tie levels and the placement are
given in Jubbah-MIU Specification, section 14. Each spare input is on its
cluster's tie net, each spare output is open, and the spare registers have
their clock and scan pins tied, so the spares add no function, no clock sink
and no scan cell.

Every spare is named ``spare_cNN_MM_type``, with the cluster index NN, and
each tie cell ``spare_cNN_tiehi`` or ``spare_cNN_tielo``. The spare stage
writes a list of them with type, place and cluster
(``reports/asap7/LEVEL/base/spare_cells.rpt`` in the level's spare build
folder), and ``make spare-mapping`` writes a mapping of a stated change onto
the free spares with the length of every new wire.

A metal-only change that uses spares does the following.

1. It picks free spares of the needed types near the cells they connect, by
   the list or the mapping report.
2. It takes each used input off the tie net and connects it, and connects
   the output. Inputs that the new function does not use stay tied.
3. For a spare register, it connects the clock pin to a leaf of the needed
   clock near the cluster, and either joins the register to a scan chain
   (scan input, output and scan enable) or states the loss of coverage. The
   leaf's skew and its registers' hold are then checked again.
4. It routes only the changed nets, in metal and vias, and keeps every cell
   and the base layers of the release 1.4 database. Its sign-off
   configuration holds them with a ``[frozen]`` table that keeps
   ``base_layers``, and lists a used spare register under the clock tree's
   exceptions.

The slice is one layout, so a change made with the slice's spares reaches
all four slice instances alike. A fix meant for one slice alone must be made
with the top's spares.

10 Metal-Only Change of Release 1.5
===================================

Release 1.5 changes the top in metal and vias alone: it adds
``STATUS.axil_error`` and the ID revision 0x0102 (Jubbah-MIU Interface,
section 4.5) on 18 spares of clusters 02 and 03, at the register file by the
south edge. Every cell, tap and filler keeps its place and size, and the
slice keeps its release 1.4 layout. The change uses no new port, so the pin
order, the abstract and the Liberty arcs of the ports are those of release
1.4. The masks that differ from release 1.4 are V1 to V6 and M2 to M7; the
base layers, M1, M8, M9 and V7 to V9 are unchanged (Jubbah-MIU
Specification, section 15.5).

Two spare registers now hold the flag and write data bit 5. Each is a sink
of the ``aclk`` leaf nearest to it and a cell of a top scan chain, which
grows by one register each, so the chain lengths of the test patterns
change: the chains through ``write_word_q[6]`` and ``region_limit_q[12]``
hold one register more. A test program must shift the new lengths.

A next metal-only change follows section 9, with these additions from this
one.

1. Run ``make metal-plan`` with the change stated in a copy of
   ``flow/jubbah_miu/metal_axil_error.tcl``: it writes the plan, the
   mapping report with the chosen spares and the predicted wires, and the
   lists of nets to route, before any routing.
2. Derive the ``nets_rerouted`` bound from those lists, and put it with the
   used spare registers into the change's sign-off configuration.
3. The routing holds every other wire as fixed shapes. Where the router
   finds no access to a spare's pins, the nets with M1 or M2 wiring over the
   used spares give way, as here.
4. Start from release 1.5's database and its list of free spares
   (``metal_spares_free.txt`` of the change's build), not from release 1.4's.

The register file's strip has no whole free cluster within 45 um any more,
so the next change there uses the 34 free spares left in clusters 02 and 03
or longer wires from clusters 04 and 08.

=======================================
R04 Top, placement with the slice views
=======================================

``jubbah_miu`` was placed twice with the routed slice's timing views: first on
the RTL before the fixes of R02 (commit f999be4), then on the fixed RTL. Its
congestion was read at global routing each time.

1 Result
========

The outline follows the measured slice (128.7 um square): four slices and five
10 um channels across give 565.0 um, and the 2:1 aspect gives 282.5 um. The
two placements are compared in the following table (slow corner, after the
placement repair).

==================  ==========  ==========  ============  ====================================
RTL                 clk WNS     aclk WNS    Placed cells  Global-route overflow
==================  ==========  ==========  ============  ====================================
f999be4             +62.7 ps    +240 ps     37,414        1,446 (M4 564, M6 580, M2 299)
fixed (R02)         +64.7 ps    met         38,705        3,958 (M2 1,041, M4 1,536, M6 1,375)
==================  ==========  ==========  ============  ====================================

The second placement's tightest gcell was at 113%. Synthesis of the top's own
logic gave 30,450 cells (9,874 registers) on f999be4 and 32,098 cells (10,626
registers) on the fixed RTL, against the planned 18,000 and the ceiling of
36,000. By unit, synthesized alone on the first integration, the return
crossbar took 12,453 cells (5,572 registers: forty buffer slots of 137 bits),
the request crossbar 5,883, the four reorder lanes 2,956, the read port
2,677, the expander 2,630, the write port 1,939, the register file 1,083, the
MBIST controller 691 and the TAP 256.

2 Diagnosis and fix
===================

The register files of lanes 1 and 2 stood 20 um above the slices, inside the
crossbar logic. They block M1 to M4 over 33.6 um, so the horizontal buses from
the slices' pins squeezed through the 16 um under them. The files were raised
by 60 um, which left an overflow of 393, in a strip 12 um deep above the
slices where the request crossbar's buffer chains run. Lower placement density
in the band, a halo over the slices' pin edges and one site of cell padding
brought the overflow to 9 at +30.0 ps of placed slack. Global-router layer
adjustments of 0.20 and 0.15 alone left 38 to 73 of overflow, so the router
keeps its stock settings.

# ----------------------------------------------------------------------
# pre_floorplan.tcl    Cell restrictions and port buffers before repairs
# ----------------------------------------------------------------------

# The floorplan step repairs timing before any later step restricts the
# cells, and it then turns flops into SLVT ones, which have no scan twin.
set_dont_use $::env(DONT_USE_CELLS)

# Every switching port keeps a buffer of its own. Without this the repairs
# took the buffer of jtag_trst_n out and left the port on two TAP flops.
set_opt_config -keep_port_buffers 1

# ----------------------------------------------------------------------
# pre_floorplan.tcl    Cell restrictions before the floorplan's repair
# ----------------------------------------------------------------------

# The floorplan step repairs timing before any later step restricts the
# cells, and it then turns flops into SLVT ones, which have no scan twin.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# pre_floorplan.tcl    Barred cells before the floorplan's repair
# ----------------------------------------------------------------------

# The floorplan step repairs timing before any later step bars cells,
# and would otherwise turn flops into SLVT ones without a scan twin.
set_dont_use $::env(DONT_USE_CELLS)

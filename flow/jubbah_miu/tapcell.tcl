# ----------------------------------------------------------------------
# tapcell.tcl    Rows, well taps and end caps of the top
# ----------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The channels between the slices are narrower than a row that can hold
# a tap, so their rows are removed and the channels carry wires only.
set block [ord::get_db_block]
set least [ord::microns_to_dbu 14.0]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $least} {
        odb::dbRow_destroy $row
        incr removed
    }
}
utl::info FLW 40 "removed $removed rows in the channels between the slices"

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

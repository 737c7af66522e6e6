# ----------------------------------------------------------------------
# tapcell.tcl    Well taps and end caps, row sliver check
# ----------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows under 14 um beside a macro get no taps, so none may be left
set block [ord::get_db_block]
set least [ord::microns_to_dbu 14.0]
set short {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $least} { lappend short "[$row getName] ([ord::dbu_to_microns [$box dx]] um)" }
}
if {[llength $short]} {
    utl::error FLW 1 "rows under 14 um: [join $short {, }]"
}

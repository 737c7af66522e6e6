# ----------------------------------------------------------------------
# pre_cts.tcl    Clock wire values, macro clock pins off the tree
# ----------------------------------------------------------------------

# Clock wires run on an upper layer, so their estimate takes its values
# rather than the platform average for clock wires.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder would give the macros a tree of their own, clocked
# well before the registers. Their clock pins leave the net here and
# join the register tree once it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells [$master getName]] 0]] {
        if {![get_property $lib_pin is_register_clock]} continue
        set iterm [$inst findITerm [get_name $lib_pin]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
utl::info FLW 50 "macro clock pins off the tree: [llength $::macro_clock_pins]"

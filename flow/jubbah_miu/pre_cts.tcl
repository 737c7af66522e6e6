# ----------------------------------------------------------------------
# pre_cts.tcl    Clock wire values, register files off the tree
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder would put the register files on a macro tree of their
# own, clocked well before the registers. Their clock pins leave the net
# here and join the register tree once it is built. The slices stay on
# the tree, which balances them by the insertion delay of their views.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::env(TREE_LATE_MASTERS) [$master getName]] < 0} continue
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells [$master getName]] 0]] {
        if {![get_property $lib_pin is_clock]} continue
        set iterm [$inst findITerm [get_name $lib_pin]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
utl::info FLW 50 "register file clock pins off the tree: [llength $::macro_clock_pins]"

# The hold cells (HB*xp67) are free for repair, but as tree buffers they
# put 40 to 75 ps into one branch and leave its registers that much
# late, so the tree builder may not use them. post_cts.tcl frees them
# again before repair.
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

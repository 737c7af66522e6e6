# ----------------------------------------------------------------------
# post_cts.tcl    Macro clocks onto the tree, constraints, repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

proc ::clock_is_register_pin {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 0 }
    set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$lib_cell eq ""} { return 0 }
    set lib_pin [lindex [get_lib_pins -quiet [get_name $lib_cell]/[[$iterm getMTerm] getName]] 0]
    expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}
}

# Nets of a tree in the root's polarity, reached through buffers and
# inverters alone; clock gates end the walk, so no macro lands on a
# gated branch. Each entry holds the net and whether it is a leaf net
# (one with register clock pins) or drives a leaf buffer.
proc ::clock_tree_nets {root} {
    set found {}
    set front [list [list $root 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net inverted
            set leaf 0
            set children {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[::clock_is_register_pin $iterm]} { set leaf 1; continue }
                set lib_cell [lindex [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] 0]
                if {$lib_cell eq ""} continue
                set inverter [get_property $lib_cell is_inverter]
                if {![get_property $lib_cell is_buffer] && !$inverter} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend children [list [$output getNet] [expr {$inverted ^ $inverter}] [$iterm getInst]]
                    }
                }
            }
            lappend found [list $net $inverted $leaf $children]
            foreach child $children { lappend next [lrange $child 0 1] }
        }
        set front $next
    }
    return $found
}

proc ::clock_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

# Each macro clock pin gets a buffer of its own beside it, fed from the
# nearest net one level above the leaves. The macro then sees about the
# registers' latency, a little earlier rather than later, which spares
# hold buffers on its inputs; its read data has hold to spare.
set leaf_nets {}
set macro_index 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set tree [::clock_tree_nets $root]
    foreach node $tree {
        if {[lindex $node 2] && ![lindex $node 1]} { lappend leaf_nets [[lindex $node 0] getName] }
    }
    set best ""
    set best_distance 0
    set best_master ""
    foreach node $tree {
        lassign $node net inverted leaf children
        if {$inverted} continue
        set leaf_buffer ""
        foreach child $children {
            lassign $child child_net child_inverted child_inst
            if {!$child_inverted && [lsearch -exact $leaf_nets [$child_net getName]] >= 0} { set leaf_buffer $child_inst }
        }
        if {$leaf_buffer eq ""} continue
        set center [::clock_driver_center $net]
        if {![llength $center]} continue
        set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_master [$leaf_buffer getMaster]
        }
    }
    if {$best eq ""} { utl::error FLW 52 "no tree net for [[$iterm getInst] getName]" }

    set name "clkbuf_macro_$macro_index"
    set buffer [odb::dbInst_create $block $best_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} { $buffer_pin connect $best }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
    }
    $iterm connect $net
    utl::info FLW 51 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name\
        ([$best_master getName]) from [$best getName], [ord::dbu_to_microns $best_distance] um away"
    incr macro_index
}
global_connect

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair and legal placement
# ----------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

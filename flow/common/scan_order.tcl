# ----------------------------------------------------------------------
# scan_order.tcl    Scan chains reordered by clock leaf
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan flops and their clock leaves
# ----------------------------------------------------------------------

proc ::order_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc ::order_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::order_clock_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
        lappend inputs $iterm
    }
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    return ""
}

proc ::order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets from the clock root down to the leaf net of a flop. The walk
# passes buffers, inverters and clock gates, so a gated branch stays
# under its gate.
proc ::order_tree_path {inst} {
    set path {}
    set iterm [::order_clock_input $inst]
    while {$iterm ne "" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[lsearch -exact $path $net] >= 0} break
        set path [linsert $path 0 $net]
        set driver [::order_driver $net]
        if {$driver eq ""} break
        set iterm [::order_clock_input [$driver getInst]]
    }
    return $path
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[::order_matches [$inst getName] $::env(SCAN_EXCLUDE)]} continue
    dict set flops [$inst getName] $inst
}

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

# The scan input of each flop is traced back through buffers and
# inverters, which repair may have put on a flop output, to the flop
# or port that drives it.
proc ::order_source {iterm flops} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [::order_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[dict exists $flops [$inst getName]]} { return [$inst getName] }
        set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
        if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} break
        set net [[::order_clock_input $inst] getNet]
    }
    utl::error FLW 60 "no scan source found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set next {}
dict for {name inst} $flops {
    dict set next [::order_source [$inst findITerm SI] $flops] $name
}

set chains {}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set order {}
    set current "scan_in\[$chain\]"
    while {[dict exists $next $current]} {
        set current [dict get $next $current]
        lappend order $current
    }
    if {[llength $order] < 3} { utl::error FLW 61 "scan chain $chain has [llength $order] flops" }
    lappend chains $order
    incr chained [llength $order]
}
if {$chained != [dict size $flops]} {
    utl::error FLW 62 "$chained of [dict size $flops] scan flops lie on the chains"
}

# ----------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------

# Each chain keeps its flops and its two end flops. The stitched order
# follows the location, so a node of the clock tree is ranked by the
# mean stitched position of the chain's flops beneath it. The flops are
# then sorted by the ranks of their tree nodes from the root down: the
# flops of one leaf net come together, and leaves of one parent follow
# one another.
proc ::order_hops {order flops} {
    set same 0
    set sibling 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set before [::order_tree_path [dict get $flops [lindex $order [expr {$index - 1}]]]]
        set after  [::order_tree_path [dict get $flops [lindex $order $index]]]
        if {[lindex $before end] eq [lindex $after end]} {
            incr same
        } elseif {[lindex $before end-1] eq [lindex $after end-1]} {
            incr sibling
        }
    }
    list $same $sibling [expr {[llength $order] - 1 - $same - $sibling}]
}

set orders {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set middle [lrange $order 1 end-1]
    set paths {}
    set sums {}
    set counts {}
    for {set index 0} {$index < [llength $middle]} {incr index} {
        set path [::order_tree_path [dict get $flops [lindex $middle $index]]]
        lappend paths $path
        foreach net $path {
            dict incr sums $net $index
            dict incr counts $net
        }
    }
    set keyed {}
    for {set index 0} {$index < [llength $middle]} {incr index} {
        set key {}
        foreach net [lindex $paths $index] {
            lappend key [expr {double([dict get $sums $net]) / [dict get $counts $net]}]
        }
        lappend key $index
        lappend keyed [list $key [lindex $middle $index]]
    }
    set sorted [lsort -command {apply {{a b} {
        foreach x [lindex $a 0] y [lindex $b 0] {
            if {$x eq ""} { return -1 }
            if {$y eq ""} { return 1 }
            if {$x < $y} { return -1 }
            if {$x > $y} { return 1 }
        }
        return 0
    }}} $keyed]

    # Within a leaf the skew is small, so its flops are taken nearest
    # first from the flop before, to keep the scan wires short.
    set new [list [lindex $order 0]]
    set index 0
    while {$index < [llength $sorted]} {
        set leaf [lindex [::order_tree_path [dict get $flops [lindex $sorted $index 1]]] end]
        set group {}
        while {$index < [llength $sorted]} {
            set name [lindex $sorted $index 1]
            if {[lindex [::order_tree_path [dict get $flops $name]] end] ne $leaf} break
            lappend group $name
            incr index
        }
        while {[llength $group]} {
            lassign [::order_center [dict get $flops [lindex $new end]]] x y
            set best 0
            set best_distance ""
            for {set member 0} {$member < [llength $group]} {incr member} {
                lassign [::order_center [dict get $flops [lindex $group $member]]] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $member
                    set best_distance $distance
                }
            }
            lappend new [lindex $group $best]
            set group [lreplace $group $best $best]
        }
    }
    lappend new [lindex $order end]

    if {[::order_matches [lindex $new end] $::env(SCAN_SYNC_FIRST_STAGE)]} {
        utl::error FLW 63 "scan chain $chain ends on synchronizer stage [lindex $new end]"
    }
    utl::info FLW 64 "scan chain $chain, [llength $new] flops: hops on one leaf, between sibling leaves,\
        elsewhere [::order_hops $order $flops] stitched, [::order_hops $new $flops] reordered"
    lappend orders $new
}

# ----------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------

set loose {}
set moved 0
foreach order $orders {
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [dict get $flops [lindex $order [expr {$index - 1}]]]
        set scan_input [[dict get $flops [lindex $order $index]] findITerm SI]
        set output [[$previous findITerm QN] getNet]
        if {[$scan_input getNet] eq $output} continue
        lappend loose [[$scan_input getNet] getName]
        $scan_input disconnect
        $scan_input connect $output
        incr moved
    }
}

# Buffers and inverters left driving nothing go, back to the flop
set removed 0
while {[llength $loose]} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [::order_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $flops [$inst getName]]} continue
    set input [::order_clock_input $inst]
    if {$input ne "" && [$input getNet] ne "NULL"} { lappend loose [[$input getNet] getName] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
utl::info FLW 65 "scan order: $moved scan inputs moved, $removed cells left without load removed"

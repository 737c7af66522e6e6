# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location, scan enable tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------

# The pins are fixed by the floorplan, so the flow's own placement
# without them is skipped; this quick one gives the flops a location.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

proc ::scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[::scan_matches [$inst getName] $::env(SCAN_EXCLUDE)]} continue
    lappend flops [list {*}[::scan_center $inst] $inst]
}
set chains $::env(SCAN_CHAINS)
if {[llength $flops] < $chains} { utl::error FLW 20 "[llength $flops] scan flops for $chains chains" }

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Each chain takes one strip of the slice from west to east, with equal
# counts. It runs north through the western half of its strip and back
# south through the eastern half, so both ends lie near the south edge
# where the scan pins are.
set band [ord::microns_to_dbu 5.0]
set by_x [lsort -integer -index 0 $flops]
set count [llength $by_x]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set west  [lrange $strip 0 [expr {$half - 1}]]
    set east  [lrange $strip $half end]
    set up {}
    foreach flop $west { lappend up [list [expr {[lindex $flop 1] / $band}] {*}$flop] }
    set down {}
    foreach flop $east { lappend down [list [expr {[lindex $flop 1] / $band}] {*}$flop] }
    set order {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $up]] { lappend order [lindex $flop 3] }
    foreach flop [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $down]] { lappend order [lindex $flop 3] }

    # No chain may end on a synchronizer's first stage, whose output
    # would then reach a scan port directly.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [::scan_matches [[lindex $order $end] getName] $::env(SCAN_SYNC_FIRST_STAGE)]} { incr end -1 }
    if {$end < [llength $order] - 1} {
        set tail [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $tail]]
    }
    lappend orders $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc ::scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc ::scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 21 "scan port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drivers left on a scan output by the RTL (a tie cell) lose their load
proc ::scan_free_output {block name} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old eq "NULL"} return
    $bterm disconnect
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            break
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# The port buffering of the flow came before the chains, so each scan
# output gets its own buffer beside its pin, like every other output,
# kept by dont_touch so that repair leaves it in place.
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set core [$block getCoreArea]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set previous [::scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [::scan_output_net $block $inst]
    }
    ::scan_free_output $block "scan_out\[$chain\]"
    set port [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    $buffer setDoNotTouch 1
    lappend lengths [llength $order]
}
utl::info FLW 22 "scan chains: [llength $lengths], lengths $lengths"

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# Sinks are split by location until each group fits one buffer, and the
# buffers are grouped again the same way up to the port.
set fanout 24
set scan_enable [::scan_port_net $block scan_en]
set sinks {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list {*}[::scan_center [$iterm getInst]] $iterm] }
}

proc ::scan_split {sinks fanout} {
    if {[llength $sinks] <= $fanout} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [::scan_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] [::scan_split [lrange $sorted $half end] $fanout]
}

set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
    set next {}
    set group_index 0
    foreach group [::scan_split $sinks $fanout] {
        set name "scan_en_buffer_${level}_${group_index}"
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_enable
        lappend next [list $x $y [$buffer findITerm A]]
        incr group_index
        incr buffers
    }
    set sinks $next
    incr level
}
utl::info FLW 23 "scan enable tree: $buffers buffers on $level levels"

# New cells join the supply nets
global_connect

# ----------------------------------------------------------------------
# post_cts.tcl    Register file clocks, constraints, repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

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
# Register file clock pins
# ----------------------------------------------------------------------

proc ::clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} { return "" }
    return $arrival
}

proc ::tree_nets {root} {
    set found {}
    set front [list [list $root 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net inverted
            lappend found $entry
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock]} continue
                set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
                if {$lib_cell eq ""} continue
                set inverter [get_property $lib_cell is_inverter]
                if {![get_property $lib_cell is_buffer] && !$inverter} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inverted ^ $inverter}]]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

proc ::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The files should see about the registers' latency, a little earlier
# rather than later, since their read data has hold to spare. The target
# is the median arrival at the top's own register clock pins.
set arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
    set inst [$block findInst [get_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    set arrival [::clock_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $::env(TREE_LATE_EARLY)}]
utl::info FLW 54 [format "register clock arrival median %.1f ps, register files aimed at %.1f ps" \
    [lindex $arrivals [expr {[llength $arrivals] / 2}]] $target]

# Each file clock pin gets a buffer of its own beside it, fed from an
# inner net of the tree (one that drives buffers, not registers), so the
# leaves keep their load. The inner nets within reach are tried in turn,
# and the one that brings the pin's arrival nearest the target is kept.
# Where none is within reach (the outer lanes), the nearest one feeds a
# chain of buffers no further apart than the reach.
proc ::inner_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [::clock_is_register_pin $iterm]} { return 0 }
    }
    return 1
}

proc ::clock_is_register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}
}

proc ::new_buffer {block name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TREE_LATE_BUFFER)] $name]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $out }
    }
    return $buffer
}

proc ::feed_buffer {buffer net} {
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            if {[$buffer_pin getNet] ne "NULL"} { $buffer_pin disconnect }
            $buffer_pin connect $net
        }
    }
}

proc ::buffer_output {buffer} {
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isOutputSignal]} { return [$buffer_pin getNet] }
    }
}

proc ::buffer_input_net {buffer} {
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} { return [$buffer_pin getNet] }
    }
}

# A tap that comes late cannot be mended, while an early one can be
# padded, so a tap is judged by what is left after the pads it would take.
proc ::aim_error {arrival target} {
    set pad $::env(TREE_LATE_PAD)
    if {$arrival > $target} { return [expr {$arrival - $target}] }
    set pads [expr {min($::env(TREE_LATE_MAX_PADS), round(($target - $arrival) / $pad))}]
    return [expr {abs($target - $arrival - $pads * $pad)}]
}

set tries $::env(TREE_LATE_TRIES)
set reach [ord::microns_to_dbu $::env(TREE_LATE_REACH)]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    foreach node [::tree_nets $root] {
        lassign $node net inverted
        if {$inverted || ![::inner_net $net]} continue
        set driver [::net_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found dx dy
        lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net $dx $dy]
    }
    set candidates [lsort -integer -index 0 $candidates]
    if {![llength $candidates]} { utl::error FLW 52 "no tree net for [[$iterm getInst] getName]" }
    set near {}
    foreach candidate $candidates {
        if {[lindex $candidate 0] <= $reach} { lappend near $candidate }
    }

    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set last [::new_buffer $block "clkbuf_file_${index}"]
    $last setLocation [expr {int($x)}] [expr {int($y)}]
    $iterm connect [::buffer_output $last]

    if {[llength $near]} {
        set best ""
        foreach candidate [lrange $near 0 [expr {$tries - 1}]] {
            ::feed_buffer $last [lindex $candidate 1]
            estimate_parasitics -placement
            set arrival [::clock_arrival $pin]
            if {$arrival eq ""} continue
            set error [::aim_error $arrival $target]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $candidate] }
        }
        set chosen [lindex $best 1]
        ::feed_buffer $last [lindex $chosen 1]
    } else {
        # Each buffer of the chain adds about a leaf buffer's delay, so
        # the feeding net is picked by its arrival plus the chain's.
        set best ""
        foreach candidate [lrange $candidates 0 [expr {$tries - 1}]] {
            lassign $candidate distance net
            set driver [::net_driver $net]
            set arrival [::clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
            if {$arrival eq ""} continue
            set steps [expr {int(ceil(double($distance) / $reach))}]
            set error [::aim_error [expr {$arrival + $steps * $::env(TREE_LATE_STAGE)}] $target]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $candidate] }
        }
        set chosen [lindex $best 1]
        lassign $chosen distance net dx dy
        set steps [expr {int(ceil(double($distance) / $reach))}]
        for {set step 1} {$step < $steps} {incr step} {
            set repeater [::new_buffer $block "clkbuf_file_${index}_$step"]
            set share [expr {double($step) / $steps}]
            $repeater setLocation [expr {int($dx + $share * ($x - $dx))}] [expr {int($dy + $share * ($y - $dy))}]
            ::feed_buffer $repeater $net
            set net [::buffer_output $repeater]
        }
        ::feed_buffer $last $net
    }

    # The taps of the tree lie a stage or more apart, so a pin that comes
    # early gets pad buffers ahead of its own, one at a time, while each
    # brings its arrival nearer the target.
    estimate_parasitics -placement
    set arrival [::clock_arrival $pin]
    set pads 0
    while {$arrival ne "" && $pads < $::env(TREE_LATE_MAX_PADS) && $arrival < $target - $::env(TREE_LATE_PAD) / 2.0} {
        set feed [::buffer_input_net $last]
        set pad [::new_buffer $block "clkbuf_file_${index}_pad$pads"]
        $pad setLocation [expr {int($x)}] [expr {int($y)}]
        ::feed_buffer $pad $feed
        ::feed_buffer $last [::buffer_output $pad]
        estimate_parasitics -placement
        set padded [::clock_arrival $pin]
        if {$padded eq "" || abs($padded - $target) >= abs($arrival - $target)} {
            ::feed_buffer $last $feed
            set pad_out [::buffer_output $pad]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_out
            estimate_parasitics -placement
            break
        }
        set arrival $padded
        incr pads
    }
    utl::info FLW 58 [format "%s/%s at %.1f ps after %d pad buffers, aimed at %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $arrival $pads $target]
    utl::info FLW 51 [format "%s/%s from %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[lindex $chosen 1] getName] [ord::dbu_to_microns [lindex $chosen 0]]]
    incr index
}
global_connect
estimate_parasitics -placement
foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    utl::info FLW 55 [format "%s/%s clock at %.1f ps, slew %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [::clock_arrival $pin] [get_property $pin slew_max]]
}

# ----------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------

# The tree builder balances each slice by its view's latest sink, while
# most of the slice's registers are clocked about 30 ps sooner. Buffers
# at each slice's clock pin bring the slice's median register latency to
# the median of the top's registers, so that the skew across both
# levels stays within its limit. The placement estimate reads the top's
# tree about 9% slower than extraction, which the slice's own figure
# does not share, so the pins aim SLICE_CLOCK_EARLY ahead.
set handle [open $::env(SLICE_CLOCK_MEDIAN)]
set line [gets $handle]
close $handle
if {![regexp {median_register_clock_ps ([0-9.]+)} $line -> inside]} {
    utl::error FLW 56 "unreadable slice clock median in $::env(SLICE_CLOCK_MEDIAN)"
}
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "miu_slice"} continue
    set iterm [$inst findITerm clk]
    set pin [get_pins [$inst getName]/clk]
    lassign [$iterm getAvgXY] found x y
    set wanted [expr {$median - $inside - $::env(SLICE_CLOCK_EARLY)}]
    set step 0
    while {$step < $::env(SLICE_CLOCK_MAX_BUFFERS)} {
        set arrival [::clock_arrival $pin]
        if {$arrival eq "" || $arrival >= $wanted - $::env(SLICE_CLOCK_STAGE) / 2.0} break
        set net [$iterm getNet]
        set buffer [::new_buffer $block "clkbuf_[$inst getName]_$step"]
        $buffer setLocation [expr {int($x)}] [expr {int($y) + 270 * $step}]
        ::feed_buffer $buffer $net
        $iterm disconnect
        $iterm connect [::buffer_output $buffer]
        estimate_parasitics -placement
        incr step
    }
    utl::info FLW 57 [format "%s/clk at %.1f ps after %d buffers, aimed at %.1f ps (top median %.1f, slice median %.1f)" \
        [$inst getName] [::clock_arrival $pin] $step $wanted $median $inside]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------

if {[env_var_exists_and_non_empty SCAN_ORDER_TCL]} {
    source $::env(SCAN_ORDER_TCL)
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Hold margin at the clk inputs
# ----------------------------------------------------------------------

# The flat timing across the levels takes its mean clock arrival over the
# slices' registers too, and at the fast corner that mean lies about 9 ps
# ahead of the top's own. The clk inputs are repaired for hold as if they
# arrived 10 ps before their budget, so that they hold in both views.
source /opt/signoff/sdc.tcl
set early_inputs [get_ports {req_valid req_write req_id* req_base* req_stride* req_rows* req_cols* \
                             wr_valid wr_data* wr_last rd_ready aclk_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min -10 $early_inputs

# ----------------------------------------------------------------------
# Timing repair and legal placement
# ----------------------------------------------------------------------

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_opt_config -keep_port_buffers 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

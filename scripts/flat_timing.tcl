# ----------------------------------------------------------------------
# flat_timing.tcl    Flat setup, hold and clock skew across levels
# ----------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "FLAT TIMING FAIL: $name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file isfile $path]} { error "FLAT TIMING FAIL: missing $path" }
    return $path
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top    [setting FLAT_TOP]
set out    [setting FLAT_OUT]
set limit  [setting FLAT_MAX_SKEW]
file mkdir $out

# ======================================================================
# Design, each block's netlist after the level's own
# ======================================================================

suppress_message STA 1212
foreach library [setting FLAT_LIBS] { read_liberty [existing $library] }
foreach netlist [setting FLAT_NETLISTS] { read_verilog [existing $netlist] }
link_design $top

# ======================================================================
# Parasitics, a block's file once for each of its instances
# ======================================================================

read_spef [existing [setting FLAT_SPEF]]
if {[info exists ::env(FLAT_BLOCK_SPEFS)]} {
    foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
        read_spef -path $instance [existing $spef]
    }
}

# A loaded net that no file covers would be timed with no wire at all
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp -nocase {found (\d+) unannotated drivers\.?\n(.*?)found (\d+) partially} $annotation -> count names partial]} {
    error "FLAT TIMING FAIL: unparsed annotation report"
}
set bare {}
foreach name $names {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0} continue
    lappend bare $name
}

# Nets across a block's edge are split between two files, so they count
# as annotated in part.
puts "parasitics: $count drivers unannotated, [llength $bare] of them loaded, $partial in part"
if {[llength $bare]} {
    error "FLAT TIMING FAIL: loaded drivers without parasitics: [lrange $bare 0 9]"
}

# ======================================================================
# Constraints of the mode, read as sign-off reads them
# ======================================================================

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built    1
foreach sdc [setting FLAT_SDC] { source [existing $sdc] }
set_propagated_clock [all_clocks]

# ======================================================================
# Setup and hold
# ======================================================================

set failures {}
foreach {side delay} {setup max hold min} {
    with_output_to_variable worst { report_worst_slack -$delay -digits 2 }
    with_output_to_variable total { report_tns -$delay -digits 2 }
    if {![regexp {(-?[0-9.]+)$} [string trim $worst] -> slack($side)]
        || ![regexp {(-?[0-9.]+)$} [string trim $total] -> tns($side)]} {
        error "FLAT TIMING FAIL: unparsed slack '$worst' or '$total'"
    }
    report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 2 > $out/$side.rpt
    if {$slack($side) < 0} { lappend failures "$side slack [format %.2f $slack($side)] ps" }
}

# ======================================================================
# Clock skew at registers and macro clock pins of every level
# ======================================================================

# Latency of each sink is taken midway between its early and late
# arrival, so the 5% derates do not count as skew. A tree that inverts
# brings the active edge to the pin as the other transition, so the
# transition that arrives soonest after the source edge is taken.
proc sink_latencies {clocks} {
    set found {}
    foreach clock $clocks {
        lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
        foreach {edge source} [list rise $rise fall $fall] {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
                set latency {}
                foreach transition {rise fall} {
                    set early [get_property $pin arrival_min_$transition]
                    set late  [get_property $pin arrival_max_$transition]
                    if {![string is double -strict $early] || ![string is double -strict $late]} continue
                    set middle [expr {($early + $late) / 2.0 - $source}]
                    if {$middle >= 0 && ($latency eq "" || $middle < $latency)} { set latency $middle }
                }
                if {$latency ne ""} { dict set found [get_full_name $pin] $latency }
            }
        }
    }
    return $found
}

set skew_report [open $out/skew.rpt w]
foreach group [setting FLAT_SKEW_CLOCKS] {
    set clocks [get_clocks [split $group +]]
    set sinks [sink_latencies $clocks]
    if {[dict size $sinks] == 0} { error "FLAT TIMING FAIL: no clock sinks of $group" }
    set ranked [lsort -real -stride 2 -index 1 $sinks]
    lassign [lrange $ranked 0 1] early_pin early
    lassign [lrange $ranked end-1 end] late_pin late
    set skew($group) [expr {$late - $early}]

    # Spread of each level, by instance of the level above
    set levels {}
    dict for {pin latency} $sinks {
        set level [lindex [split $pin /] 0]
        if {![regexp {^u_slice\d+$} $level]} { set level $top }
        dict lappend levels $level $latency
    }
    puts $skew_report "clocks $group: [dict size $sinks] sinks, skew [format %.2f $skew($group)] ps"
    puts $skew_report [format "  earliest %8.2f ps  %s" $early $early_pin]
    puts $skew_report [format "  latest   %8.2f ps  %s" $late $late_pin]
    dict for {level latencies} $levels {
        set sorted [lsort -real $latencies]
        puts $skew_report [format "  %-12s %6d sinks  %8.2f to %8.2f ps, median %8.2f ps" $level [llength $latencies] \
            [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
    }
    if {$skew($group) > $limit} { lappend failures "skew of $group [format %.2f $skew($group)] ps" }
}
close $skew_report
puts [string trimright [read [set handle [open $out/skew.rpt]]]][close $handle]

# ======================================================================
# Clock leaf of each named register
# ======================================================================

# A register that a metal-only change put on an existing leaf: the
# leaf's sinks, their spread and the worst hold slack at the data and
# scan inputs of its registers
if {[info exists ::env(FLAT_LEAF_REGISTERS)] && [string trim $::env(FLAT_LEAF_REGISTERS)] ne ""} {
    set leaf_report [open $out/leaf.rpt w]
    set all_sinks {}
    foreach group [setting FLAT_SKEW_CLOCKS] {
        set all_sinks [dict merge $all_sinks [sink_latencies [get_clocks [split $group +]]]]
    }
    foreach register $::env(FLAT_LEAF_REGISTERS) {
        set clock_pin [get_pins -quiet $register/CLK]
        if {$clock_pin eq ""} { error "FLAT TIMING FAIL: no register $register" }
        set leaf [get_nets -of_objects $clock_pin]
        set latencies {}
        set worst_hold ""
        foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
            set name [get_full_name $pin]
            if {![dict exists $all_sinks $name]} continue
            lappend latencies [dict get $all_sinks $name]
            set instance [string range $name 0 [expr {[string last / $name] - 1}]]
            foreach data [get_pins -quiet [list $instance/D $instance/SI]] {
                set pin_slack [get_property $data slack_min]
                if {[string is double -strict $pin_slack] && ($worst_hold eq "" || $pin_slack < $worst_hold)} {
                    set worst_hold $pin_slack
                }
            }
        }
        if {![llength $latencies] || $worst_hold eq ""} {
            error "FLAT TIMING FAIL: no timed sink on the leaf of $register"
        }
        set sorted [lsort -real $latencies]
        set own [dict get $all_sinks [get_full_name $clock_pin]]
        puts $leaf_report [format "leaf %s of %s: %d sinks, latency %.2f to %.2f ps (spread %.2f), register %.2f ps, worst hold %.2f ps" \
            [get_full_name $leaf] $register [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}] $own $worst_hold]
        if {$worst_hold < 0} { lappend failures "hold on the leaf of $register [format %.2f $worst_hold] ps" }
    }
    close $leaf_report
    puts [string trimright [read [set handle [open $out/leaf.rpt]]]][close $handle]
}

# ======================================================================
# Verdict
# ======================================================================

set skews [join [lmap group [setting FLAT_SKEW_CLOCKS] { format "skew_%s %.2f" $group $skew($group) }]]
puts [format "FLAT %s %s setup %.2f tns %.2f hold %.2f tns %.2f %s" $mode $corner \
    $slack(setup) $tns(setup) $slack(hold) $tns(hold) $skews]
if {[llength $failures]} {
    puts "FLAT TIMING FAIL: $mode $corner: [join $failures {, }]"
    exit 1
}
puts "FLAT TIMING PASS: $mode $corner"

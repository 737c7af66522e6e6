# ----------------------------------------------------------------------
# stage_report.tcl    Stage DEF, slow-corner timing and flow checks
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)

set stage   $::env(STAGE_NAME)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

write_def $::env(RESULTS_DIR)/$stage.def

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

set tree_built [expr {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)}]
set parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "placement"}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
switch $parasitics {
    global_route { estimate_parasitics -global_routing }
    extracted    { read_spef $::env(RESULTS_DIR)/$::env(STAGE_SPEF) }
    default {
        if {[llength [$block getRows]] && [[lindex [$block getInsts] 0] isPlaced]} {
            estimate_parasitics -placement
        }
    }
}
set timing $reports/${stage}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing
report_worst_slack -max -digits 1 > $reports/${stage}_summary.rpt
report_tns -max -digits 1 >> $reports/${stage}_summary.rpt
report_worst_slack -min -digits 1 >> $reports/${stage}_summary.rpt

# Clock skew, latency and the slowest edge at a register clock pin
if {$tree_built} {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set clock_report [open $reports/${stage}_clock.rpt w]
    puts $clock_report [format "clock_pin_slew %.1f at %s" $worst $worst_pin]
    close $clock_report
    report_clock_skew -setup -corner slow -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_skew -hold -corner fast -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_latency -corner slow -digits 1 >> $reports/${stage}_clock.rpt
}

# Threshold mix, for the SLVT limit
set total 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast_cells }
}
set share [expr {$total ? 100.0 * $fast_cells / $total : 0.0}]
set summary [open $reports/${stage}_summary.rpt a]
puts $summary [format "slvt_cells %d of %d (%.1f%%)" $fast_cells $total $share]
close $summary

# ----------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------

proc flow_checks {block stage reports} {

    set faults {}

    # Unconstrained endpoints
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
    if {[regexp -nocase {unconstrained endpoint} $text]} {
        lappend faults "unconstrained endpoints: [string trim $text]"
    }
    if {[regexp -nocase {unclocked|no clock} $text]} {
        lappend faults "unclocked registers: [string trim $text]"
    }

    # Macros: placed and fixed, inside the core, on the manufacturing
    # grid, apart from each other
    set core [$block getCoreArea]
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "macros [$first getName] and [$second getName] overlap"
            }
        }
    }

    # Supplies: every supply pin on its net, and each net one grid
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -floorplanning -net $net -error_file $reports/${stage}_grid_$net.rpt} message]} {
            lappend faults "supply net $net: $message"
        }
    }

    set result [open $reports/${stage}_checks.rpt w]
    foreach fault $faults { puts $result "FAIL $fault" }
    if {![llength $faults]} { puts $result "PASS [llength $macros] macros, supplies and endpoints" }
    close $result
}

if {[info exists ::env(STAGE_CHECK)] && $::env(STAGE_CHECK)} {
    flow_checks $block $stage $reports
}

# ----------------------------------------------------------------------
# handoff_load.tcl    Read-back of hand-off views in a load
# ----------------------------------------------------------------------

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# Views and netlist
foreach lef [env_list HANDOFF_LEFS] { read_lef $lef }
foreach lib [env_list HANDOFF_LIBS] { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

set label $::env(HANDOFF_LABEL)
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# Hardened blocks
# Each block must come from its LEF as a block, have a Liberty cell with
# exactly the LEF's signal pins, and be placed as often as planned.
foreach {block count} [env_list HANDOFF_BLOCKS] {
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL" || ![$master isBlock]} {
        utl::error FLW 70 "$label: no LEF block $block"
    }
    set cells [get_lib_cells -quiet */$block]
    if {[llength $cells] != 1} {
        utl::error FLW 71 "$label: [llength $cells] Liberty cells named $block"
    }
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { lappend lef_pins [$term getName] }
    }
    set lib_pins [lmap pin [get_lib_pins -of_objects $cells] { get_name $pin }]
    set lef_only [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
    set lib_only [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
    if {[llength $lef_only] || [llength $lib_only]} {
        utl::error FLW 72 "$label: $block pins differ, LEF only [lrange $lef_only 0 4], Liberty only [lrange $lib_only 0 4]"
    }
    set placed [llength [get_cells -hierarchical -filter "ref_name == $block"]]
    if {$placed != $count} {
        utl::error FLW 73 "$label: $block placed $placed times, $count planned"
    }
    puts [format "HANDOFF block %s: %d placed, %.3f x %.3f um, %d signal pins in LEF and Liberty" $block $placed \
              [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
              [llength $lef_pins]]
}

# Constraints and parasitics, where given
proc time_views {label} {
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)

    # A SPEF of another layout leaves most drivers without parasitics. The
    # open outputs of spare cells have no wire, so they are not counted.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $report -> all listed]} {
        utl::error FLW 74 "$label: no parasitic annotation report"
    }
    set pins [regexp -all -inline {\S+} $listed]
    if {[llength $pins] != $all} {
        utl::error FLW 77 "$label: the annotation report lists [llength $pins] of $all unannotated drivers"
    }
    set spares 0
    foreach pin $pins {
        if {[string match spare_c* [lindex [split $pin /] end-1]]} {
            incr spares
        }
    }
    set unannotated [expr {$all - $spares}]
    set nets [llength [get_nets -hierarchical *]]
    if {$unannotated > [env_list HANDOFF_MAX_UNANNOTATED] * $nets} {
        utl::error FLW 75 "$label: $unannotated of $nets drivers without parasitics"
    }

    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set endpoints [llength [sta::endpoints]]
    if {$endpoints == 0 || abs($setup) > 1e20 || abs($hold) > 1e20} {
        utl::error FLW 76 "$label: nothing timed"
    }
    puts [format "HANDOFF timing %s: setup slack %.1f ps, hold slack %.1f ps, %d endpoints, %d of %d nets without parasitics, %d open spare outputs" \
              $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $endpoints $unannotated $nets $spares]
}

if {[info exists ::env(HANDOFF_SPEF)]} { time_views $label }

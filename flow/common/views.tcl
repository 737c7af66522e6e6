# ----------------------------------------------------------------------
# views.tcl    Liberty view of one corner, abstract LEF
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

# Constraints after the tree, without port drivers: a driver on the
# clock port would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The level above supplies its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib

# Median register clock latency
# The model gives only the earliest and latest sink, and most registers
# sit near the earliest, so the level above balances against this figure.
set latencies {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend latencies $arrival }
}
if {![llength $latencies]} { utl::error FLW 60 "no register clock latency in $design" }
set latencies [lsort -real $latencies]
set median [lindex $latencies [expr {[llength $latencies] / 2}]]
set handle [open $::env(VIEWS_DIR)/${design}_${corner}_clock.txt w]
puts $handle [format "%s %s median_register_clock_ps %.2f registers %d" $design $corner $median [llength $latencies]]
close $handle
utl::info FLW 61 [format "median register clock latency %.2f ps over %d registers" $median [llength $latencies]]

if {$corner eq $::env(VIEW_LEF_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}

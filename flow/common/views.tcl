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

if {$corner eq $::env(VIEW_LEF_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}

# ----------------------------------------------------------------------
# equiv_netlist.tcl    Stage netlist for the equivalence check
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(EQUIV_STAGE).odb
set block [ord::get_db_block]

# The scan outputs are stitched in layout and driven 0 in the RTL, so
# they leave this copy as they leave the reference.
set removed {}
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQUIV_REMOVED_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            lappend removed $bterm
            break
        }
    }
}
foreach bterm $removed { odb::dbBTerm_destroy $bterm }
utl::info FLW 30 "equivalence netlist: [llength $removed] ports removed"

write_verilog -remove_cells [find_physical_only_masters] $::env(EQUIV_NETLIST)

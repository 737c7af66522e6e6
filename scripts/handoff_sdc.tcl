# ----------------------------------------------------------------------
# handoff_sdc.tcl    Resolved constraints of one mode
# ----------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# The mode's constraints as sign-off reads them: after the tree, scan
# enable held by the mode, port budgets against the routed clock. Their
# loops and port budget procedures are resolved to plain commands, so
# the written file stands alone.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(HANDOFF_SOURCE_SDC)

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
puts [format "HANDOFF constraints %s %s: %d clocks, setup slack %.1f ps" $::env(HANDOFF_TOP) $::env(HANDOFF_MODE) \
          [llength [all_clocks]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

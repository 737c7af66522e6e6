# ----------------------------------------------------------------------
# synth.tcl    Synthesis of one level, driven by the environment
# ----------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top      [setting SYNTH_TOP]
set reports  [setting SYNTH_REPORTS .]
set netlist  [setting SYNTH_NETLIST]
set stages   [setting SYNTH_STAGES]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first library sets the units, so the macros' views come last
set_thread_count [setting SYNTH_THREADS 1]
read_liberty {*}[setting SYNTH_LIBS]
set_dont_use -quiet [setting SYNTH_DONT_USE]

# ----------------------------------------------------------------------
# Sources and design rules
# ----------------------------------------------------------------------

set read_options [list -top $top]
foreach folder [setting SYNTH_INCLUDE_DIRS] { lappend read_options -include $folder }
read_rtl {*}$read_options {*}[setting SYNTH_SOURCES]

# Registers keep their names and polarity for the equivalence check and
# for the scan and synchronizer scripts that find them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules stay as groups of cells for counting, with logic optimised
# across their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Clock gates stay even where an enable is tied on, and synchronizer
# stages stay under their own names.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ne "" && [string match [setting SYNTH_CLOCK_GATE_CELLS ICG*] [get_name $lib_cell]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }
foreach pattern [setting SYNTH_KEEP_REGISTERS] {
    set kept [get_cells -quiet -hierarchical $pattern]
    if {[llength $kept]} { set_dont_touch $kept }
}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

set build_options [list -effort [setting SYNTH_EFFORT medium]]
if {$stages ne ""} { lappend build_options -stages $stages }
synthesize {*}$build_options

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_results                          > $reports/synth_results.txt
report_cell_usage                       > $reports/synth_cells_by_module.txt
report_cell_usage -flat                 > $reports/synth_cells.txt
report_estimate                         > $reports/synth_estimate.txt
report_checks -path_count 10            > $reports/synth_paths.txt
write_register_record -flat               $reports/synth_registers.tsv
write_netlist -flat -paths                $netlist

# ----------------------------------------------------------------------
# gatesim_sdf.tcl    Routed delays and clock latency for gate simulation
# ----------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "GATESIM FAIL: $name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file isfile $path]} { error "GATESIM FAIL: missing $path" }
    return $path
}

# ======================================================================
# Design, the blocks' netlists read with the level's own
# ======================================================================

suppress_message STA 1212
foreach library [setting SDF_LIBS] { read_liberty [existing $library] }
foreach netlist [setting SDF_NETLISTS] { read_verilog [existing $netlist] }
link_design [setting SDF_TOP]

# ======================================================================
# Parasitics, a block's file once for each of its instances
# ======================================================================

read_spef [existing [setting SDF_SPEF]]
foreach {instance spef} [setting SDF_BLOCK_SPEFS] {
    read_spef -path $instance [existing $spef]
}

# ======================================================================
# Clocks, propagated through the routed trees
# ======================================================================

# Periods do not matter here. Only the arrivals at the sinks are used.
create_clock -name clk -period 909 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -hierarchical u_clock_divider*/GCLK]
create_clock -name jtag_tck -period 50000 [get_ports jtag_tck]
set_propagated_clock [all_clocks]

# ======================================================================
# Delays
# ======================================================================

write_sdf -digits 2 [setting SDF_OUT]

# ======================================================================
# Mean latency at the level's own registers
# ======================================================================

# The port budgets are timed against this mean, so the bench moves each
# clock edge at the pin earlier by it.
set side [setting SDF_SIDE]
set latency [open [setting SDF_LATENCY] w]
foreach clock {clk aclk jtag_tck} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        if {[regexp {^u_slice\d+/} [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} { error "GATESIM FAIL: no registers of $clock" }
    puts $latency [format "%-8s %8.1f %6d" $clock [expr {$total / $count}] $count]
    puts [format "latency of %s: %.1f ps, mean of %d registers" $clock [expr {$total / $count}] $count]
}
close $latency
puts "GATESIM SDF [setting SDF_OUT]"

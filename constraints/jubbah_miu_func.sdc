# ----------------------------------------------------------------------
# jubbah_miu_func.sdc    Mission mode constraints of the top (ps, fF)
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

set clk_period  909
set tck_period  50000

create_clock -name clk -period $clk_period [get_ports clk]

# Output pin of the divider's gate, found under the divider's instance
# name whether the netlist is flat or keeps its modules
set divider_clock {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match u_clock_divider* [get_full_name $pin]]} { lappend divider_clock $pin }
}
# The AXI4-Lite clock is the core clock gated on every second cycle inside
# the divider, so it is generated at the gate's output with edges 1, 2, 5.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} $divider_clock

create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# Mode
# ======================================================================

# Sign-off holds scan_en at 0 in mission mode. The flow leaves it free
# (SCAN_ENABLE_FREE) so that shift paths get hold repair too.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)
                            && ![info exists ::env(SIGNOFF_MODE)] && ![info exists ::SIGNOFF_MODE]}]
if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}
# Mission mode keeps the test clock controls off, so the divider gate
# follows its enable and every clock gate follows its own.
set_case_analysis 0 [get_ports test_mode]

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set far_ports  [get_ports {axil_* jtag_*}]
set near_ports [get_ports -filter "name !~ axil_* && name !~ jtag_*" *]
set_load 10 $far_ports
set_load 5  $near_ports

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so they carry a
# wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl

# Cluster channels on clk
set cluster_inputs  [get_ports {req_valid req_write req_id* req_base* req_stride* req_rows* req_cols* \
                                wr_valid wr_data* wr_last rd_ready}]
set cluster_outputs [get_ports {req_ready wr_ready rd_valid rd_data* rd_mask* rd_last rd_id* wrc_*}]
set core_side [at_mean_arrival clk]
set_input_delay  {*}$core_side -max 364 $cluster_inputs
set_input_delay  {*}$core_side -min 0   $cluster_inputs
set_output_delay {*}$core_side -max 364 $cluster_outputs
set_output_delay {*}$core_side -min 0   $cluster_outputs

# Divided clock phase on clk
set_input_delay {*}$core_side -max [expr {0.5 * $clk_period}] [get_ports aclk_en]
set_input_delay {*}$core_side -min 0                          [get_ports aclk_en]

# Scan ports on clk; scan_en only where the flow leaves it free
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {$scan_enable_free} {
    set scan_inputs [get_ports {scan_en scan_in*}]
}
set_input_delay  {*}$core_side -max [expr {0.3 * $clk_period}] $scan_inputs
set_input_delay  {*}$core_side -min 0                          $scan_inputs
set_output_delay {*}$core_side -max [expr {0.3 * $clk_period}] $scan_outputs
set_output_delay {*}$core_side -min 0                          $scan_outputs

# Where the flow leaves scan_en free, it changes only in scan test, a
# shift period of 10 ns ahead of the next capture edge, and never in
# mission mode. Its setup is therefore taken over eleven cycles of the
# capturing clock and its hold at the launch edge, so that the enable
# tree into the slices does not stand as the worst path of every repair.
# Sign-off holds scan_en constant in both modes and sees no exception.
if {$scan_enable_free} {
    set_multicycle_path -setup 11 -end -from [get_ports scan_en]
    set_multicycle_path -hold  10 -end -from [get_ports scan_en]
}

# AXI4-Lite on aclk
set axil_inputs  [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* \
                             axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* \
                             axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set fabric_side [at_mean_arrival aclk]
set_input_delay  {*}$fabric_side -max 1000 $axil_inputs
set_input_delay  {*}$fabric_side -min 0    $axil_inputs
set_output_delay {*}$fabric_side -max 1000 $axil_outputs
set_output_delay {*}$fabric_side -min 0    $axil_outputs

# Test access port on jtag_tck. TDO is launched on the falling edge, so
# its 20 ns budget leaves half a period to the rising edge outside.
set tap_side [at_mean_arrival jtag_tck]
set_input_delay  {*}$tap_side -max 20000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$tap_side -min 0     [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap_side -max 20000 [get_ports jtag_tdo]
set_output_delay {*}$tap_side -min 0     [get_ports jtag_tdo]

# Resets, held to the bound on asynchronous inputs below
set_input_delay {*}$core_side 0 [get_ports {rst_core_n rst_axil_n}]
set_input_delay {*}$tap_side 0 [get_ports jtag_trst_n]

# ======================================================================
# Crossings
# ======================================================================

set crossing_bound $clk_period

# MBIST start crosses from the TAP into a two-flop synchronizer on the
# core clock, so only its skew is bounded, to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks jtag_tck] -to [get_clocks clk]
# MBIST status crosses from the core into the TAP's synchronizer and
# qualified status word, so only its skew is bounded, to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks jtag_tck]
# The TAP and the core clock are asynchronous, so the start crossing has
# no hold relation.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
# The status crossing has no hold relation for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

set reset_ports [get_ports {rst_core_n rst_axil_n jtag_trst_n}]
# The three resets assert asynchronously and are released through
# synchronizers, so their inputs are bounded to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
# The reset inputs are asynchronous, so they have no hold relation.
set_false_path -hold -from $reset_ports

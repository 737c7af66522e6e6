# ----------------------------------------------------------------------
# jubbah_miu_shift.sdc    Scan shift constraints of the top (ps, fF)
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

set scan_period 10000
set tck_period  50000

create_clock -name scan_clk -period $scan_period [get_ports clk]
create_clock -name jtag_tck -period $tck_period  [get_ports jtag_tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# Mode
# ======================================================================

# Shift holds every scan flip-flop on its scan input and holds every
# clock gate open, the divider's too, so all of them shift on scan_clk.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Every data port on scan_clk
set shift_inputs  [get_ports -filter "direction == input && name != clk && name !~ jtag_* && name !~ rst_* \
                                      && name != scan_en && name != test_mode" *]
set shift_outputs [get_ports -filter "direction == output && name !~ jtag_*" *]
set shift_side [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_side -max 3000 $shift_inputs
set_input_delay  {*}$shift_side -min 0    $shift_inputs
set_output_delay {*}$shift_side -max 3000 $shift_outputs
set_output_delay {*}$shift_side -min 0    $shift_outputs

# Test access port on jtag_tck. TDO is launched on the falling edge, so
# its 20 ns budget leaves half a period to the rising edge outside.
set tap_side [at_mean_arrival jtag_tck]
set_input_delay  {*}$tap_side -max 20000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$tap_side -min 0     [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap_side -max 20000 [get_ports jtag_tdo]
set_output_delay {*}$tap_side -min 0     [get_ports jtag_tdo]

# Resets, held to the bound on asynchronous inputs below
set_input_delay {*}$shift_side 0 [get_ports {rst_core_n rst_axil_n}]
set_input_delay {*}$tap_side 0 [get_ports jtag_trst_n]

# ======================================================================
# Crossings
# ======================================================================

set crossing_bound 909

# MBIST start still crosses from the TAP into a core synchronizer, whose
# flip-flops shift on scan_clk here, so only its skew is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks jtag_tck] -to [get_clocks scan_clk]
# MBIST status still crosses from the core flip-flops into the TAP's
# synchronizer, so only its skew is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks scan_clk] -to [get_clocks jtag_tck]
# The TAP and the shift clock are asynchronous, so the start crossing has
# no hold relation.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks scan_clk]
# The status crossing has no hold relation for the same reason.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks jtag_tck]

set reset_ports [get_ports {rst_core_n rst_axil_n jtag_trst_n}]
# The three resets assert asynchronously and are released through
# synchronizers, so their inputs are bounded to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
# The reset inputs are asynchronous, so they have no hold relation.
set_false_path -hold -from $reset_ports

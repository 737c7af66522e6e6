# ----------------------------------------------------------------------
# miu_slice_func.sdc    Slice partition, functional mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

set period 909

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Hold the test pins at their mission values. The flow leaves scan_en
# free (SCAN_ENABLE_FREE) so that shift paths get hold repair too.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}
# test_mode only opens the clock gates in test
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sub-bank macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

# The clock pin has a driver too, like every other input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Request ports and credit returns
# ----------------------------------------------------------------------

# Top flops drive these pins over the channel, and the slice registers
# them in its north band, so the top gets 60% of the cycle.
set request_inputs [get_ports {req0_* req1_* credit_return* mbist_run}]
set_input_delay {*}$outside -max 545 $request_inputs
set_input_delay {*}$outside -min 0   $request_inputs

# rst_n fans out to every register of the slice, so the slice keeps 70%
# of the cycle for its buffer tree.
set_input_delay {*}$outside -max 273 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------
# Return ports and MBIST status
# ----------------------------------------------------------------------

# Slice flops drive these pins, and the return crossbar of the top
# needs most of the cycle behind them.
set return_outputs [get_ports {ret0_* ret1_* mbist_done mbist_fail*}]
set_output_delay {*}$outside -max 545 $return_outputs
set_output_delay {*}$outside -min 0   $return_outputs

# The top may use the queue credit in its issue check in the same
# cycle, so the slice gets a quarter of it.
set_output_delay {*}$outside -max 682 [get_ports credit_queue*]
set_output_delay {*}$outside -min 0   [get_ports credit_queue*]

# ----------------------------------------------------------------------
# Scan ports in mission mode
# ----------------------------------------------------------------------

set scan_ports_in [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -max 273 $scan_ports_in
set_input_delay  {*}$outside -min 0   $scan_ports_in
set_output_delay {*}$outside -max 273 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

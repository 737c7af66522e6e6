# ----------------------------------------------------------------------
# jubbah_miu.limits.toml    Specification limits of the top level
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size of the top's own logic is 18,000 cells; the bar is twice
# that, as a ceiling.
cells = 36000

# Static drop at virus power. The specification allows 3% per rail at
# 1.25 times that power, shared as 2.5% top and 0.5% slice; static drop
# is linear in current, so the top share at virus power is 2.5 / 1.25.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Longest bound on a clock-domain crossing or an asynchronous input
[timing]
max_delay_ns = 0.909

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "jtag_tck"
modes          = ["func", "shift"]
period_ns      = 50.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Cluster channels, which abut the block
[[timing.port]]
name      = ["req_*", "wr_*", "wrc_*", "rd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

# AXI4-Lite, timed on the divided clock
[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Divided clock phase from the chip's clock controller
[[timing.port]]
name      = "aclk_en"
modes     = ["func"]
input_pct = [0.0, 50.0]

# Test access port
[[timing.port]]
name      = ["jtag_tms", "jtag_tdi", "jtag_tdo"]
modes     = ["func", "shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in mission mode, on the core clock
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name    = ["axil_*", "jtag_*"]
load_ff = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_unit_stride_pct"
min    = 85

[[goal]]
figure = "bench_tile_2d_pct"
min    = 85

[[goal]]
figure = "bench_read_latency_cycles"
max    = 13

# Outline fixed at RTL freeze: 565.0 x 282.5 um, 2:1, four slices in a
# row with channels of 10 um.
[[goal]]
figure = "die_area_um2"
min    = 159500
max    = 159700

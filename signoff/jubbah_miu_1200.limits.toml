# ----------------------------------------------------------------------
# jubbah_miu_1200.limits.toml    Top level, 1.2 GHz speed grade
# ----------------------------------------------------------------------

# The 1.2 GHz grade holds the top to every limit of the 1.1 GHz design
# but the core clock, the AXI4-Lite clock divided from it by two, and
# the macros' power at that clock. Port budgets stay in nanoseconds:
# the cluster still abuts the block, and the control fabric and the
# clock controller are no nearer.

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

# The power virus accesses every register file in every cycle, so its
# stated 2.0 mW at 1.1 GHz is 2.19 mW at 1.2 GHz, with the energy of an
# access unchanged.
[power]
macro_mw.fakeregfile_128x64 = 2.19

# Longest bound on a clock-domain crossing or an asynchronous input:
# one core period of the grade
[timing]
max_delay_ns = 0.833

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Core clock of the grade: 1.2 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, divided by two from the core clock: 600 MHz
[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.666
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

# Divided clock phase from the chip's clock controller, with the
# 455 ps of the 1.1 GHz design
[[timing.port]]
name      = "aclk_en"
modes     = ["func"]
input_ns  = [0.0, 0.455]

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

# The outline of the 1.1 GHz top, fixed at its RTL freeze: 565.0 x
# 282.5 um, 2:1, four slices in a row with channels of 10 um. The grade
# fits the same footprint.
[[goal]]
figure = "die_area_um2"
min    = 159500
max    = 159700

# ----------------------------------------------------------------------
# miu_slice.limits.toml    Specification limits of the slice partition
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size is 22,000 cells; the bar is twice that, as a ceiling.
cells = 44000

# Static drop at virus power. The specification allows 3% per rail at
# 1.25 times that power, shared as 2.5% top and 0.5% slice; static drop
# is linear in current, so the slice share at virus power is 0.5 / 1.25.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Outline fixed at RTL freeze: 128.736 x 128.790 um, the synthesized
# area at 54% utilization on a square core.
[[goal]]
figure = "die_area_um2"
min    = 16570
max    = 16590

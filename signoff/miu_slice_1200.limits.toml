# ----------------------------------------------------------------------
# miu_slice_1200.limits.toml    Slice partition, 1.2 GHz speed grade
# ----------------------------------------------------------------------

# The 1.2 GHz grade holds the slice to every limit of the 1.1 GHz
# design but the core clock and the macros' power at that clock: the
# same planned size, IR share, routing layers and outline.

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

# The power virus accesses every macro in every cycle, so a macro's
# stated 3.5 mW at 1.1 GHz is 3.82 mW at 1.2 GHz, with the energy of an
# access unchanged.
[power]
macro_mw.fakeram_256x128 = 3.82

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Core clock of the grade: 1.2 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# The outline of the 1.1 GHz slice, fixed at its RTL freeze:
# 128.736 x 128.790 um. The grade fits the same footprint.
[[goal]]
figure = "die_area_um2"
min    = 16570
max    = 16590

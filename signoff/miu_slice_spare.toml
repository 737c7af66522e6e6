# ----------------------------------------------------------------------
# miu_slice_spare.toml    Sign-off configuration of the slice with its
#                         spare clusters (release 1.4)
# ----------------------------------------------------------------------

include = "signoff/miu_slice.limits.toml"
design  = "designs/miu_slice.json"

# The synthesized RTL of the slice stays the reference for equivalence:
# the spares add no function.
[files]
synth = "build/miu_slice/synth/miu_slice.v"
def   = "build/miu_slice_spare/results/asap7/miu_slice/base/6_final.def"
gds   = "build/miu_slice_spare/results/asap7/miu_slice/base/6_final.gds"

# ----------------------------------------------------------------------
# Frozen release 1.2 database
# ----------------------------------------------------------------------

# The spare stage only adds cells in free sites and ties their inputs,
# the spare registers' clock and scan pins too (Jubbah-MIU
# Specification, section 14). The check counts each spare register as a
# change of the clock tree although its clock is tied, and the prefix
# covers it there too.
[frozen]
start  = "build/miu_slice/results/asap7/miu_slice/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie cells, all named spare_cNN_*: every spare input is on its cluster's tie net and no spare output is connected"

# Goals of the spare stage (Specification, section 14.4): the planned
# count exactly, no start cell removed, resized or moved, and the nets
# rerouted within the bound derived from the tie nets.
[[goal]]
figure = "cells_added"
min    = 616
max    = 616

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 132

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/miu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/miu_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Requests and credits come from top flops over the channel, returns go
# to top flops; credit_queue feeds the top's issue check directly.

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "req0_*"
modes    = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name     = "req1_*"
modes    = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name     = "credit_return*"
modes    = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name     = "mbist_run"
modes    = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name      = "ret0_*"
modes     = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "ret1_*"
modes     = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "mbist_done"
modes     = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "mbist_fail*"
modes     = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "credit_queue*"
modes     = ["func"]
output_ns = [0.0, 0.682]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Sign-off power adds the stated 3.5 mW to each macro, so its views
# carry no energy or leakage of their own (built by the flow).
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[macro.lib]
slow    = "build/miu_slice/macros/fakeram_256x128_no_power.lib"
typical = "build/miu_slice/macros/fakeram_256x128_no_power.lib"
fast    = "build/miu_slice/macros/fakeram_256x128_no_power.lib"

# The bench runs the slice inside the top, whose reorder lanes hold the
# register files, so the bench needs their model.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=power_workload"

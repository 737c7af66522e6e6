# ----------------------------------------------------------------------
# jubbah_miu.toml    Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/jubbah_miu.limits.toml"
design  = "designs/jubbah_miu.json"
patience = 3

[files]
synth = "build/jubbah_miu/synth/jubbah_miu.v"
def   = "build/jubbah_miu/results/asap7/jubbah_miu/base/6_final.def"
gds   = "build/jubbah_miu/results/asap7/jubbah_miu/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jubbah_miu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jubbah_miu_shift.sdc"]

# ----------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------

[[macro]]
name = "miu_slice"
lef  = "build/miu_slice/views/miu_slice.lef"
gds  = "build/miu_slice/results/asap7/miu_slice/base/6_final.gds"
lib  = { slow = "build/miu_slice/views/miu_slice_slow.lib", typical = "build/miu_slice/views/miu_slice_typical.lib", fast = "build/miu_slice/views/miu_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously at its pin, released through the core reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_axil_n"]
modes  = ["func"]
reason = "sampled by a two-flop synchronizer on aclk, so the register file enters and leaves reset synchronously"

[[crossing]]
scheme = "reset"
from   = ["jtag_trst_n"]
modes  = ["func"]
reason = "asynchronous TAP reset, released through the TCK-domain synchronizer; its core-side copy is a two-flop synchronizer"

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

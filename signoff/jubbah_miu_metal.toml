# ----------------------------------------------------------------------
# jubbah_miu_metal.toml    Sign-off of the top after its metal-only change
# ----------------------------------------------------------------------

include  = "signoff/jubbah_miu.limits.toml"
design   = "designs/jubbah_miu_metal.json"
patience = 3

# The RTL with both patch sets is the design and the reference for
# equivalence.
[files]
synth = "build/jubbah_miu_metal/synth/jubbah_miu.v"
def   = "build/jubbah_miu_metal/results/asap7/jubbah_miu/base/6_final.def"
gds   = "build/jubbah_miu_metal/results/asap7/jubbah_miu/base/6_final.gds"

# ----------------------------------------------------------------------
# Frozen release 1.4 database
# ----------------------------------------------------------------------

# The change reconnects placed spares in metal and vias alone (Jubbah-MIU
# Specification, section 15). The two spare registers that it uses join
# the aclk tree, so they count as changes of the clock tree.
[frozen]
start  = "build/jubbah_miu_spare/results/asap7/jubbah_miu/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
except = ["spare_c02_00_sdfhx1", "spare_c03_00_sdfhx1"]
reason = "the spare registers that hold STATUS.axil_error and write data bit 5, now clocked from an aclk leaf and in a scan chain"

# Goals of the metal-only change (Specification, section 15): no cell
# added, removed, resized or moved, and the nets rerouted within the
# bound derived before the run.
[[goal]]
figure = "cells_added"
max    = 0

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
max    = 79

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
name   = "miu_slice"
report = "build/signoff/miu_slice_spare/report.json"
lef    = "build/miu_slice_spare/views/miu_slice.lef"
gds    = "build/miu_slice_spare/results/asap7/miu_slice/base/6_final.gds"
lib    = { slow = "build/miu_slice_spare/views/miu_slice_slow.lib", typical = "build/miu_slice_spare/views/miu_slice_typical.lib", fast = "build/miu_slice_spare/views/miu_slice_fast.lib" }

# The layout's copy of the register file's LEF moves the M4 supply bars
# off the pin edge, and the power views carry no energy or leakage, so
# sign-off adds exactly the stated 2.0 mW.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lef   = "build/jubbah_miu/macros/fakeregfile_128x64.lef"
lib   = { slow = "build/jubbah_miu/macros/fakeregfile_128x64_no_power.lib", typical = "build/jubbah_miu/macros/fakeregfile_128x64_no_power.lib", fast = "build/jubbah_miu/macros/fakeregfile_128x64_no_power.lib" }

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
scheme = "reset"
from   = ["rst_axil_n"]
modes  = ["func"]
reason = "a two-flop synchronizer on aclk resets the register file, which enters and leaves reset on aclk edges. A second aclk synchronizer, asserted asynchronously and released at its second edge, gates the AXI4-Lite readies and valids, which fall with the port"

[[crossing]]
scheme = "reset"
from   = ["jtag_trst_n"]
modes  = ["func"]
reason = "asynchronous TAP reset, released through the TCK-domain synchronizer; its core-side copy is a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_top.done_q", "u_tap.start_q"]
reason = "MBIST start into the core domain and done into the TCK domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_top.fail_q"]
to     = ["u_tap.status_q"]
reason = "the fail flags are final before done is set and stay stable while it is 1; the TAP loads its status copy on the rising edge of its synchronized done"

# ----------------------------------------------------------------------
# Inputs that no register reads
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the register is selected by address bits 11 to 2; bits 1 and 0 are ignored (Jubbah-MIU Interface, section 4.1, rule 3)"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[3]", "axil_wdata[4]", "axil_wdata[6]", "axil_wdata[7]",
          "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]",
          "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]",
          "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
          "axil_wstrb[3]"]
reason = "no writable register holds these bits: CTRL holds bit 0, STATUS takes bits 2 and 5 and REGIONn bits 1:0, 11:8 and 19:16, so write-data bits 7:6, 4:3, 15:12 and 31:20 and the strobe of byte 3 are reserved and ignore writes (Jubbah-MIU Interface, sections 4.1 rule 6, 4.3, 4.4 and 4.5)"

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

# Feed points of the bumps on the M9 straps, written by
# scripts/bump_sources.py from the final DEF
# 55 bumps at 50 um, 16 um pads, fed on M9 straps
sources.VDD = [
    ["M9", 35.000, 33.250],
    ["M9", 35.000, 37.250],
    ["M9", 35.000, 41.250],
    ["M9", 35.000, 45.250],
    ["M9", 35.000, 49.250],
    ["M9", 25.000, 33.250],
    ["M9", 25.000, 37.250],
    ["M9", 25.000, 41.250],
    ["M9", 25.000, 45.250],
    ["M9", 25.000, 49.250],
    ["M9", 135.000, 33.250],
    ["M9", 135.000, 37.250],
    ["M9", 135.000, 41.250],
    ["M9", 135.000, 45.250],
    ["M9", 135.000, 49.250],
    ["M9", 125.000, 33.250],
    ["M9", 125.000, 37.250],
    ["M9", 125.000, 41.250],
    ["M9", 125.000, 45.250],
    ["M9", 125.000, 49.250],
    ["M9", 235.000, 33.250],
    ["M9", 235.000, 37.250],
    ["M9", 235.000, 41.250],
    ["M9", 235.000, 45.250],
    ["M9", 235.000, 49.250],
    ["M9", 225.000, 33.250],
    ["M9", 225.000, 37.250],
    ["M9", 225.000, 41.250],
    ["M9", 225.000, 45.250],
    ["M9", 225.000, 49.250],
    ["M9", 335.000, 33.250],
    ["M9", 335.000, 37.250],
    ["M9", 335.000, 41.250],
    ["M9", 335.000, 45.250],
    ["M9", 335.000, 49.250],
    ["M9", 325.000, 33.250],
    ["M9", 325.000, 37.250],
    ["M9", 325.000, 41.250],
    ["M9", 325.000, 45.250],
    ["M9", 325.000, 49.250],
    ["M9", 435.000, 33.250],
    ["M9", 435.000, 37.250],
    ["M9", 435.000, 41.250],
    ["M9", 435.000, 45.250],
    ["M9", 435.000, 49.250],
    ["M9", 425.000, 33.250],
    ["M9", 425.000, 37.250],
    ["M9", 425.000, 41.250],
    ["M9", 425.000, 45.250],
    ["M9", 425.000, 49.250],
    ["M9", 535.000, 33.250],
    ["M9", 535.000, 37.250],
    ["M9", 535.000, 41.250],
    ["M9", 535.000, 45.250],
    ["M9", 535.000, 49.250],
    ["M9", 525.000, 33.250],
    ["M9", 525.000, 37.250],
    ["M9", 525.000, 41.250],
    ["M9", 525.000, 45.250],
    ["M9", 525.000, 49.250],
    ["M9", 85.000, 83.250],
    ["M9", 85.000, 87.250],
    ["M9", 85.000, 91.250],
    ["M9", 85.000, 95.250],
    ["M9", 85.000, 99.250],
    ["M9", 75.000, 83.250],
    ["M9", 75.000, 87.250],
    ["M9", 75.000, 91.250],
    ["M9", 75.000, 95.250],
    ["M9", 75.000, 99.250],
    ["M9", 185.000, 83.250],
    ["M9", 185.000, 87.250],
    ["M9", 185.000, 91.250],
    ["M9", 185.000, 95.250],
    ["M9", 185.000, 99.250],
    ["M9", 175.000, 83.250],
    ["M9", 175.000, 87.250],
    ["M9", 175.000, 91.250],
    ["M9", 175.000, 95.250],
    ["M9", 175.000, 99.250],
    ["M9", 285.000, 83.250],
    ["M9", 285.000, 87.250],
    ["M9", 285.000, 91.250],
    ["M9", 285.000, 95.250],
    ["M9", 285.000, 99.250],
    ["M9", 275.000, 83.250],
    ["M9", 275.000, 87.250],
    ["M9", 275.000, 91.250],
    ["M9", 275.000, 95.250],
    ["M9", 275.000, 99.250],
    ["M9", 385.000, 83.250],
    ["M9", 385.000, 87.250],
    ["M9", 385.000, 91.250],
    ["M9", 385.000, 95.250],
    ["M9", 385.000, 99.250],
    ["M9", 375.000, 83.250],
    ["M9", 375.000, 87.250],
    ["M9", 375.000, 91.250],
    ["M9", 375.000, 95.250],
    ["M9", 375.000, 99.250],
    ["M9", 485.000, 83.250],
    ["M9", 485.000, 87.250],
    ["M9", 485.000, 91.250],
    ["M9", 485.000, 95.250],
    ["M9", 485.000, 99.250],
    ["M9", 475.000, 83.250],
    ["M9", 475.000, 87.250],
    ["M9", 475.000, 91.250],
    ["M9", 475.000, 95.250],
    ["M9", 475.000, 99.250],
    ["M9", 35.000, 133.250],
    ["M9", 35.000, 137.250],
    ["M9", 35.000, 141.250],
    ["M9", 35.000, 145.250],
    ["M9", 35.000, 149.250],
    ["M9", 25.000, 133.250],
    ["M9", 25.000, 137.250],
    ["M9", 25.000, 141.250],
    ["M9", 25.000, 145.250],
    ["M9", 25.000, 149.250],
    ["M9", 135.000, 133.250],
    ["M9", 135.000, 137.250],
    ["M9", 135.000, 141.250],
    ["M9", 135.000, 145.250],
    ["M9", 135.000, 149.250],
    ["M9", 125.000, 133.250],
    ["M9", 125.000, 137.250],
    ["M9", 125.000, 141.250],
    ["M9", 125.000, 145.250],
    ["M9", 125.000, 149.250],
    ["M9", 235.000, 133.250],
    ["M9", 235.000, 137.250],
    ["M9", 235.000, 141.250],
    ["M9", 235.000, 145.250],
    ["M9", 235.000, 149.250],
    ["M9", 225.000, 133.250],
    ["M9", 225.000, 137.250],
    ["M9", 225.000, 141.250],
    ["M9", 225.000, 145.250],
    ["M9", 225.000, 149.250],
    ["M9", 335.000, 133.250],
    ["M9", 335.000, 137.250],
    ["M9", 335.000, 141.250],
    ["M9", 335.000, 145.250],
    ["M9", 335.000, 149.250],
    ["M9", 325.000, 133.250],
    ["M9", 325.000, 137.250],
    ["M9", 325.000, 141.250],
    ["M9", 325.000, 145.250],
    ["M9", 325.000, 149.250],
    ["M9", 435.000, 133.250],
    ["M9", 435.000, 137.250],
    ["M9", 435.000, 141.250],
    ["M9", 435.000, 145.250],
    ["M9", 435.000, 149.250],
    ["M9", 425.000, 133.250],
    ["M9", 425.000, 137.250],
    ["M9", 425.000, 141.250],
    ["M9", 425.000, 145.250],
    ["M9", 425.000, 149.250],
    ["M9", 535.000, 133.250],
    ["M9", 535.000, 137.250],
    ["M9", 535.000, 141.250],
    ["M9", 535.000, 145.250],
    ["M9", 535.000, 149.250],
    ["M9", 525.000, 133.250],
    ["M9", 525.000, 137.250],
    ["M9", 525.000, 141.250],
    ["M9", 525.000, 145.250],
    ["M9", 525.000, 149.250],
    ["M9", 85.000, 183.250],
    ["M9", 85.000, 187.250],
    ["M9", 85.000, 191.250],
    ["M9", 85.000, 195.250],
    ["M9", 85.000, 199.250],
    ["M9", 75.000, 183.250],
    ["M9", 75.000, 187.250],
    ["M9", 75.000, 191.250],
    ["M9", 75.000, 195.250],
    ["M9", 75.000, 199.250],
    ["M9", 185.000, 183.250],
    ["M9", 185.000, 187.250],
    ["M9", 185.000, 191.250],
    ["M9", 185.000, 195.250],
    ["M9", 185.000, 199.250],
    ["M9", 175.000, 183.250],
    ["M9", 175.000, 187.250],
    ["M9", 175.000, 191.250],
    ["M9", 175.000, 195.250],
    ["M9", 175.000, 199.250],
    ["M9", 285.000, 183.250],
    ["M9", 285.000, 187.250],
    ["M9", 285.000, 191.250],
    ["M9", 285.000, 195.250],
    ["M9", 285.000, 199.250],
    ["M9", 275.000, 183.250],
    ["M9", 275.000, 187.250],
    ["M9", 275.000, 191.250],
    ["M9", 275.000, 195.250],
    ["M9", 275.000, 199.250],
    ["M9", 385.000, 183.250],
    ["M9", 385.000, 187.250],
    ["M9", 385.000, 191.250],
    ["M9", 385.000, 195.250],
    ["M9", 385.000, 199.250],
    ["M9", 375.000, 183.250],
    ["M9", 375.000, 187.250],
    ["M9", 375.000, 191.250],
    ["M9", 375.000, 195.250],
    ["M9", 375.000, 199.250],
    ["M9", 485.000, 183.250],
    ["M9", 485.000, 187.250],
    ["M9", 485.000, 191.250],
    ["M9", 485.000, 195.250],
    ["M9", 485.000, 199.250],
    ["M9", 475.000, 183.250],
    ["M9", 475.000, 187.250],
    ["M9", 475.000, 191.250],
    ["M9", 475.000, 195.250],
    ["M9", 475.000, 199.250],
    ["M9", 35.000, 233.250],
    ["M9", 35.000, 237.250],
    ["M9", 35.000, 241.250],
    ["M9", 35.000, 245.250],
    ["M9", 35.000, 249.250],
    ["M9", 25.000, 233.250],
    ["M9", 25.000, 237.250],
    ["M9", 25.000, 241.250],
    ["M9", 25.000, 245.250],
    ["M9", 25.000, 249.250],
    ["M9", 135.000, 233.250],
    ["M9", 135.000, 237.250],
    ["M9", 135.000, 241.250],
    ["M9", 135.000, 245.250],
    ["M9", 135.000, 249.250],
    ["M9", 125.000, 233.250],
    ["M9", 125.000, 237.250],
    ["M9", 125.000, 241.250],
    ["M9", 125.000, 245.250],
    ["M9", 125.000, 249.250],
    ["M9", 235.000, 233.250],
    ["M9", 235.000, 237.250],
    ["M9", 235.000, 241.250],
    ["M9", 235.000, 245.250],
    ["M9", 235.000, 249.250],
    ["M9", 225.000, 233.250],
    ["M9", 225.000, 237.250],
    ["M9", 225.000, 241.250],
    ["M9", 225.000, 245.250],
    ["M9", 225.000, 249.250],
    ["M9", 335.000, 233.250],
    ["M9", 335.000, 237.250],
    ["M9", 335.000, 241.250],
    ["M9", 335.000, 245.250],
    ["M9", 335.000, 249.250],
    ["M9", 325.000, 233.250],
    ["M9", 325.000, 237.250],
    ["M9", 325.000, 241.250],
    ["M9", 325.000, 245.250],
    ["M9", 325.000, 249.250],
    ["M9", 435.000, 233.250],
    ["M9", 435.000, 237.250],
    ["M9", 435.000, 241.250],
    ["M9", 435.000, 245.250],
    ["M9", 435.000, 249.250],
    ["M9", 425.000, 233.250],
    ["M9", 425.000, 237.250],
    ["M9", 425.000, 241.250],
    ["M9", 425.000, 245.250],
    ["M9", 425.000, 249.250],
    ["M9", 535.000, 233.250],
    ["M9", 535.000, 237.250],
    ["M9", 535.000, 241.250],
    ["M9", 535.000, 245.250],
    ["M9", 535.000, 249.250],
    ["M9", 525.000, 233.250],
    ["M9", 525.000, 237.250],
    ["M9", 525.000, 241.250],
    ["M9", 525.000, 245.250],
    ["M9", 525.000, 249.250],
]
sources.VSS = [
    ["M9", 90.000, 33.250],
    ["M9", 90.000, 37.250],
    ["M9", 90.000, 41.250],
    ["M9", 90.000, 45.250],
    ["M9", 90.000, 49.250],
    ["M9", 80.000, 33.250],
    ["M9", 80.000, 37.250],
    ["M9", 80.000, 41.250],
    ["M9", 80.000, 45.250],
    ["M9", 80.000, 49.250],
    ["M9", 190.000, 33.250],
    ["M9", 190.000, 37.250],
    ["M9", 190.000, 41.250],
    ["M9", 190.000, 45.250],
    ["M9", 190.000, 49.250],
    ["M9", 180.000, 33.250],
    ["M9", 180.000, 37.250],
    ["M9", 180.000, 41.250],
    ["M9", 180.000, 45.250],
    ["M9", 180.000, 49.250],
    ["M9", 290.000, 33.250],
    ["M9", 290.000, 37.250],
    ["M9", 290.000, 41.250],
    ["M9", 290.000, 45.250],
    ["M9", 290.000, 49.250],
    ["M9", 280.000, 33.250],
    ["M9", 280.000, 37.250],
    ["M9", 280.000, 41.250],
    ["M9", 280.000, 45.250],
    ["M9", 280.000, 49.250],
    ["M9", 390.000, 33.250],
    ["M9", 390.000, 37.250],
    ["M9", 390.000, 41.250],
    ["M9", 390.000, 45.250],
    ["M9", 390.000, 49.250],
    ["M9", 380.000, 33.250],
    ["M9", 380.000, 37.250],
    ["M9", 380.000, 41.250],
    ["M9", 380.000, 45.250],
    ["M9", 380.000, 49.250],
    ["M9", 490.000, 33.250],
    ["M9", 490.000, 37.250],
    ["M9", 490.000, 41.250],
    ["M9", 490.000, 45.250],
    ["M9", 490.000, 49.250],
    ["M9", 480.000, 33.250],
    ["M9", 480.000, 37.250],
    ["M9", 480.000, 41.250],
    ["M9", 480.000, 45.250],
    ["M9", 480.000, 49.250],
    ["M9", 40.000, 83.250],
    ["M9", 40.000, 87.250],
    ["M9", 40.000, 91.250],
    ["M9", 40.000, 95.250],
    ["M9", 40.000, 99.250],
    ["M9", 30.000, 83.250],
    ["M9", 30.000, 87.250],
    ["M9", 30.000, 91.250],
    ["M9", 30.000, 95.250],
    ["M9", 30.000, 99.250],
    ["M9", 140.000, 83.250],
    ["M9", 140.000, 87.250],
    ["M9", 140.000, 91.250],
    ["M9", 140.000, 95.250],
    ["M9", 140.000, 99.250],
    ["M9", 130.000, 83.250],
    ["M9", 130.000, 87.250],
    ["M9", 130.000, 91.250],
    ["M9", 130.000, 95.250],
    ["M9", 130.000, 99.250],
    ["M9", 240.000, 83.250],
    ["M9", 240.000, 87.250],
    ["M9", 240.000, 91.250],
    ["M9", 240.000, 95.250],
    ["M9", 240.000, 99.250],
    ["M9", 230.000, 83.250],
    ["M9", 230.000, 87.250],
    ["M9", 230.000, 91.250],
    ["M9", 230.000, 95.250],
    ["M9", 230.000, 99.250],
    ["M9", 340.000, 83.250],
    ["M9", 340.000, 87.250],
    ["M9", 340.000, 91.250],
    ["M9", 340.000, 95.250],
    ["M9", 340.000, 99.250],
    ["M9", 330.000, 83.250],
    ["M9", 330.000, 87.250],
    ["M9", 330.000, 91.250],
    ["M9", 330.000, 95.250],
    ["M9", 330.000, 99.250],
    ["M9", 440.000, 83.250],
    ["M9", 440.000, 87.250],
    ["M9", 440.000, 91.250],
    ["M9", 440.000, 95.250],
    ["M9", 440.000, 99.250],
    ["M9", 430.000, 83.250],
    ["M9", 430.000, 87.250],
    ["M9", 430.000, 91.250],
    ["M9", 430.000, 95.250],
    ["M9", 430.000, 99.250],
    ["M9", 540.000, 83.250],
    ["M9", 540.000, 87.250],
    ["M9", 540.000, 91.250],
    ["M9", 540.000, 95.250],
    ["M9", 540.000, 99.250],
    ["M9", 530.000, 83.250],
    ["M9", 530.000, 87.250],
    ["M9", 530.000, 91.250],
    ["M9", 530.000, 95.250],
    ["M9", 530.000, 99.250],
    ["M9", 90.000, 133.250],
    ["M9", 90.000, 137.250],
    ["M9", 90.000, 141.250],
    ["M9", 90.000, 145.250],
    ["M9", 90.000, 149.250],
    ["M9", 80.000, 133.250],
    ["M9", 80.000, 137.250],
    ["M9", 80.000, 141.250],
    ["M9", 80.000, 145.250],
    ["M9", 80.000, 149.250],
    ["M9", 190.000, 133.250],
    ["M9", 190.000, 137.250],
    ["M9", 190.000, 141.250],
    ["M9", 190.000, 145.250],
    ["M9", 190.000, 149.250],
    ["M9", 180.000, 133.250],
    ["M9", 180.000, 137.250],
    ["M9", 180.000, 141.250],
    ["M9", 180.000, 145.250],
    ["M9", 180.000, 149.250],
    ["M9", 290.000, 133.250],
    ["M9", 290.000, 137.250],
    ["M9", 290.000, 141.250],
    ["M9", 290.000, 145.250],
    ["M9", 290.000, 149.250],
    ["M9", 280.000, 133.250],
    ["M9", 280.000, 137.250],
    ["M9", 280.000, 141.250],
    ["M9", 280.000, 145.250],
    ["M9", 280.000, 149.250],
    ["M9", 390.000, 133.250],
    ["M9", 390.000, 137.250],
    ["M9", 390.000, 141.250],
    ["M9", 390.000, 145.250],
    ["M9", 390.000, 149.250],
    ["M9", 380.000, 133.250],
    ["M9", 380.000, 137.250],
    ["M9", 380.000, 141.250],
    ["M9", 380.000, 145.250],
    ["M9", 380.000, 149.250],
    ["M9", 490.000, 133.250],
    ["M9", 490.000, 137.250],
    ["M9", 490.000, 141.250],
    ["M9", 490.000, 145.250],
    ["M9", 490.000, 149.250],
    ["M9", 480.000, 133.250],
    ["M9", 480.000, 137.250],
    ["M9", 480.000, 141.250],
    ["M9", 480.000, 145.250],
    ["M9", 480.000, 149.250],
    ["M9", 40.000, 183.250],
    ["M9", 40.000, 187.250],
    ["M9", 40.000, 191.250],
    ["M9", 40.000, 195.250],
    ["M9", 40.000, 199.250],
    ["M9", 30.000, 183.250],
    ["M9", 30.000, 187.250],
    ["M9", 30.000, 191.250],
    ["M9", 30.000, 195.250],
    ["M9", 30.000, 199.250],
    ["M9", 140.000, 183.250],
    ["M9", 140.000, 187.250],
    ["M9", 140.000, 191.250],
    ["M9", 140.000, 195.250],
    ["M9", 140.000, 199.250],
    ["M9", 130.000, 183.250],
    ["M9", 130.000, 187.250],
    ["M9", 130.000, 191.250],
    ["M9", 130.000, 195.250],
    ["M9", 130.000, 199.250],
    ["M9", 240.000, 183.250],
    ["M9", 240.000, 187.250],
    ["M9", 240.000, 191.250],
    ["M9", 240.000, 195.250],
    ["M9", 240.000, 199.250],
    ["M9", 230.000, 183.250],
    ["M9", 230.000, 187.250],
    ["M9", 230.000, 191.250],
    ["M9", 230.000, 195.250],
    ["M9", 230.000, 199.250],
    ["M9", 340.000, 183.250],
    ["M9", 340.000, 187.250],
    ["M9", 340.000, 191.250],
    ["M9", 340.000, 195.250],
    ["M9", 340.000, 199.250],
    ["M9", 330.000, 183.250],
    ["M9", 330.000, 187.250],
    ["M9", 330.000, 191.250],
    ["M9", 330.000, 195.250],
    ["M9", 330.000, 199.250],
    ["M9", 440.000, 183.250],
    ["M9", 440.000, 187.250],
    ["M9", 440.000, 191.250],
    ["M9", 440.000, 195.250],
    ["M9", 440.000, 199.250],
    ["M9", 430.000, 183.250],
    ["M9", 430.000, 187.250],
    ["M9", 430.000, 191.250],
    ["M9", 430.000, 195.250],
    ["M9", 430.000, 199.250],
    ["M9", 540.000, 183.250],
    ["M9", 540.000, 187.250],
    ["M9", 540.000, 191.250],
    ["M9", 540.000, 195.250],
    ["M9", 540.000, 199.250],
    ["M9", 530.000, 183.250],
    ["M9", 530.000, 187.250],
    ["M9", 530.000, 191.250],
    ["M9", 530.000, 195.250],
    ["M9", 530.000, 199.250],
    ["M9", 90.000, 233.250],
    ["M9", 90.000, 237.250],
    ["M9", 90.000, 241.250],
    ["M9", 90.000, 245.250],
    ["M9", 90.000, 249.250],
    ["M9", 80.000, 233.250],
    ["M9", 80.000, 237.250],
    ["M9", 80.000, 241.250],
    ["M9", 80.000, 245.250],
    ["M9", 80.000, 249.250],
    ["M9", 190.000, 233.250],
    ["M9", 190.000, 237.250],
    ["M9", 190.000, 241.250],
    ["M9", 190.000, 245.250],
    ["M9", 190.000, 249.250],
    ["M9", 180.000, 233.250],
    ["M9", 180.000, 237.250],
    ["M9", 180.000, 241.250],
    ["M9", 180.000, 245.250],
    ["M9", 180.000, 249.250],
    ["M9", 290.000, 233.250],
    ["M9", 290.000, 237.250],
    ["M9", 290.000, 241.250],
    ["M9", 290.000, 245.250],
    ["M9", 290.000, 249.250],
    ["M9", 280.000, 233.250],
    ["M9", 280.000, 237.250],
    ["M9", 280.000, 241.250],
    ["M9", 280.000, 245.250],
    ["M9", 280.000, 249.250],
    ["M9", 390.000, 233.250],
    ["M9", 390.000, 237.250],
    ["M9", 390.000, 241.250],
    ["M9", 390.000, 245.250],
    ["M9", 390.000, 249.250],
    ["M9", 380.000, 233.250],
    ["M9", 380.000, 237.250],
    ["M9", 380.000, 241.250],
    ["M9", 380.000, 245.250],
    ["M9", 380.000, 249.250],
    ["M9", 490.000, 233.250],
    ["M9", 490.000, 237.250],
    ["M9", 490.000, 241.250],
    ["M9", 490.000, 245.250],
    ["M9", 490.000, 249.250],
    ["M9", 480.000, 233.250],
    ["M9", 480.000, 237.250],
    ["M9", 480.000, 241.250],
    ["M9", 480.000, 245.250],
    ["M9", 480.000, 249.250],
]

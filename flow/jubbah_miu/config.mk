# ----------------------------------------------------------------------
# config.mk    Layout settings of the top level
# ----------------------------------------------------------------------

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
ASAP7_DIR  = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = jubbah_miu
export DESIGN_NICKNAME = jubbah_miu
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

# The slices are hardened apart and enter as their views, so their own
# modules stay out of the top's sources.
SLICE_ONLY_MODULES = miu_slice miu_slice_in miu_subbank miu_slice_ret miu_mbist_slice miu_sram_256x128
TOP_SOURCES       ?= $(REPO_DIR)/rtl/miu_pkg.sv \
                     $(filter-out $(foreach module,miu_pkg $(SLICE_ONLY_MODULES),$(REPO_DIR)/rtl/$(module).sv), \
                        $(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export VERILOG_FILES ?= $(TOP_SOURCES)
export SDC_FILE        = $(REPO_DIR)/constraints/jubbah_miu_func.sdc
SHIFT_SDC_FILE         = $(REPO_DIR)/constraints/jubbah_miu_shift.sdc

export SCAN_ENABLE_FREE = 1

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# Slice views from the slice flow, one Liberty file a corner
SLICE_VIEWS     ?= $(REPO_DIR)/build/miu_slice/views
SLICE_LEF       ?= $(SLICE_VIEWS)/miu_slice.lef
SLICE_SLOW_LIB  ?= $(SLICE_VIEWS)/miu_slice_slow.lib
SLICE_FAST_LIB  ?= $(SLICE_VIEWS)/miu_slice_fast.lib

# The register file's abstract ends its M4 supply bars 48 nm from the
# pins on its west edge, and pins at 0.144 um beside the bar ends have no
# legal access (over 1,100 M4 spacing faults that the router could not
# clear). The layout reads a copy whose bars and M4 obstruction start
# 0.24 um from that edge; the file has no layout of its own to differ.
# The level flow writes the copy (file_lef.py) ahead of its first stage.
FILE_NAMES      = fakeregfile_128x64
FILE_LEF_START  = 0.24
FILE_LEF_DIR    = $(or $(WORK_HOME),$(REPO_DIR)/build/$(DESIGN_NAME))/macros
FILE_LEFS       = $(foreach macro,$(FILE_NAMES),$(FILE_LEF_DIR)/$(macro).lef)
FILE_LIBS       = $(foreach macro,$(FILE_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(FILE_LEFS) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(FILE_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FILE_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FILE_LIBS) $(SLICE_FAST_LIB)

# Registers and clock gates stay LVT, other logic may take SLVT. The
# reset synchronizers and the TAP keep their asynchronous flops.
BARRED_CELLS    = *x1p*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4* \
                  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
SMALL_CELLS     = A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* \
                  NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7*
SYNTH_DONT_USE  = $(BARRED_CELLS) *xp*_ASAP7* SDF*

# The layout may use the hold buffers (HB*xp67), which the platform bars
# with the other small cells. Each scan shift hop needs about 30 ps of
# hold at the fast corner, and one of them takes the place of two or
# three plain buffers.
LAYOUT_DONT_USE = $(BARRED_CELLS) $(SMALL_CELLS)

export NUM_CORES = 4

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# SS corner, LVT first (registers and clock gates), SLVT for the logic,
# then the register files and the slice
ASAP7_SS    = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t
SYNTH_LIBS  = $(foreach vt,LVT SLVT,$(ASAP7_SS)_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_SS)_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_SS)_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_SS)_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
              $(ASAP7_SS)_SEQ_LVT_SS_nldm_220123.lib \
              $(FILE_LIBS) $(SLICE_SLOW_LIB)
SYNTH_LEFS  = $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(ADDITIONAL_LEFS)
SYNTH_KEEP_REGISTERS =
TECH_LEF_FILE        = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/jubbah_miu.v

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Width, spacing, pitch and offset of each strap pair (um). M5 and M6
# run in the band and the channels, M7 to M9 over the whole die. The M9
# offset puts two straps of each rail under every 16 um bump pad of the
# 50 um grid (bumps at x = 32.5 + 50 i on the 565 um die).
export PDN_M5_STRAP = 0.12  0.072 5.4  0.3
export PDN_M6_STRAP = 0.288 0.096 5.4  0.513
export PDN_M7_STRAP = 0.544 0.544 10.8 2.0
export PDN_M8_STRAP = 1.6   3.4   10.0 2.5
export PDN_M9_STRAP = 1.6   3.4   10.0 8.92

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline follows the slice: four slices and five 10 um channels
# across, 2:1. Slices, register files and pins come from the floorplan
# generator.
FLOORPLAN_TARGET_UTIL = 0.54
FLOORPLAN_MARGIN      = 1.08
FLOORPLAN_OUT         = $(WORK_HOME)/plan
PIN_ORDER_FILE        = $(LEVEL_DIR)/north_pin_order.txt
FLOORPLAN_ARGS        = --channel 10 --south-channel 10 --max-channel 12 --pin-order $(PIN_ORDER_FILE) \
                        --m7-strap $(PDN_M7_STRAP) --file-lift 60
-include $(FLOORPLAN_OUT)/floorplan.mk

export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macro_placement.tcl
export FOOTPRINT_TCL       = $(FLOORPLAN_OUT)/pin_placement.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 3.24
export TAPCELL_TCL         = $(LEVEL_DIR)/tapcell.tcl
export TAP_DISTANCE        = 25
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(REPO_DIR)/flow/common/scan_swap.tcl

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The top stitches its own four chains; the slices' chains pass through
# the RTL from their ports. The TAP, the reset synchronizers and the
# divider flop stay plain flops.
export SCAN_CHAINS           = 4
export SCAN_FLOP_SWAP        = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                               DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_EXCLUDE          = u_tap.* *u_*reset*.stage* u_clock_divider.*
export SCAN_SYNC_FIRST_STAGE = *stage1_q*
export SCAN_ENABLE_BUFFER    = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO_DIR)/flow/common/scan_stitch.tcl

# The chains are stitched by location before the clock tree exists, and
# hops between branches of the tree then need hold buffers. After the
# tree, ahead of hold repair, each chain is reordered by clock leaf.
export SCAN_ORDER_TCL        = $(REPO_DIR)/flow/common/scan_order.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree aims at 60 ps on register clock pins at the slow corner and
# holds its own skew to 25 ps, as the slice does, since port registers
# must lie within 30 ps of the mean arrival. The slices stay sinks of the
# tree and are balanced by the insertion delay of their views. The
# register files join the tree after it is built, each on a buffer of
# its own, aimed 5 ps ahead of the registers' median arrival: the tap of
# the tree that leaves the least error after padding, then pad buffers of
# about 15 ps while each brings the pin nearer. Each
# slice's clock pin then gets buffers of about 15 ps each until the
# slice's median register latency meets the top's median.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 25
export TREE_LATE_MASTERS      = $(FILE_NAMES)
export TREE_LATE_BUFFER       = BUFx6f_ASAP7_75t_L
export TREE_LATE_EARLY        = 5
export TREE_LATE_TRIES        = 12
export TREE_LATE_REACH        = 40
export TREE_LATE_STAGE        = 30
export TREE_LATE_PAD          = 15
export TREE_LATE_MAX_PADS     = 4
export SLICE_CLOCK_MEDIAN     = $(SLICE_VIEWS)/miu_slice_slow_clock.txt
export SLICE_CLOCK_EARLY      = 20
export SLICE_CLOCK_STAGE      = 15
export SLICE_CLOCK_MAX_BUFFERS = 6
CTS_EXTRA_INPUTS              = $(SLICE_CLOCK_MEDIAN) $(SCAN_ORDER_TCL)
export PRE_CTS_TCL            = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export CLOCK_WIRE_LAYER       = M5
export HOLD_SLACK_MARGIN      = 10
# Repair keeps 20 ps of setup in hand, so that the margin does not hang
# on which cells the hold repair at the clk inputs happens to move.
export SETUP_SLACK_MARGIN     = 20

# ----------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
# The crossbars gather at the band's centre over the slices' pins, and
# every bus between them runs through the strip above the slices. A low
# density, a site of padding and a stricter routing aim spread them; the
# 3.24 um keep-out above the slices (MACRO_ROWS_HALO_Y) leaves their pin
# escapes and the first horizontal tracks to the wires.
export PLACE_DENSITY          = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.85
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(LEVEL_DIR)/post_resize.tcl
export PRE_FINAL_REPORT_TCL   = $(LEVEL_DIR)/pre_final_report.tcl
IMAGE_SCRIPT                  = $(LEVEL_DIR)/image.tcl

# ----------------------------------------------------------------------
# Routing, fill and stream
# ----------------------------------------------------------------------

# The slices' layout is merged into the top's stream. The register files
# and the slices' sub-bank macros have no layout in the kit.
SLICE_GDS ?= $(REPO_DIR)/build/miu_slice/results/asap7/miu_slice/base/6_final.gds

export ADDITIONAL_GDS               = $(SLICE_GDS)
export GDS_ALLOW_EMPTY              = fake.*
export PRE_GLOBAL_ROUTE_TCL         = $(LEVEL_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS          = 1

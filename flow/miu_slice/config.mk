# ----------------------------------------------------------------------
# config.mk    Layout settings of the slice partition
# ----------------------------------------------------------------------

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
ASAP7_DIR  = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = miu_slice
export DESIGN_NICKNAME = miu_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

SLICE_MODULES  ?= miu_pkg miu_slice miu_slice_in miu_subbank miu_slice_ret miu_mbist_slice miu_mbist_march \
                  miu_mbist_compare miu_sram_256x128 miu_clock_gate
export VERILOG_FILES ?= $(wildcard $(foreach module,$(SLICE_MODULES),$(REPO_DIR)/rtl/$(module).sv))
export SDC_FILE        = $(REPO_DIR)/constraints/miu_slice_func.sdc
SHIFT_SDC_FILE         = $(REPO_DIR)/constraints/miu_slice_shift.sdc

# Scan enable stays free in the flow's timing, so that shift paths get
# hold repair beside the functional ones.
export SCAN_ENABLE_FREE = 1

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

MACRO_NAMES = fakeram_256x128

export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Registers and clock gates stay LVT, other logic may take SLVT. Flops
# without a scan twin are barred, and synthesis bars the scan flops too.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
                  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
SYNTH_DONT_USE  = $(LAYOUT_DONT_USE) SDF*

export NUM_CORES = 4

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# SS corner, LVT first (it gives the registers and clock gates), then
# SLVT for the logic, then the macros, whose views are in other units
ASAP7_SS    = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t
SYNTH_LIBS  = $(foreach vt,LVT SLVT,$(ASAP7_SS)_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_SS)_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_SS)_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_SS)_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
              $(ASAP7_SS)_SEQ_LVT_SS_nldm_220123.lib \
              $(ADDITIONAL_LIBS)
SYNTH_LEFS  = $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(ADDITIONAL_LEFS)
SYNTH_KEEP_REGISTERS =
TECH_LEF_FILE        = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/miu_slice.v

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline, macros and pins come from the floorplan generator
FLOORPLAN_TARGET_UTIL = 0.54
FLOORPLAN_MARGIN      = 2.16
FLOORPLAN_OUT         = $(WORK_HOME)/plan
-include $(FLOORPLAN_OUT)/floorplan.mk

export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macro_placement.tcl
export FOOTPRINT_TCL       = $(FLOORPLAN_OUT)/pin_placement.tcl
export MACRO_PLACE_HALO    = 1.08 0.54
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(REPO_DIR)/flow/common/tapcell.tcl
export TAP_DISTANCE        = 25
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export PDN_M5_STRAP        = 0.12 0.072 5.4 0.3
export PDN_M6_STRAP        = 0.288 0.096 5.4 0.513
export PRE_FLOORPLAN_TCL   = $(REPO_DIR)/flow/common/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(REPO_DIR)/flow/common/scan_swap.tcl

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_CHAINS           = 4
export SCAN_FLOP_SWAP        = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                               DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_EXCLUDE          =
export SCAN_SYNC_FIRST_STAGE =
export SCAN_ENABLE_BUFFER    = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO_DIR)/flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree aims at 60 ps on register clock pins at the slow corner, so
# the typical corner stays inside 60 ps, and holds skew to 25 ps, since
# port registers must lie within 30 ps of the mean arrival.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 25
export PRE_CTS_TCL            = $(REPO_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL           = $(REPO_DIR)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export CLOCK_WIRE_LAYER       = M5

# The macros' inputs need about 50 ps of hold at every corner. The extra
# 10 ps covers hold that reads worse in the top's flat timing.
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------
# Routing, fill and stream
# ----------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export GDS_ALLOW_EMPTY              = fakeram.*
export SKIP_REPORT_METRICS          = 1

# ----------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------

VIEW_CORNERS              = slow typical fast
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
VIEWS_DIR                 = $(WORK_HOME)/views

# ----------------------------------------------------------------------
# flow.mk    Synthesis and layout stages of one level
# ----------------------------------------------------------------------

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO      := $(abspath $(FLOW_DIR)/..)
LEVEL     ?= miu_slice
WORK_HOME ?= $(REPO)/build/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

include $(REPO)/tools/tools.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk

LEVEL_CONFIG = $(FLOW_DIR)/$(LEVEL)/config.mk
RESULTS      = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS      = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS         = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS       = $(WORK_HOME)/stamps
SYNTH_DIR    = $(WORK_HOME)/synth

export FLOW_HOME WORK_HOME

# ORFS runs each stage on the layout tool. DONT_USE_CELLS goes on its
# command line, since the platform's settings overwrite it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LEVEL_CONFIG) \
       WORK_HOME=$(WORK_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
       DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

.PHONY: all synth plan floorplan place check image check-floorplan check-floorplan-fail check-fail equiv clean FORCE
all: place check image

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes: its key holds
# their sums and settings, and is rewritten only when that text differs.
# $(call stage-key,STAGE,FILES,SETTINGS,AFTER)
define stage-key
$(STAMPS)/$(1).key: FORCE | $(foreach stage,$(4),$(STAMPS)/$(stage).done)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(sort $(2)) | sed 's|$(REPO)/||; s|$(WORK_HOME)/||'; echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_INPUTS  = $(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(SYNTH_LIBS)
$(eval $(call stage-key,synth,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(SYNTH_KEEP_REGISTERS) $(SYNTH_EFFORT) $(TOOL_THREADS)))

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(call synth-recipe,$(DESIGN_NAME),$(VERILOG_FILES),$(SDC_FILE),$(SYNTH_LIBS),$(SYNTH_DONT_USE),$(SYNTH_NETLIST),$(SYNTH_DIR),$(SYNTH_DIR)/stages)
	$(ORFS) do-yosys do-1_synth > $(SYNTH_DIR)/orfs_synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/orfs_synth.log; exit 1; }
	@touch $@

synth: $(STAMPS)/synth.done

# ----------------------------------------------------------------------
# Floorplan plan: outline, macros and pins
# ----------------------------------------------------------------------

PLAN_SCRIPT = $(FLOW_DIR)/$(LEVEL)/floorplan.py
$(eval $(call stage-key,plan,$(SYNTH_NETLIST) $(PLAN_SCRIPT) $(SYNTH_LEFS),$(FLOORPLAN_TARGET_UTIL) $(FLOORPLAN_MARGIN) $(FLOORPLAN_ARGS) $(SCAN_FLOP_SWAP) $(PDN_M5_STRAP),synth))

$(STAMPS)/plan.done: $(STAMPS)/plan.key
	$(PYTHON) $(PLAN_SCRIPT) --netlist $(SYNTH_NETLIST) --lef $(SYNTH_LEFS) --out $(FLOORPLAN_OUT) \
	    --utilization $(FLOORPLAN_TARGET_UTIL) --margin $(FLOORPLAN_MARGIN) --tap-distance $(TAP_DISTANCE) \
	    --scan-swap $(SCAN_FLOP_SWAP) --strap $(PDN_M5_STRAP) $(FLOORPLAN_ARGS)
	@touch $@

plan: $(STAMPS)/plan.done

# ----------------------------------------------------------------------
# Floorplan: outline, scan swap, macros, taps, grid
# ----------------------------------------------------------------------

FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb $(FLOORPLAN_OUT)/floorplan.mk $(MACRO_PLACEMENT_TCL) $(FOOTPRINT_TCL) \
                   $(POST_FLOORPLAN_TCL) $(TAPCELL_TCL) $(PDN_TCL) $(LEVEL_CONFIG)
$(eval $(call stage-key,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_DONT_USE),plan))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	$(ORFS) do-floorplan
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_report.tcl RUN_LOG_NAME_STEM=2_report \
	    STAGE_DB=2_floorplan.odb STAGE_SDC=2_floorplan.sdc STAGE_NAME=2_floorplan > /dev/null
	@touch $@

floorplan: $(STAMPS)/floorplan.done

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Global placement, with the scan chains stitched after a first quick
# placement, then the checks that stop the flow.
GLOBAL_PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_DIR)/common/stage_report.tcl
$(eval $(call stage-key,global_place,$(GLOBAL_PLACE_INPUTS),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(SCAN_CHAINS),floorplan))

$(STAMPS)/global_place.done: $(STAMPS)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_report.tcl RUN_LOG_NAME_STEM=3_3_report \
	    STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc STAGE_NAME=3_3_place_gp STAGE_CHECK=1 > /dev/null
	$(MAKE) -f $(FLOW_DIR)/flow.mk LEVEL=$(LEVEL) check
	@touch $@

# Sizing, repair and legal placement
PLACE_INPUTS = $(RESULTS)/3_3_place_gp.odb
$(eval $(call stage-key,place,$(PLACE_INPUTS),$(LAYOUT_DONT_USE),global_place))

$(STAMPS)/place.done: $(STAMPS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_report.tcl RUN_LOG_NAME_STEM=3_report \
	    STAGE_DB=3_place.odb STAGE_SDC=3_place.sdc STAGE_NAME=3_place > /dev/null
	$(PYTHON) $(REPO)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def --level $(LEVEL) \
	    --config $(LEVEL_CONFIG) --lef $(SYNTH_LEFS) --pin-order-file '$(PIN_ORDER_FILE)'
	@touch $@

place: $(STAMPS)/place.done

# ----------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------

# Faults found by the stage report, and constraint commands that named
# nothing in synthesis or in any layout step so far
check:
	@cat $(REPORTS)/3_3_place_gp_checks.rpt
	@! grep -q '^FAIL' $(REPORTS)/3_3_place_gp_checks.rpt
	@if grep -h 'SDC-002\|STA-0[0-9]*.*not found\|STA-0[0-9]*.*does nothing' $(SYNTH_DIR)/synth.log $(LOGS)/*.log; then \
	    echo "constraints that match nothing"; exit 1; fi

check-floorplan:
	$(PYTHON) $(REPO)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def --level $(LEVEL) \
	    --config $(LEVEL_CONFIG) --lef $(SYNTH_LEFS) --pin-order-file '$(PIN_ORDER_FILE)'

# The check must fail on a wrong setting (signals to M7) and on a wrong
# layout (the west macro turned with its pins to the core edge).
BAD_DEF = $(REPO)/build/flow_scratch/$(LEVEL)_macro_turned.def

check-floorplan-fail:
	! $(PYTHON) $(REPO)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def --level $(LEVEL) \
	    --config $(LEVEL_CONFIG) --config $(REPO)/tests/cases/$(LEVEL)_route_m7.mk --lef $(SYNTH_LEFS)
	mkdir -p $(dir $(BAD_DEF))
	sed '0,/fakeram_256x128 + FIXED ( \([0-9]*\) \([0-9]*\) ) FN/s//fakeram_256x128 + FIXED ( \1 \2 ) N/' \
	    $(RESULTS)/3_place.def > $(BAD_DEF)
	! $(PYTHON) $(REPO)/scripts/check_floorplan.py --def $(BAD_DEF) --level $(LEVEL) \
	    --config $(LEVEL_CONFIG) --lef $(SYNTH_LEFS)

# The flow must stop at global placement on a constraint that names
# nothing, here an output delay on a port that the slice lacks.
FAIL_HOME = $(REPO)/build/flow_scratch/$(LEVEL)_unmatched

check-fail:
	mkdir -p $(FAIL_HOME)
	sed '$$a set_output_delay -clock clk 100 [get_ports no_such_port]' $(SDC_FILE) > $(FAIL_HOME)/unmatched.sdc
	! $(MAKE) -f $(FLOW_DIR)/flow.mk LEVEL=$(LEVEL) WORK_HOME=$(FAIL_HOME) SDC_FILE=$(FAIL_HOME)/unmatched.sdc \
	    $(FAIL_HOME)/stamps/global_place.done > $(FAIL_HOME)/run.log 2>&1
	grep -m2 'no_such_port' $(FAIL_HOME)/run.log

# ----------------------------------------------------------------------
# Picture and equivalence
# ----------------------------------------------------------------------

IMAGE = $(WORK_HOME)/$(LEVEL)_placed.png

image: $(IMAGE)

$(IMAGE): $(STAMPS)/place.done $(FLOW_DIR)/common/image.tcl
	cd $(WORK_HOME) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$@ \
	    IMAGE_LEFS='$(TECH_LEF_FILE) $(SYNTH_LEFS)' openroad -no_init -no_splash -exit $(FLOW_DIR)/common/image.tcl \
	    > $(WORK_HOME)/image.log 2>&1 || { tail -20 $(WORK_HOME)/image.log; exit 1; }

equiv: $(STAMPS)/synth.done
	$(call equiv-recipe,$(DESIGN_NAME),$(VERILOG_FILES),$(SYNTH_LIBS),,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(WORK_HOME)/equiv,,)

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects \
	    $(STAMPS) $(SYNTH_DIR) $(FLOORPLAN_OUT)

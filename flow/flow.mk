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

# View settings of a level may stand apart from config.mk, whose sum keys
# the floorplan, so that adding them does not redo a routed layout.
-include $(FLOW_DIR)/$(LEVEL)/views.mk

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

.PHONY: all macro-lefs synth plan floorplan place cts global_route route finish gds-stamp-fail views check image image-routed check-floorplan check-floorplan-fail check-fail check-fail-endpoint check-fail-macro \
        check-fail-supply check-fail-all early signoff macro-power-views check-macro-power \
        check-macro-power-fail equiv equiv-placed clean FORCE
all: place check image

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes: its key holds
# their sums and settings, and is rewritten only when that text differs.
# Paths are kept relative to the checkout, so that a checkout in another
# folder reuses the stages.
# $(call stage-key,STAGE,FILES,SETTINGS,AFTER)
define stage-key
$(STAMPS)/$(1).key: FORCE | $(FILE_LEFS) $(foreach stage,$(4),$(STAMPS)/$(stage).done)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(sort $(2)); echo '$(strip $(3))'; } | sed 's|$(REPO)/||g; s|$(WORK_HOME)/||g' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# ----------------------------------------------------------------------
# Macro abstracts of the level
# ----------------------------------------------------------------------

# The top reads its own copy of the register file's LEF (FILE_LEFS).
# Every stage key waits for the copy, since every stage from synthesis
# on reads it, and the stages that start from a database of another
# home (ECO, spares) ask for it with macro-lefs.
ifneq ($(FILE_LEFS),)
FILE_LEF_SCRIPT = $(FLOW_DIR)/$(LEVEL)/file_lef.py

$(FILE_LEFS): $(FILE_LEF_DIR)/%.lef: $(ASAP7_DIR)/lef/%.lef $(FILE_LEF_SCRIPT)
	$(PYTHON) $(FILE_LEF_SCRIPT) --start $(FILE_LEF_START) --lef $< --out $@
	@touch $@
endif

macro-lefs: $(FILE_LEFS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_INPUTS  = $(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(SYNTH_LIBS) $(FILE_LEFS)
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
$(eval $(call stage-key,plan,$(SYNTH_NETLIST) $(PLAN_SCRIPT) $(SYNTH_LEFS) $(PIN_ORDER_FILE),$(FLOORPLAN_TARGET_UTIL) $(FLOORPLAN_MARGIN) $(FLOORPLAN_ARGS) $(SCAN_FLOP_SWAP) $(PDN_M5_STRAP),synth))

$(STAMPS)/plan.done: $(STAMPS)/plan.key
	$(PYTHON) $(PLAN_SCRIPT) --netlist $(SYNTH_NETLIST) --lef $(SYNTH_LEFS) --out $(FLOORPLAN_OUT) \
	    --utilization $(FLOORPLAN_TARGET_UTIL) --margin $(FLOORPLAN_MARGIN) --tap-distance $(TAP_DISTANCE) \
	    --scan-swap $(SCAN_FLOP_SWAP) --strap $(PDN_M5_STRAP) $(FLOORPLAN_ARGS)
	@touch $@

plan: $(STAMPS)/plan.done

# ----------------------------------------------------------------------
# Floorplan: outline, scan swap, macros, taps, grid
# ----------------------------------------------------------------------

FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOORPLAN_OUT)/floorplan.mk $(MACRO_PLACEMENT_TCL) $(FOOTPRINT_TCL) \
                   $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(TAPCELL_TCL) $(PDN_TCL) $(LEVEL_CONFIG)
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
GLOBAL_PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_DIR)/common/stage_report.tcl
$(eval $(call stage-key,global_place,$(GLOBAL_PLACE_INPUTS),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(SCAN_CHAINS),floorplan))

$(STAMPS)/global_place.done: $(STAMPS)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_report.tcl RUN_LOG_NAME_STEM=3_3_report \
	    STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc STAGE_NAME=3_3_place_gp STAGE_CHECK=1 > /dev/null
	$(MAKE) -f $(FLOW_DIR)/flow.mk LEVEL=$(LEVEL) check
	@touch $@

# Sizing, repair and legal placement
PLACE_INPUTS = $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc $(POST_RESIZE_TCL)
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
# Stage report after the tree
# ----------------------------------------------------------------------

# $(call stage-report,STAGE,DATABASE,SDC,PARASITICS)
define stage-report
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report \
	    STAGE_DB=$(2) STAGE_SDC=$(3) STAGE_NAME=$(1) STAGE_TREE=1 STAGE_PARASITICS=$(4) \
	    STAGE_SPEF=6_final.spef > /dev/null
	@cat $(REPORTS)/$(1)_summary.rpt $(REPORTS)/$(1)_clock.rpt | grep -v '^$$' | head -12
endef

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CONSTRAINTS_SDC) $(CTS_EXTRA_INPUTS)
$(eval $(call stage-key,cts,$(CTS_INPUTS),$(CTS_ARGS) $(HOLD_SLACK_MARGIN) $(SETUP_SLACK_MARGIN) $(CLOCK_WIRE_LAYER),place))

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(ORFS) do-cts
	$(call stage-report,4_cts,4_cts.odb,4_cts.sdc,placement)
	@touch $@

cts: $(STAMPS)/cts.done

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global routing stops on overflow; its congestion report stays in the
# reports folder for a look at the map.
GLOBAL_ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(eval $(call stage-key,global_route,$(GLOBAL_ROUTE_INPUTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENT) $(MAX_REPAIR_ANTENNAS_ITER_GRT),cts))

$(STAMPS)/global_route.done: $(STAMPS)/global_route.key
	$(ORFS) do-5_1_grt
	$(call stage-report,5_1_grt,5_1_grt.odb,5_1_grt.sdc,global_route)
	@touch $@

global_route: $(STAMPS)/global_route.done

ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc
$(eval $(call stage-key,route,$(ROUTE_INPUTS),$(MAX_REPAIR_ANTENNAS_ITER_DRT) $(FILL_CELLS),global_route))

$(STAMPS)/route.done: $(STAMPS)/route.key
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

route: $(STAMPS)/route.done

# ----------------------------------------------------------------------
# Final database, parasitics and stream
# ----------------------------------------------------------------------

# The stream writer dates the library and each cell with the wall clock.
# The dates are fixed after each write, so that the same layout gives
# the same bytes and sign-off's record of the stream stays valid.
GDS_STAMP = $(PYTHON) $(REPO)/scripts/gds_stamp.py

FINISH_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(PRE_FINAL_REPORT_TCL)
$(eval $(call stage-key,finish,$(FINISH_INPUTS),$(GDS_ALLOW_EMPTY),route))

$(STAMPS)/finish.done: $(STAMPS)/finish.key
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(GDS_STAMP) $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds
	$(call stage-report,6_final,6_final.odb,6_final.sdc,extracted)
	@touch $@

finish: $(STAMPS)/finish.done

# The stamp must refuse a file that is not a stream (the level's DEF)
# and a stream cut short, and leave both as they were.
STAMP_FAULT = $(REPO)/build/flow_scratch/$(LEVEL)_stamp

gds-stamp-fail:
	rm -rf $(STAMP_FAULT) && mkdir -p $(STAMP_FAULT)
	head -c 100000 $(RESULTS)/6_final.def > $(STAMP_FAULT)/def.gds
	head -c 100000 $(RESULTS)/6_final.gds > $(STAMP_FAULT)/cut.gds
	cp $(STAMP_FAULT)/def.gds $(STAMP_FAULT)/def.gds.before
	cp $(STAMP_FAULT)/cut.gds $(STAMP_FAULT)/cut.gds.before
	! $(GDS_STAMP) $(STAMP_FAULT)/def.gds
	! $(GDS_STAMP) $(STAMP_FAULT)/cut.gds
	cmp $(STAMP_FAULT)/def.gds $(STAMP_FAULT)/def.gds.before
	cmp $(STAMP_FAULT)/cut.gds $(STAMP_FAULT)/cut.gds.before

# ----------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------

# One Liberty view a corner, each written in a session with only that
# corner loaded, from constraints without port drivers, and the
# abstract LEF.
VIEW_SDC = $(VIEWS_DIR)/$(DESIGN_NAME)_views.sdc

$(eval $(call stage-key,views,$(RESULTS)/6_final.odb $(CONSTRAINTS_SDC) $(FLOW_DIR)/common/views.tcl $(VIEW_INPUTS),$(VIEW_CORNERS),finish))

$(STAMPS)/views.done: $(STAMPS)/views.key
	mkdir -p $(VIEWS_DIR)
	grep -v '^ *set_driving_cell' $(CONSTRAINTS_SDC) > $(VIEW_SDC)
	for corner in $(VIEW_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        CORNERS=$$corner VIEW_CORNER=$$corner VIEW_LEF_CORNER=$(firstword $(VIEW_CORNERS)) \
	        VIEW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR) > /dev/null || exit 1; \
	done
	@ls -l $(VIEWS_DIR)
	@touch $@

views: $(STAMPS)/views.done

# ----------------------------------------------------------------------
# Macro views for sign-off power
# ----------------------------------------------------------------------

# Copies of the macros' Liberty with zero energy and leakage, so that
# the power that sign-off adds for each macro is its whole power.
MACRO_POWER_DIR   = $(WORK_HOME)/macros
MACRO_POWER_LIBS  = $(foreach lib,$(ADDITIONAL_LIBS),$(MACRO_POWER_DIR)/$(basename $(notdir $(lib)))_no_power.lib)

$(MACRO_POWER_DIR)/%_no_power.lib: $(REPO)/scripts/macro_power_lib.py
	$(PYTHON) $(REPO)/scripts/macro_power_lib.py --lib $(filter %/$*.lib,$(ADDITIONAL_LIBS)) --out $@

macro-power-views: $(MACRO_POWER_LIBS)

# ----------------------------------------------------------------------
# Whole sign-off and the macro power check
# ----------------------------------------------------------------------

SIGNOFF_OUT ?= build/$(LEVEL)/signoff

signoff: finish views macro-power-views
	cd $(REPO) && $(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) --out $(SIGNOFF_OUT) \
	    > $(WORK_HOME)/signoff.log 2>&1; status=$$?; cat $(WORK_HOME)/signoff.log; exit $$status

check-macro-power:
	cd $(REPO) && $(PYTHON) scripts/check_macro_power.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	    --config $(SIGNOFF_CONFIG)

# The check must fail on a report in which one macro still draws the
# kit's own Liberty power on top of the added figure.
BAD_POWER = $(REPO)/build/flow_scratch/$(LEVEL)_instances_kit_power.tsv

check-macro-power-fail:
	mkdir -p $(dir $(BAD_POWER))
	awk -F '\t' -v OFS='\t' '!done && $$2 ~ /^fake/ { $$3 = 0.0031; $$6 = $$6 + 0.0031; done = 1 } 1' \
	    $(REPO)/$(SIGNOFF_OUT)/power/instances.tsv > $(BAD_POWER)
	! $(PYTHON) $(REPO)/scripts/check_macro_power.py --instances $(BAD_POWER) --config $(REPO)/$(SIGNOFF_CONFIG)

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
# Early sign-off on the placed design
# ----------------------------------------------------------------------

# Constraints and taps of the placed DEF, in every mode and corner. The
# sign-off command empties its output folder, so each run has its own.
SIGNOFF_EXE    ?= signoff
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
EARLY_OUT      ?= build/$(LEVEL)/signoff_early

early: $(STAMPS)/place.done
	cd $(REPO) && $(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) --early $(RESULTS)/3_place.def \
	    --out $(EARLY_OUT) > $(WORK_HOME)/early.log 2>&1; status=$$?; cat $(WORK_HOME)/early.log; exit $$status

# ----------------------------------------------------------------------
# Planted faults at global placement
# ----------------------------------------------------------------------

# Each target copies the global placement into a scratch home with one
# known fault, reruns the stage checks there, and expects them to stop
# with the fault's message.
FAULT_HOME    = $(REPO)/build/flow_scratch/$(LEVEL)_$(1)
FAULT_RESULTS = $(call FAULT_HOME,$(1))/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
FAULT_ORFS    = $(ORFS) WORK_HOME=$(call FAULT_HOME,$(1)) FLOORPLAN_OUT=$(FLOORPLAN_OUT)

# $(call fault-copy,NAME)
define fault-copy
	rm -rf $(call FAULT_HOME,$(1))
	mkdir -p $(call FAULT_RESULTS,$(1))
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_3_place_gp.odb $(call FAULT_RESULTS,$(1))/
endef

# $(call fault-plant,NAME,FAULT)
define fault-plant
	$(call FAULT_ORFS,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/plant_fault.tcl RUN_LOG_NAME_STEM=plant_fault \
	    PLANT_FAULT=$(2) PLANT_SOURCE=$(RESULTS)/3_3_place_gp.odb PLANT_STAGE=3_3_place_gp > /dev/null
endef

# $(call fault-check,NAME,MESSAGE)
define fault-check
	$(call FAULT_ORFS,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/stage_report.tcl RUN_LOG_NAME_STEM=3_3_report \
	    STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc STAGE_NAME=3_3_place_gp STAGE_CHECK=1 > /dev/null
	! $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk LEVEL=$(LEVEL) WORK_HOME=$(call FAULT_HOME,$(1)) \
	    FLOORPLAN_OUT=$(FLOORPLAN_OUT) check > $(call FAULT_HOME,$(1))/check.log 2>&1
	grep -m3 '$(2)' $(call FAULT_HOME,$(1))/check.log | cut -c1-200
endef

# An output left without its delay
check-fail-endpoint: $(STAMPS)/global_place.done
	$(call fault-copy,endpoint)
	grep -v 'set_output_delay.*credit_queue' $(RESULTS)/2_floorplan.sdc > $(call FAULT_RESULTS,endpoint)/2_floorplan.sdc
	$(call fault-check,endpoint,unconstrained endpoints)

# Two macros overlapping
check-fail-macro: $(STAMPS)/global_place.done
	$(call fault-copy,macro)
	$(call fault-plant,macro,macro)
	$(call fault-check,macro,overlap)

# A logic cell with its power pin off the grid
check-fail-supply: $(STAMPS)/global_place.done
	$(call fault-copy,supply)
	$(call fault-plant,supply,supply)
	$(call fault-check,supply,is not on a POWER net)

check-fail-all: check-fail check-fail-endpoint check-fail-macro check-fail-supply

# ----------------------------------------------------------------------
# Picture and equivalence
# ----------------------------------------------------------------------

IMAGE        = $(WORK_HOME)/$(LEVEL)_placed.png
IMAGE_SCRIPT ?= $(FLOW_DIR)/common/image.tcl

image: $(IMAGE)

$(IMAGE): $(STAMPS)/place.done $(IMAGE_SCRIPT)
	cd $(WORK_HOME) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$@ \
	    IMAGE_CONGESTION_PNG=$(WORK_HOME)/$(LEVEL)_congestion.png \
	    IMAGE_LEFS='$(TECH_LEF_FILE) $(SYNTH_LEFS)' openroad -no_init -no_splash -exit $(IMAGE_SCRIPT) \
	    > $(WORK_HOME)/image.log 2>&1 || { tail -20 $(WORK_HOME)/image.log; exit 1; }

IMAGE_ROUTED = $(WORK_HOME)/$(LEVEL)_routed.png

image-routed: $(IMAGE_ROUTED)

$(IMAGE_ROUTED): $(STAMPS)/finish.done $(IMAGE_SCRIPT)
	cd $(WORK_HOME) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_PNG=$@ \
	    IMAGE_CONGESTION_PNG=$(WORK_HOME)/$(LEVEL)_routed_congestion.png \
	    IMAGE_LEFS='$(TECH_LEF_FILE) $(SYNTH_LEFS)' openroad -no_init -no_splash -exit $(IMAGE_SCRIPT) \
	    > $(WORK_HOME)/image_routed.log 2>&1 || { tail -20 $(WORK_HOME)/image_routed.log; exit 1; }

equiv: $(STAMPS)/synth.done
	$(call equiv-recipe,$(DESIGN_NAME),$(VERILOG_FILES),$(SYNTH_LIBS),,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(WORK_HOME)/equiv,,)

# The stitched, placed netlist against the RTL, in mission mode. The
# scan outputs are driven 0 in the RTL, so both sides lose them.
SCAN_OUT_PORTS ?= scan_out
PLACED_NETLIST  = $(RESULTS)/3_place_equiv.v

equiv-placed: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/equiv_netlist.tcl RUN_LOG_NAME_STEM=3_equiv_netlist \
	    EQUIV_STAGE=3_place EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_REMOVED_PORTS='$(addsuffix *,$(SCAN_OUT_PORTS))' > /dev/null
	$(call equiv-recipe,$(DESIGN_NAME),$(VERILOG_FILES),$(SYNTH_LIBS),,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(WORK_HOME)/equiv_placed,$(SCAN_OUT_PORTS),scan_en: 0)

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects \
	    $(STAMPS) $(SYNTH_DIR) $(FLOORPLAN_OUT)

# ----------------------------------------------------------------------
# metal.mk    Metal-only change of the top on its spare cells
# ----------------------------------------------------------------------

METAL_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3

ifndef PNR_SCRIPT
include $(METAL_REPO)/tools/tools.mk
endif

METAL_BUILD   ?= $(METAL_REPO)/build/eco_metal
METAL_SOURCES  = $(METAL_BUILD)/src
METAL_HOME    ?= $(METAL_REPO)/build/jubbah_miu_metal
METAL_RESULTS  = $(METAL_HOME)/results/asap7/jubbah_miu/base
METAL_REPORTS  = $(METAL_HOME)/reports/asap7/jubbah_miu/base
METAL_LOGS     = $(METAL_HOME)/logs/asap7/jubbah_miu/base
METAL_STAMPS   = $(METAL_HOME)/stamps
METAL_CONFIG   = signoff/jubbah_miu_metal.toml
GDS_STAMP     ?= $(PYTHON) $(METAL_REPO)/scripts/gds_stamp.py

# Release 1.3's patch set, then the STATUS.axil_error patch set
METAL_PATCHES ?= $(ECO_PATCHES) $(METAL_REPO)/eco/axil_error/rtl.patch $(METAL_REPO)/eco/axil_error/bench.patch \
                 $(METAL_REPO)/eco/axil_error/model.patch

.PHONY: metal-sources metal-synth metal-netlist-diff

# The change's bench test on the final netlist, with delays at both
# corners, beside the TAP and MBIST runs
METAL_GATESIM_RUNS = $(foreach corner,slow fast,--run axil_error $(corner) +test=axil_error)

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

metal-sources:
	rm -rf $(METAL_BUILD)/src.new && mkdir -p $(METAL_BUILD)/src.new
	cd $(METAL_REPO) && cp -r $(ECO_TREES) $(METAL_BUILD)/src.new/
	for patch in $(METAL_PATCHES); do \
	    patch -p1 -s -N -d $(METAL_BUILD)/src.new < $$patch || { echo "METAL FAIL: $$patch does not apply"; exit 1; }; \
	done
	rm -rf $(METAL_SOURCES) && mv $(METAL_BUILD)/src.new $(METAL_SOURCES)

# ----------------------------------------------------------------------
# Patched RTL, synthesized as the reference for equivalence and for the
# netlist difference that sizes the change
# ----------------------------------------------------------------------

METAL_FLOW        = $(MAKE) --no-print-directory -f $(METAL_REPO)/flow/flow.mk LEVEL=jubbah_miu WORK_HOME=$(METAL_HOME)
METAL_TOP_SOURCES = $(patsubst $(ECO_SOURCES)/%,$(METAL_SOURCES)/%,$(ECO_TOP_SOURCES))

metal-synth: metal-sources
	$(METAL_FLOW) TOP_SOURCES='$(METAL_TOP_SOURCES)' synth

metal-netlist-diff: metal-synth
	$(PYTHON) $(METAL_REPO)/scripts/netlist_diff.py --before $(ECO_HOME)/synth/jubbah_miu.v \
	    --after $(METAL_HOME)/synth/jubbah_miu.v --cone u_axil_regs.axil_error_q u_axil_regs.write_error_clear_q \
	    | tee $(METAL_HOME)/netlist_diff.txt

# ----------------------------------------------------------------------
# Metal-only change on the routed top of release 1.4
# ----------------------------------------------------------------------

# The change is stated on the start database, mapped onto free spares,
# made by reconnection, and only the changed nets are routed, in a
# scratch session in which every other net's wiring is held. The
# router's wiring is then copied into the changed database.
METAL_START      = $(SPARE_RESULTS_jubbah_miu)
METAL_SPARE_LIST = $(SPARE_REPORTS_jubbah_miu)/spare_cells.rpt
METAL_SCRIPT     = $(METAL_REPO)/flow/jubbah_miu/metal_axil_error.tcl
METAL_ROUTE      = $(METAL_REPO)/flow/jubbah_miu/metal_route.tcl
METAL_FINISH     = $(METAL_REPO)/flow/jubbah_miu/metal_finish.tcl
METAL_MAPPING    = $(METAL_REPO)/scripts/spare_mapping.py
METAL_LEFS       = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SPARE_HOME_miu_slice)/views/miu_slice.lef

# Routing layers of the change, the fewest that route it clean
# (Specification, section 15.4)
METAL_BOTTOM_LAYER ?= M2
METAL_TOP_LAYER    ?= M3

# Layers of the pin access over a used spare, whose wires give way
METAL_ACCESS_LAYERS ?= M1 M2


METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(METAL_REPO)/flow/jubbah_miu/config.mk WORK_HOME=$(METAL_HOME) \
             OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) $(SPARE_TOP_SLICE)
METAL_RUN  = $(METAL_ORFS) run METAL_PLAN=$(METAL_HOME)/metal_plan.txt \
             METAL_ASSIGNMENT=$(METAL_HOME)/metal_assignment.tsv METAL_CHANGED=$(METAL_HOME)/metal_changed.txt \
             METAL_WIRES=$(METAL_HOME)/metal_wires.txt METAL_NEIGHBOURS=$(METAL_HOME)/metal_neighbours.txt \
             METAL_CHANGES=$(METAL_REPORTS)/metal_changes.rpt METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) \
             METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_ACCESS_LAYERS='$(METAL_ACCESS_LAYERS)'

METAL_LAYOUT_INPUTS = $(METAL_START)/6_final.odb $(METAL_START)/6_final.sdc $(METAL_START)/6_final.def \
                      $(METAL_SPARE_LIST) $(METAL_SCRIPT) $(METAL_ROUTE) $(METAL_FINISH) $(METAL_MAPPING) \
                      $(METAL_REPO)/scripts/check_spares.py

.PHONY: metal-plan metal-layout metal-views metal

# $(call metal-session,SCRIPT,LOG,SETTINGS)
define metal-session
	$(METAL_RUN) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null \
	    || { tail -30 $(METAL_LOGS)/$(2).log; exit 1; }
endef

# The change stated on the start database, mapped onto its spares and
# made: the mapping report and the lists of nets to route are the
# prediction that the routing is held to.
$(METAL_STAMPS)/plan.key: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(METAL_LAYOUT_INPUTS); echo '$(TOOL_THREADS) $(METAL_ACCESS_LAYERS)'; } | sed 's|$(METAL_REPO)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal plan: inputs changed"; fi

$(METAL_STAMPS)/plan.done: $(METAL_STAMPS)/plan.key
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	$(MAKE) --no-print-directory -f $(METAL_REPO)/flow/flow.mk LEVEL=jubbah_miu WORK_HOME=$(METAL_HOME) macro-lefs
	cp $(METAL_START)/6_final.odb $(METAL_RESULTS)/6_0_metal_start.odb
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_0_metal_start.sdc
	$(call metal-session,$(METAL_SCRIPT),6_0_metal_plan,METAL_PHASE=plan)
	$(PYTHON) $(METAL_MAPPING) --level top-metal --lef $(METAL_LEFS) --def $(METAL_START)/6_final.def \
	    --list $(METAL_SPARE_LIST) --plan $(METAL_HOME)/metal_plan.txt \
	    --assignment $(METAL_HOME)/metal_assignment.tsv --out $(METAL_HOME)/metal_mapping.txt
	$(call metal-session,$(METAL_SCRIPT),6_0_metal_apply,METAL_PHASE=apply)
	grep -h '^METAL APPLY' $(METAL_LOGS)/6_0_metal_apply.log
	@touch $@

metal-plan: $(METAL_STAMPS)/plan.done

$(METAL_STAMPS)/layout.key: $(METAL_STAMPS)/plan.done
	@{ cat $(METAL_STAMPS)/plan.key; echo '$(METAL_BOTTOM_LAYER) $(METAL_TOP_LAYER)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal layout: inputs changed"; fi

$(METAL_STAMPS)/layout.done: $(METAL_STAMPS)/layout.key
	rm -f $(METAL_REPORTS)/metal_route_drc.rpt
	$(call metal-session,$(METAL_ROUTE),6_0_metal_route,METAL_EDIT_DEF=$(METAL_RESULTS)/6_0_metal_edit.def)
	$(call metal-session,$(METAL_FINISH),6_0_metal_finish,)
	grep -h '^METAL ' $(METAL_LOGS)/6_0_metal_route.log $(METAL_LOGS)/6_0_metal_finish.log
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report do-gds
	$(GDS_STAMP) $(METAL_RESULTS)/6_1_merged.gds $(METAL_RESULTS)/6_final.gds
	$(METAL_ORFS) run RUN_SCRIPT=$(METAL_REPO)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=6_final_report \
	    STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=6_final STAGE_TREE=1 STAGE_PARASITICS=extracted \
	    STAGE_SPEF=6_final.spef > /dev/null
	@cat $(METAL_REPORTS)/6_final_summary.rpt $(METAL_REPORTS)/6_final_clock.rpt | grep -v '^$$' | head -12
	@touch $@

metal-layout: $(METAL_STAMPS)/layout.done

# The level flow's view stage on the changed database, with its order on
# the flow's finish stage cut, as for the spare stages
metal-views: metal-layout
	$(MAKE) --no-print-directory -f $(METAL_REPO)/flow/flow.mk LEVEL=jubbah_miu WORK_HOME=$(METAL_HOME) $(SPARE_TOP_SLICE) \
	    -o $(METAL_HOME)/stamps/finish.done views

metal: metal-synth metal-layout metal-views

# ----------------------------------------------------------------------
# The change against its prediction, after sign-off
# ----------------------------------------------------------------------

METAL_SIGNOFF_OUT ?= $(METAL_REPO)/build/signoff/jubbah_miu_metal

.PHONY: metal-compare
metal-compare:
	$(PYTHON) $(METAL_REPO)/scripts/metal_compare.py --mapping $(METAL_HOME)/metal_mapping.txt \
	    --changed $(METAL_HOME)/metal_changed.txt --neighbours $(METAL_HOME)/metal_neighbours.txt \
	    --changes $(METAL_REPORTS)/metal_changes.rpt --wires $(METAL_HOME)/metal_wires.txt \
	    --report $(METAL_SIGNOFF_OUT)/report.json --out $(METAL_HOME)/metal_compare.txt

# Checks of the change: the spare coverage with the used spares, the
# layers that the change respins, and the change against its prediction
.PHONY: metal-checks
metal-checks: check-spares-metal check-spares-fail-metal gds-layers gds-layers-fail metal-compare

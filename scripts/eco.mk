# ----------------------------------------------------------------------
# eco.mk    Functional ECO of the top on its release 1.2 database
# ----------------------------------------------------------------------

ECO_REPO    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3

ifndef PNR_SCRIPT
include $(ECO_REPO)/tools/tools.mk
endif
ECO_BUILD   ?= $(ECO_REPO)/build/eco
ECO_SOURCES  = $(ECO_BUILD)/src
ECO_HOME    ?= $(ECO_REPO)/build/jubbah_miu_eco
ECO_RESULTS  = $(ECO_HOME)/results/asap7/jubbah_miu/base
ECO_REPORTS  = $(ECO_HOME)/reports/asap7/jubbah_miu/base
ECO_LOGS     = $(ECO_HOME)/logs/asap7/jubbah_miu/base
ECO_STAMPS   = $(ECO_HOME)/stamps
ECO_CONFIG   = signoff/jubbah_miu_eco.toml

# Fixed dates in each stream written, as in the level flow
GDS_STAMP   ?= $(PYTHON) $(ECO_REPO)/scripts/gds_stamp.py

# The frozen top of release 1.2, which the ECO starts from
FROZEN_RESULTS = $(ECO_REPO)/build/jubbah_miu/results/asap7/jubbah_miu/base

ECO_PATCHES ?= $(ECO_REPO)/eco/rtl.patch $(ECO_REPO)/eco/bench.patch $(ECO_REPO)/eco/model.patch
ECO_TREES   = rtl tb model tests

.PHONY: eco-sources eco-synth eco-layout eco-views eco eco-netlist-diff

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The frozen trees are copied and patched afresh each time. Stages that
# read the copy are keyed on its content, so they are not redone for
# nothing.
eco-sources:
	rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new
	cd $(ECO_REPO) && cp -r $(ECO_TREES) $(ECO_BUILD)/src.new/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N -d $(ECO_BUILD)/src.new < $$patch || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	rm -rf $(ECO_SOURCES) && mv $(ECO_BUILD)/src.new $(ECO_SOURCES)

# ----------------------------------------------------------------------
# Patched RTL, synthesized as the reference for equivalence
# ----------------------------------------------------------------------

ECO_FLOW        = $(MAKE) --no-print-directory -f $(ECO_REPO)/flow/flow.mk LEVEL=jubbah_miu WORK_HOME=$(ECO_HOME)
# The top's sources as its layout settings list them, from the copy
ECO_SLICE_ONLY  = miu_slice miu_slice_in miu_subbank miu_slice_ret miu_mbist_slice miu_sram_256x128
ECO_TOP_SOURCES = $(ECO_SOURCES)/rtl/miu_pkg.sv \
                  $(patsubst $(ECO_REPO)/rtl/%,$(ECO_SOURCES)/rtl/%, \
                      $(filter-out $(foreach module,miu_pkg $(ECO_SLICE_ONLY),$(ECO_REPO)/rtl/$(module).sv), \
                          $(sort $(wildcard $(ECO_REPO)/rtl/*.sv))))

eco-synth: eco-sources
	$(ECO_FLOW) TOP_SOURCES='$(ECO_TOP_SOURCES)' synth

# ----------------------------------------------------------------------
# Layout change on the routed top of release 1.2
# ----------------------------------------------------------------------

# The stage reruns when the content of its inputs changes, as the
# flow's stages do.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ECO_REPO)/flow/jubbah_miu/config.mk WORK_HOME=$(ECO_HOME) \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)
ECO_SCRIPT        = $(ECO_REPO)/flow/jubbah_miu/eco_status_clear.tcl
ECO_LAYOUT_INPUTS = $(FROZEN_RESULTS)/6_final.odb $(FROZEN_RESULTS)/6_final.sdc $(ECO_SCRIPT)

$(ECO_STAMPS)/layout.key: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(ECO_LAYOUT_INPUTS); echo '$(TOOL_THREADS)'; } | sed 's|$(ECO_REPO)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO layout: inputs changed"; fi

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.key
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_FLOW) macro-lefs
	cp $(FROZEN_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_start.odb
	cp $(FROZEN_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco ECO_START_STEM=6_0_eco_start > /dev/null \
	    || { tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(FROZEN_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	$(GDS_STAMP) $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_REPO)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=6_final_report \
	    STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=6_final STAGE_TREE=1 STAGE_PARASITICS=extracted \
	    STAGE_SPEF=6_final.spef > /dev/null
	@cat $(ECO_REPORTS)/6_final_summary.rpt $(ECO_REPORTS)/6_final_clock.rpt | grep -v '^$$' | head -12
	@touch $@

eco-layout: $(ECO_STAMPS)/layout.done

FORCE:

# ----------------------------------------------------------------------
# Views of the changed top
# ----------------------------------------------------------------------

# The flow's view stage runs on the ECO's database. Its order on the
# frozen flow's finish stage is cut, since that database is this one's
# start, not its source.
eco-views: $(ECO_STAMPS)/layout.done
	$(ECO_FLOW) -o $(ECO_STAMPS)/finish.done views

eco: eco-synth eco-layout eco-views

# ----------------------------------------------------------------------
# Size of the change in the synthesized netlists
# ----------------------------------------------------------------------

eco-netlist-diff: eco-synth
	$(PYTHON) $(ECO_REPO)/scripts/netlist_diff.py --before $(ECO_REPO)/build/jubbah_miu/synth/jubbah_miu.v \
	    --after $(ECO_HOME)/synth/jubbah_miu.v | tee $(ECO_HOME)/netlist_diff.txt

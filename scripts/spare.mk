# ----------------------------------------------------------------------
# spare.mk    Spare clusters in the base layers of both levels, added to
#             their routed databases (release 1.4; Jubbah-MIU
#             Specification, section 14)
# ----------------------------------------------------------------------

SPARE_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3

ifndef PNR_SCRIPT
include $(SPARE_REPO)/tools/tools.mk
endif

SPARE_SCRIPT = $(SPARE_REPO)/flow/common/spare_cells.tcl
SPARE_MIX    = $(SPARE_REPO)/flow/common/spare_mix.txt
SPARE_PLAN   = $(SPARE_REPO)/scripts/spare_plan.py
SPARE_TIES   = $(SPARE_REPO)/scripts/spare_ties.py
GDS_STAMP   ?= $(PYTHON) $(SPARE_REPO)/scripts/gds_stamp.py

# Tie levels come from the typical LVT views of the kit
SPARE_LIB    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t
SPARE_LIBS   = $(SPARE_LIB)_AO_LVT_TT_nldm_211120.lib.gz $(SPARE_LIB)_OA_LVT_TT_nldm_211120.lib.gz \
               $(SPARE_LIB)_SIMPLE_LVT_TT_nldm_211120.lib.gz $(SPARE_LIB)_INVBUF_LVT_TT_nldm_220122.lib.gz \
               $(SPARE_LIB)_SEQ_LVT_TT_nldm_220123.lib
SPARE_LEFS   = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Start databases: release 1.2's slice and release 1.3's top
SPARE_START_miu_slice  = $(SPARE_REPO)/build/miu_slice/results/asap7/miu_slice/base
SPARE_START_jubbah_miu = $(SPARE_REPO)/build/jubbah_miu_eco/results/asap7/jubbah_miu/base

SPARE_HOME_miu_slice   = $(SPARE_REPO)/build/miu_slice_spare
SPARE_HOME_jubbah_miu  = $(SPARE_REPO)/build/jubbah_miu_spare
SPARE_RESULTS_miu_slice  = $(SPARE_HOME_miu_slice)/results/asap7/miu_slice/base
SPARE_RESULTS_jubbah_miu = $(SPARE_HOME_jubbah_miu)/results/asap7/jubbah_miu/base
SPARE_REPORTS_miu_slice  = $(SPARE_HOME_miu_slice)/reports/asap7/miu_slice/base
SPARE_REPORTS_jubbah_miu = $(SPARE_HOME_jubbah_miu)/reports/asap7/jubbah_miu/base

# The stated distance from every logic cell to a whole cluster, the
# allowance for a cluster's own extent, and the count aimed at, as a share
# of the level's logic cells (Specification, sections 14.3 and 14.4)
SPARE_DISTANCE_miu_slice  = 25
SPARE_DISTANCE_jubbah_miu = 45
SPARE_SPREAD              = 5
SPARE_TARGET_PCT          = 2.7

# The top's stages read the slice with spares: its views and its stream
SPARE_TOP_SLICE = SLICE_VIEWS=$(SPARE_HOME_miu_slice)/views \
                  SLICE_GDS=$(SPARE_RESULTS_miu_slice)/6_final.gds
SPARE_EXTRA_miu_slice  =
SPARE_EXTRA_jubbah_miu = $(SPARE_TOP_SLICE)

.PHONY: spare-slice spare-top spare-views-slice spare-views-top spare

# $(call spare-stage,LEVEL)
define spare-stage
SPARE_ORFS_$(1) = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$(SPARE_REPO)/flow/$(1)/config.mk WORK_HOME=$$(SPARE_HOME_$(1)) \
    OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(TOOL_THREADS) $$(SPARE_EXTRA_$(1))
SPARE_INPUTS_$(1) = $$(SPARE_START_$(1))/6_final.odb $$(SPARE_START_$(1))/6_final.sdc \
    $$(SPARE_START_$(1))/6_final.def $$(SPARE_SCRIPT) $$(SPARE_MIX) $$(SPARE_PLAN) $$(SPARE_TIES) \
    $$(if $$(filter jubbah_miu,$(1)),$$(SPARE_RESULTS_miu_slice)/6_final.gds $$(SPARE_HOME_miu_slice)/views/miu_slice.lef \
        $$(SPARE_HOME_miu_slice)/views/miu_slice_slow.lib $$(SPARE_HOME_miu_slice)/views/miu_slice_fast.lib)

$$(SPARE_HOME_$(1))/stamps/layout.key: FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $$(SPARE_INPUTS_$(1)); echo '$$(TOOL_THREADS) $$(SPARE_DISTANCE_$(1)) $$(SPARE_SPREAD) $$(SPARE_TARGET_PCT)'; } | sed 's|$$(SPARE_REPO)/||g' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "spare stage of $(1): inputs changed"; fi

$$(SPARE_HOME_$(1))/stamps/layout.done: $$(SPARE_HOME_$(1))/stamps/layout.key
	mkdir -p $$(SPARE_RESULTS_$(1)) $$(SPARE_REPORTS_$(1))
	$$(SPARE_FLOW) LEVEL=$(1) WORK_HOME=$$(SPARE_HOME_$(1)) macro-lefs
	$$(PYTHON) $$(SPARE_TIES) --mix $$(SPARE_MIX) --libs $$(SPARE_LIBS) --out $$(SPARE_HOME_$(1))/spare_ties.tsv
	$$(PYTHON) $$(SPARE_PLAN) --def $$(SPARE_START_$(1))/6_final.def --lef $$(SPARE_LEFS) --mix $$(SPARE_MIX) \
	    --ties $$(SPARE_HOME_$(1))/spare_ties.tsv --distance $$(SPARE_DISTANCE_$(1)) --spread $$(SPARE_SPREAD) \
	    --target-pct $$(SPARE_TARGET_PCT) --out $$(SPARE_HOME_$(1))/spare_plan.tsv
	cp $$(SPARE_START_$(1))/6_final.odb $$(SPARE_RESULTS_$(1))/6_0_spare_start.odb
	cp $$(SPARE_START_$(1))/6_final.sdc $$(SPARE_RESULTS_$(1))/6_0_spare_start.sdc
	$$(SPARE_ORFS_$(1)) run RUN_SCRIPT=$$(SPARE_SCRIPT) RUN_LOG_NAME_STEM=6_0_spare SPARE_START_STEM=6_0_spare_start \
	    SPARE_PLAN=$$(SPARE_HOME_$(1))/spare_plan.tsv SPARE_MIX=$$(SPARE_MIX) SPARE_TIES=$$(SPARE_HOME_$(1))/spare_ties.tsv > /dev/null \
	    || { tail -30 $$(SPARE_HOME_$(1))/logs/asap7/$(1)/base/6_0_spare.log; exit 1; }
	grep -q '^SPARE STAGE:' $$(SPARE_HOME_$(1))/logs/asap7/$(1)/base/6_0_spare.log
	cp $$(SPARE_START_$(1))/6_final.sdc $$(SPARE_RESULTS_$(1))/6_final.sdc
	$$(SPARE_ORFS_$(1)) do-6_report do-gds
	$$(GDS_STAMP) $$(SPARE_RESULTS_$(1))/6_1_merged.gds $$(SPARE_RESULTS_$(1))/6_final.gds
	$$(SPARE_ORFS_$(1)) run RUN_SCRIPT=$$(SPARE_REPO)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=6_final_report \
	    STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=6_final STAGE_TREE=1 STAGE_PARASITICS=extracted \
	    STAGE_SPEF=6_final.spef > /dev/null
	@grep '^SPARE STAGE:' $$(SPARE_HOME_$(1))/logs/asap7/$(1)/base/6_0_spare.log
	@cat $$(SPARE_REPORTS_$(1))/6_final_summary.rpt $$(SPARE_REPORTS_$(1))/6_final_clock.rpt | grep -v '^$$$$' | head -12
	@touch $$@
endef

$(eval $(call spare-stage,miu_slice))
$(eval $(call spare-stage,jubbah_miu))

SPARE_FLOW = $(MAKE) --no-print-directory -f $(SPARE_REPO)/flow/flow.mk

spare-slice: $(SPARE_HOME_miu_slice)/stamps/layout.done

# The level flow's view stage runs on the database with spares; its
# order on the flow's finish stage is cut, as for the ECO.
spare-views-slice: spare-slice
	$(SPARE_FLOW) LEVEL=miu_slice WORK_HOME=$(SPARE_HOME_miu_slice) -o $(SPARE_HOME_miu_slice)/stamps/finish.done views

spare-top: spare-views-slice $(SPARE_HOME_jubbah_miu)/stamps/layout.done

spare-views-top: spare-top
	$(SPARE_FLOW) LEVEL=jubbah_miu WORK_HOME=$(SPARE_HOME_jubbah_miu) $(SPARE_TOP_SLICE) \
	    -o $(SPARE_HOME_jubbah_miu)/stamps/finish.done views

spare: spare-views-slice spare-views-top

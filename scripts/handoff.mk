# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels, held pin order
# ----------------------------------------------------------------------

HANDOFF_DIR     ?= $(CHECKS_REPO)/build/handoff
HANDOFF_SCRATCH ?= $(CHECKS_REPO)/build/handoff_scratch
HANDOFF          = $(PYTHON) $(CHECKS_DIR)/handoff.py
HANDOFF_FLOW     = $(MAKE) --no-print-directory -f $(CHECKS_REPO)/flow/flow.mk

.PHONY: handoff handoff-slice handoff-top handoff-fail pin-order-doc \
        check-pin-order check-pin-order-placed check-pin-order-fail check-pin-order-placed-fail

handoff: handoff-slice handoff-top

# ----------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS  = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Hand-off corners and the sign-off corner of each
HANDOFF_CORNERS = slow typical fast
SIGNOFF_CORNER_slow    = SS
SIGNOFF_CORNER_typical = TT
SIGNOFF_CORNER_fast    = FF
HANDOFF_MODES   = func shift
HANDOFF_TIMING_LIBS = $(foreach corner,SS TT FF,$(filter $(TIMING_LIB_DIR)/%,$(call kit-libs,$(corner),$(TIMING_LIB_DIR))))

# $(call handoff-libs,LEVEL,CORNER): Liberty of a timing run, with the
# sequential cells' copies that time gated registers, as sign-off does
handoff-libs = $(call kit-libs,$(SIGNOFF_CORNER_$(2)),$(TIMING_LIB_DIR)) $(HANDOFF_MACRO_LIBS_$(1)) \
               $(if $(filter jubbah_miu,$(1)),$(HANDOFF_DIR)/miu_slice/miu_slice_$(2).lib)
HANDOFF_MACRO_LIBS_miu_slice  = $(filter %/fakeram_256x128.lib,$(MACRO_LIBS))
HANDOFF_MACRO_LIBS_jubbah_miu = $(filter %/fakeregfile_128x64.lib,$(MACRO_LIBS))

HANDOFF_SIGNOFF_miu_slice  ?= $(SLICE_SIGNOFF)
HANDOFF_SIGNOFF_jubbah_miu ?= $(TOP_SIGNOFF)
HANDOFF_RESULTS_miu_slice  ?= $(CHECKS_REPO)/build/miu_slice/results/asap7/miu_slice/base
HANDOFF_RESULTS_jubbah_miu ?= $(CHECKS_REPO)/build/jubbah_miu/results/asap7/jubbah_miu/base
HANDOFF_VIEWS_miu_slice    ?= $(CHECKS_REPO)/build/miu_slice/views
HANDOFF_VIEWS_jubbah_miu   ?= $(CHECKS_REPO)/build/jubbah_miu/views

# Each level's views come from its flow. An ECO of the top gives its own
# command, which builds them from the changed database.
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_FLOW) LEVEL=miu_slice views
HANDOFF_TOP_VIEWS   ?= $(HANDOFF_FLOW) LEVEL=jubbah_miu views
HANDOFF_VIEWS_TARGET_miu_slice  = $(HANDOFF_SLICE_VIEWS)
HANDOFF_VIEWS_TARGET_jubbah_miu = $(HANDOFF_TOP_VIEWS)

# The top's load links its netlist against the slice's hand-off views
# and the register files' LEF that its layout read.
HANDOFF_LEFS_miu_slice     = $(KIT_LEFS) $(ASAP7_DIR)/lef/fakeram_256x128.lef
HANDOFF_LEFS_jubbah_miu    = $(KIT_LEFS) $(CHECKS_REPO)/build/jubbah_miu/macros/fakeregfile_128x64.lef \
                             $(HANDOFF_DIR)/miu_slice/miu_slice.lef
HANDOFF_BLOCKS_miu_slice   =
HANDOFF_BLOCKS_jubbah_miu  = miu_slice 4
HANDOFF_GDS_BLOCKS_miu_slice  =
HANDOFF_GDS_BLOCKS_jubbah_miu = --block miu_slice:4:$(HANDOFF_RESULTS_miu_slice)/6_final.def:$(HANDOFF_DIR)/miu_slice/miu_slice.gds

# Files that sign-off must have read for its parasitics and netlist to
# belong to this database
HANDOFF_MATCH_miu_slice    = $(HANDOFF_RESULTS_miu_slice)/6_final.def $(HANDOFF_RESULTS_miu_slice)/6_final.gds
HANDOFF_MATCH_jubbah_miu   = $(HANDOFF_RESULTS_jubbah_miu)/6_final.def $(HANDOFF_RESULTS_jubbah_miu)/6_final.gds \
                             $(HANDOFF_RESULTS_miu_slice)/6_final.gds $(HANDOFF_VIEWS_miu_slice)/miu_slice.lef \
                             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_miu_slice)/miu_slice_$(corner).lib)

# Sign-off extracts once and gives every corner the same parasitics.
# Only unloaded port bits and tie outputs are left without them (49 of
# 55,052 nets at the top), where a SPEF of another layout misses most.
# The spares' open outputs, which have no wire, are counted apart.
HANDOFF_MAX_UNANNOTATED = 0.005

# ----------------------------------------------------------------------
# Recipes of one level
# ----------------------------------------------------------------------

# $(call handoff-session,SCRIPT,LOG,VARIABLES)
define handoff-session
	env $(3) $(PNR_SCRIPT) $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
endef

# $(call handoff-views,LEVEL): copies of the database's stream, views,
# netlist and parasitics, after the sign-off run is seen to match them
define handoff-views
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_SCRATCH)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/ir $(HANDOFF_SCRATCH)/$(1)
	$(HANDOFF) signoff-match --report $(HANDOFF_SIGNOFF_$(1))/report.json --root $(CHECKS_REPO) \
	    --input $(HANDOFF_MATCH_$(1))
	cp $(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(HANDOFF_SIGNOFF_$(1))/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_VIEWS_$(1))/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/ || exit 1; \
	done
	cp $(HANDOFF_SIGNOFF_$(1))/parasitics/SS.spef $(HANDOFF_DIR)/$(1)/$(1)_slow.spef
	cp $(HANDOFF_SIGNOFF_$(1))/parasitics/TT.spef $(HANDOFF_DIR)/$(1)/$(1)_typical.spef
	cp $(HANDOFF_SIGNOFF_$(1))/parasitics/FF.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef
endef

# $(call handoff-sdc,LEVEL,MODE): the mode's constraints resolved on the
# final netlist at the slow corner
define handoff-sdc
	$(call handoff-session,$(CHECKS_DIR)/handoff_sdc.tcl,$(HANDOFF_SCRATCH)/$(1)/sdc_$(2).log, \
	    HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_LIBS='$(call handoff-libs,$(1),slow)' \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef \
	    HANDOFF_MODE=$(2) HANDOFF_SOURCE_SDC=$(CHECKS_REPO)/constraints/$(1)_$(2).sdc \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc)
endef

# $(call handoff-read,LEVEL): each view read back once by the tool that
# takes it. The LEF and Liberty of each corner are linked under a wrapper
# as the level above links them, the netlist, constraints and parasitics
# are timed, and the stream is opened in the layout viewer's module.
define handoff-read
	printf 'module handoff_wrapper ();\n  $(1) u_block ();\nendmodule\n' > $(HANDOFF_SCRATCH)/$(1)/wrapper.v
	for corner in $(HANDOFF_CORNERS); do \
	    env HANDOFF_LEFS='$(firstword $(KIT_LEFS)) $(HANDOFF_DIR)/$(1)/$(1).lef' \
	        HANDOFF_LIBS=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib HANDOFF_NETLIST=$(HANDOFF_SCRATCH)/$(1)/wrapper.v \
	        HANDOFF_TOP=handoff_wrapper HANDOFF_BLOCKS='$(1) 1' HANDOFF_LABEL="$(1) $$corner" \
	        $(PNR_SCRIPT) $(CHECKS_DIR)/handoff_load.tcl > $(HANDOFF_SCRATCH)/$(1)/view_$$corner.log 2>&1 \
	        || { tail -5 $(HANDOFF_SCRATCH)/$(1)/view_$$corner.log; exit 1; }; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
	$(call handoff-session,$(CHECKS_DIR)/handoff_load.tcl,$(HANDOFF_SCRATCH)/$(1)/timing_$(corner)_$(mode).log, \
	    HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_LIBS='$(call handoff-libs,$(1),$(corner))' \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_TOP=$(1) HANDOFF_BLOCKS='$(HANDOFF_BLOCKS_$(1))' \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef \
	    HANDOFF_MAX_UNANNOTATED=$(HANDOFF_MAX_UNANNOTATED) HANDOFF_LABEL='$(1) $(corner) $(mode)')))
	$(PYTHON) $(CHECKS_DIR)/check_gds.py --gds $(HANDOFF_DIR)/$(1)/$(1).gds --top $(1) \
	    --def $(HANDOFF_RESULTS_$(1))/6_final.def $(HANDOFF_GDS_BLOCKS_$(1)) > $(HANDOFF_SCRATCH)/$(1)/gds.log 2>&1 \
	    || { cat $(HANDOFF_SCRATCH)/$(1)/gds.log; exit 1; }
	$(HANDOFF) logs --log $(HANDOFF_SCRATCH)/$(1)/sdc_*.log --allow $(PNR_READBACK_WARNINGS) --result "HANDOFF constraints" \
	    > $(HANDOFF_SCRATCH)/$(1)/readback.txt
	$(HANDOFF) logs --log $(HANDOFF_SCRATCH)/$(1)/view_*.log --allow $(PNR_READBACK_WARNINGS) \
	    >> $(HANDOFF_SCRATCH)/$(1)/readback.txt
	$(HANDOFF) logs --log $(HANDOFF_SCRATCH)/$(1)/timing_*.log --allow $(PNR_READBACK_WARNINGS) \
	    >> $(HANDOFF_SCRATCH)/$(1)/readback.txt
	$(HANDOFF) logs --log $(HANDOFF_SCRATCH)/$(1)/gds.log --result "GDS " >> $(HANDOFF_SCRATCH)/$(1)/readback.txt
	cp $(HANDOFF_SCRATCH)/$(1)/readback.txt $(HANDOFF_DIR)/$(1)/readback.txt
	cat $(HANDOFF_DIR)/$(1)/readback.txt
endef

# $(call handoff-items,LEVEL): each view of the manifest and its source
handoff-items = \
    "$(1).gds=$(HANDOFF_RESULTS_$(1))/6_final.gds$(if $(HANDOFF_BLOCKS_$(1)), (merged with the slice's 6_final.gds))" \
    "$(1).lef=$(HANDOFF_VIEWS_$(1))/$(1).lef (views of 6_final.odb)" \
    $(foreach corner,$(HANDOFF_CORNERS),"$(1)_$(corner).lib=$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib (views of 6_final.odb)") \
    "$(1).v=$(HANDOFF_SIGNOFF_$(1))/layout/final.v (sign-off's netlist of 6_final.def)" \
    $(foreach corner,$(HANDOFF_CORNERS),"$(1)_$(corner).spef=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(corner)).spef (sign-off's extraction)") \
    $(foreach mode,$(HANDOFF_MODES),"$(1)_$(mode).sdc=constraints/$(1)_$(mode).sdc (resolved on $(1).v with $(1)_slow.spef)") \
    $(foreach rail,VDD VSS,"ir/$(1)_$(rail).png=$(HANDOFF_SIGNOFF_$(1))/ir/$(rail).voltage.csv (sign-off's IR drop at 1.25 times)" \
        "ir/$(1)_$(rail).csv=$(HANDOFF_SIGNOFF_$(1))/ir/$(rail).voltage.csv (sign-off's IR drop at 1.25 times)") \
    "ir/$(1)_ir.txt=IR map check of $(HANDOFF_SIGNOFF_$(1))/ir" \
    "readback.txt=read-back of the views above" \
    $(if $(filter jubbah_miu,$(1)),"pin_order.rst=$(TOP_RESULTS)/6_final.def (pin table, equal to doc/pin_order.rst)")

# $(call handoff-manifest,LEVEL,IR_TARGET)
define handoff-manifest
	$(MAKE) -s --no-print-directory $(2) IR_MAPS=$(HANDOFF_DIR)/$(1)/ir SLICE_SIGNOFF=$(SLICE_SIGNOFF) \
	    TOP_SIGNOFF=$(TOP_SIGNOFF) > $(HANDOFF_DIR)/$(1)/ir/$(1)_ir.txt || { cat $(HANDOFF_DIR)/$(1)/ir/$(1)_ir.txt; exit 1; }
	cat $(HANDOFF_DIR)/$(1)/ir/$(1)_ir.txt
	$(HANDOFF) manifest --level $(1) --dir $(HANDOFF_DIR)/$(1) --root $(CHECKS_REPO) \
	    --database $(HANDOFF_RESULTS_$(1))/6_final.odb --report $(HANDOFF_SIGNOFF_$(1))/report.json \
	    $(if $(HANDOFF_ORIGIN_$(1)),--origin '$(HANDOFF_ORIGIN_$(1))') --item $(call handoff-items,$(1))
endef

# ----------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------

# $(call handoff-level,LEVEL,IR_TARGET)
define handoff-level
	$(HANDOFF_VIEWS_TARGET_$(1))
	$(call handoff-views,$(1))
	$(foreach mode,$(HANDOFF_MODES),
	$(call handoff-sdc,$(1),$(mode)))
	$(call handoff-read,$(1))
	$(if $(filter jubbah_miu,$(1)),$(handoff-pin-order))
	$(call handoff-manifest,$(1),$(2))
endef

# The pin table of the final DEF goes with the top's views, and the copy
# in doc/ must be that same table.
define handoff-pin-order
	$(PIN_ORDER) --def $(HANDOFF_RESULTS_jubbah_miu)/6_final.def --doc $(HANDOFF_DIR)/jubbah_miu/pin_order.rst
	cmp $(HANDOFF_DIR)/jubbah_miu/pin_order.rst $(PIN_ORDER_DOC) || \
	    { echo "HANDOFF FAIL: $(PIN_ORDER_DOC) is not the table of the final DEF, run make pin-order-doc"; exit 1; }
endef

# Each level's stages are brought up to date by their content stamps, so
# a database whose inputs changed is rebuilt before its views are taken.
handoff-slice: $(HANDOFF_TIMING_LIBS)
	$(call handoff-level,miu_slice,check-ir-slice)

handoff-top: handoff-slice $(HANDOFF_TIMING_LIBS)
	$(call handoff-level,jubbah_miu,check-ir-top)

# The read-back must fail on the slice's views with one LEF pin renamed,
# with the stream cut to half its length, and the manifest on a folder
# without the netlist.
HANDOFF_FAULT = $(HANDOFF_SCRATCH)/faults

handoff-fail:
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	sed 's/^  PIN mbist_done$$/  PIN mbist_finished/; s/^  END mbist_done$$/  END mbist_finished/' \
	    $(HANDOFF_DIR)/miu_slice/miu_slice.lef > $(HANDOFF_FAULT)/miu_slice.lef
	! cmp -s $(HANDOFF_DIR)/miu_slice/miu_slice.lef $(HANDOFF_FAULT)/miu_slice.lef
	! env HANDOFF_LEFS='$(firstword $(KIT_LEFS)) $(HANDOFF_FAULT)/miu_slice.lef' \
	    HANDOFF_LIBS=$(HANDOFF_DIR)/miu_slice/miu_slice_slow.lib HANDOFF_NETLIST=$(HANDOFF_SCRATCH)/miu_slice/wrapper.v \
	    HANDOFF_TOP=handoff_wrapper HANDOFF_BLOCKS='miu_slice 1' HANDOFF_LABEL='renamed LEF pin' \
	    $(PNR_SCRIPT) $(CHECKS_DIR)/handoff_load.tcl > $(HANDOFF_FAULT)/lef.log 2>&1
	grep "pins differ" $(HANDOFF_FAULT)/lef.log
	head -c $$(($$(stat -c %s $(HANDOFF_DIR)/miu_slice/miu_slice.gds) / 2)) $(HANDOFF_DIR)/miu_slice/miu_slice.gds \
	    > $(HANDOFF_FAULT)/miu_slice.gds
	! $(PYTHON) $(CHECKS_DIR)/check_gds.py --gds $(HANDOFF_FAULT)/miu_slice.gds --top miu_slice \
	    --def $(HANDOFF_RESULTS_miu_slice)/6_final.def > $(HANDOFF_FAULT)/gds.log 2>&1
	grep "GDS FAIL" $(HANDOFF_FAULT)/gds.log
	cp -r $(HANDOFF_DIR)/miu_slice $(HANDOFF_FAULT)/views
	rm $(HANDOFF_FAULT)/views/miu_slice.v $(HANDOFF_FAULT)/views/manifest.txt
	! $(HANDOFF) manifest --level miu_slice --dir $(HANDOFF_FAULT)/views --root $(CHECKS_REPO) \
	    --database $(HANDOFF_RESULTS_miu_slice)/6_final.odb --report $(SLICE_SIGNOFF)/report.json \
	    --item $(call handoff-items,miu_slice) \
	    > $(HANDOFF_FAULT)/manifest.log
	grep "missing view" $(HANDOFF_FAULT)/manifest.log

# ----------------------------------------------------------------------
# Held pin order of the top
# ----------------------------------------------------------------------

TOP_RESULTS    = $(HANDOFF_RESULTS_jubbah_miu)
# The placed check reads the level flow's placement, which the later
# stages of a release keep
PLACED_TOP_RESULTS ?= $(CHECKS_REPO)/build/jubbah_miu/results/asap7/jubbah_miu/base
PIN_ORDER      = $(PYTHON) $(CHECKS_DIR)/pin_order.py --order $(CHECKS_REPO)/flow/jubbah_miu/north_pin_order.txt \
                 --floorplan $(CHECKS_REPO)/flow/jubbah_miu/floorplan.py
PIN_ORDER_DOC  = $(CHECKS_REPO)/doc/pin_order.rst
PIN_SWAP_DEF   = $(HANDOFF_SCRATCH)/jubbah_miu_pins_swapped.def

check-pin-order:
	$(PIN_ORDER) --def $(TOP_RESULTS)/6_final.def

check-pin-order-placed:
	$(PIN_ORDER) --def $(PLACED_TOP_RESULTS)/3_place.def

# The check must fail on a DEF in which the first two M5 pins of the
# north edge have traded places.
# $(call pin-order-fail,DEF)
define pin-order-fail
	mkdir -p $(HANDOFF_SCRATCH)
	sed '/^PINS/,/^END PINS/{s/- wr_data\[0\] + NET wr_data\[0\] /- SWAPPED + NET SWAPPED /; \
	    s/- wr_data\[1\] + NET wr_data\[1\] /- wr_data[0] + NET wr_data[0] /; s/SWAPPED/wr_data[1]/g}' \
	    $(1) > $(PIN_SWAP_DEF)
	! cmp -s $(1) $(PIN_SWAP_DEF)
	! $(PIN_ORDER) --def $(PIN_SWAP_DEF) > $(PIN_SWAP_DEF).log
	grep -F "first difference at position 1: wr_data[1] where wr_data[0] is held" $(PIN_SWAP_DEF).log
endef

check-pin-order-fail:
	$(call pin-order-fail,$(TOP_RESULTS)/6_final.def)

check-pin-order-placed-fail:
	$(call pin-order-fail,$(PLACED_TOP_RESULTS)/3_place.def)

# The pin table of the document comes from the final DEF
pin-order-doc:
	$(PIN_ORDER) --def $(TOP_RESULTS)/6_final.def --doc $(PIN_ORDER_DOC)

# ----------------------------------------------------------------------
# spare_checks.mk    Spare cluster checks and mapping of both levels
# ----------------------------------------------------------------------

SPARE_CHECKS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPARE_CHECKS_REPO  := $(abspath $(SPARE_CHECKS_DIR)/..)
CHECKS_BUILD       ?= $(SPARE_CHECKS_REPO)/build/checks
SPARE_CHECKS_BUILD ?= $(CHECKS_BUILD)/spares
SPARE_CHECKS_FAULT  = $(SPARE_CHECKS_BUILD)/faults
PYTHON             ?= python3
FLOW_HOME          ?= /opt/orfs/flow

.PHONY: check-spares check-spares-slice check-spares-top check-spares-fail \
        check-spares-fail-slice check-spares-fail-top spare-mapping \
        check-spares-metal check-spares-fail-metal check-spares-fail-metal-base check-spares-fail-metal-change

check-spares: check-spares-slice check-spares-top

check-spares-fail: check-spares-fail-slice check-spares-fail-top

# ======================================================================
# Inputs: the routed databases with spares, and the kit
# ======================================================================

SPARE_CHECK_BUILD      ?= $(SPARE_CHECKS_REPO)/build
SPARE_CHECK_SLICE_HOME ?= $(SPARE_CHECK_BUILD)/miu_slice_spare
SPARE_CHECK_TOP_HOME   ?= $(SPARE_CHECK_BUILD)/jubbah_miu_spare
SPARE_CHECK_SLICE_DEF  ?= $(SPARE_CHECK_SLICE_HOME)/results/asap7/miu_slice/base/6_final.def
SPARE_CHECK_TOP_DEF    ?= $(SPARE_CHECK_TOP_HOME)/results/asap7/jubbah_miu/base/6_final.def
SPARE_CHECK_SLICE_LIST ?= $(SPARE_CHECK_SLICE_HOME)/reports/asap7/miu_slice/base/spare_cells.rpt
SPARE_CHECK_TOP_LIST   ?= $(SPARE_CHECK_TOP_HOME)/reports/asap7/jubbah_miu/base/spare_cells.rpt
SPARE_CHECK_MIX        ?= $(SPARE_CHECKS_REPO)/flow/common/spare_mix.txt

SPARE_CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Distance from every logic cell to a whole cluster (um), and the count
# as a share of the level's logic cells (Specification, section 14)
SPARE_CHECK_SLICE_DISTANCE ?= 25
SPARE_CHECK_TOP_DISTANCE   ?= 45
SPARE_CHECK_MIN_PCT        ?= 1
SPARE_CHECK_MAX_PCT        ?= 3

SPARE_CHECK = $(PYTHON) $(SPARE_CHECKS_DIR)/check_spares.py --lef $(SPARE_CHECK_LEFS) --mix $(SPARE_CHECK_MIX) \
              --min-pct $(SPARE_CHECK_MIN_PCT) --max-pct $(SPARE_CHECK_MAX_PCT) --prefix spare_

# ======================================================================
# Coverage and connections
# ======================================================================

check-spares-slice:
	$(SPARE_CHECK) --def $(SPARE_CHECK_SLICE_DEF) --list $(SPARE_CHECK_SLICE_LIST) \
	    --distance $(SPARE_CHECK_SLICE_DISTANCE) --label miu_slice

check-spares-top:
	$(SPARE_CHECK) --def $(SPARE_CHECK_TOP_DEF) --list $(SPARE_CHECK_TOP_LIST) \
	    --distance $(SPARE_CHECK_TOP_DISTANCE) --label jubbah_miu

# ======================================================================
# Faults: a cluster moved away, and a spare output on a signal net
# ======================================================================

# One cluster is moved 200 um in x, in the DEF and the list alike, so
# that only the cells it alone covered lose their cluster.
SPARE_FAULT_CLUSTER     ?= 00
SPARE_FAULT_SLICE_SHIFT ?= 200
SPARE_FAULT_TOP_SHIFT   ?= 200

# The output of the cluster's first inverter joins the first signal net
# of the DEF.
SPARE_FAULT_INSTANCE = spare_c$(SPARE_FAULT_CLUSTER)_01_invx1
SPARE_FAULT_OUTPUT   = Y

# $(call spare-faults,LEVEL,DEF,LIST,DISTANCE,SHIFT)
define spare-faults
	rm -rf $(SPARE_CHECKS_FAULT)/$(1)
	mkdir -p $(SPARE_CHECKS_FAULT)/$(1)
	awk -v shift=$$(($(5) * 1000)) '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$2 ~ /^spare_c$(SPARE_FAULT_CLUSTER)_/ && match($$0, /(PLACED|FIXED) \( -?[0-9]+ /) { \
	        split(substr($$0, RSTART, RLENGTH), place, " "); \
	        $$0 = substr($$0, 1, RSTART - 1) place[1] " ( " (place[3] + shift) " " substr($$0, RSTART + RLENGTH); \
	        moved++ } \
	    { print } END { if (!moved) exit 1 }' $(2) > $(SPARE_CHECKS_FAULT)/$(1)/moved.def
	awk -F'\t' -v OFS='\t' -v shift=$(5) '!/^#/ && $$3 + 0 == $(SPARE_FAULT_CLUSTER) + 0 { $$4 = sprintf("%.3f", $$4 + shift) } \
	    { print }' $(3) > $(SPARE_CHECKS_FAULT)/$(1)/moved.rpt
	! cmp -s $(2) $(SPARE_CHECKS_FAULT)/$(1)/moved.def
	! $(SPARE_CHECK) --def $(SPARE_CHECKS_FAULT)/$(1)/moved.def --list $(SPARE_CHECKS_FAULT)/$(1)/moved.rpt \
	    --distance $(4) --label $(1) > $(SPARE_CHECKS_FAULT)/$(1)/moved.log
	grep "SPARES FAIL: $(1): [0-9]* logic cells have no whole cluster within $(4) um" $(SPARE_CHECKS_FAULT)/$(1)/moved.log
	awk '/^NETS/ { inside = 1 } inside && !done && /^    - / && $$2 !~ /^spare_/ && $$0 ~ /\( [^ ]+ [^ ]+ \)/ { \
	        sub(/^    - [^ ]+ /, "&( $(SPARE_FAULT_INSTANCE) $(SPARE_FAULT_OUTPUT) ) "); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(2) > $(SPARE_CHECKS_FAULT)/$(1)/loaded.def
	! cmp -s $(2) $(SPARE_CHECKS_FAULT)/$(1)/loaded.def
	! $(SPARE_CHECK) --def $(SPARE_CHECKS_FAULT)/$(1)/loaded.def --list $(3) \
	    --distance $(4) --label $(1) > $(SPARE_CHECKS_FAULT)/$(1)/loaded.log
	grep "SPARES FAIL: $(1): spare output $(SPARE_FAULT_INSTANCE)/$(SPARE_FAULT_OUTPUT) is loaded" $(SPARE_CHECKS_FAULT)/$(1)/loaded.log
endef

check-spares-fail-slice:
	$(call spare-faults,miu_slice,$(SPARE_CHECK_SLICE_DEF),$(SPARE_CHECK_SLICE_LIST),$(SPARE_CHECK_SLICE_DISTANCE),$(SPARE_FAULT_SLICE_SHIFT))

check-spares-fail-top:
	$(call spare-faults,jubbah_miu,$(SPARE_CHECK_TOP_DEF),$(SPARE_CHECK_TOP_LIST),$(SPARE_CHECK_TOP_DISTANCE),$(SPARE_FAULT_TOP_SHIFT))

# ======================================================================
# Mapping of a later metal-only change onto the spares
# ======================================================================

# The top maps release 1.3's ECO cells; the slice maps the change that
# the script states for sub-bank 2.
SPARE_MAPPING_CHANGE_HOME ?= $(SPARE_CHECK_BUILD)/jubbah_miu_eco
SPARE_MAPPING_CHANGE      ?= $(SPARE_MAPPING_CHANGE_HOME)/reports/asap7/jubbah_miu/base/eco_changes.rpt
SPARE_MAPPING_CHANGE_DEF  ?= $(SPARE_MAPPING_CHANGE_HOME)/results/asap7/jubbah_miu/base/6_final.def
SPARE_MAPPING_LEFS        ?= $(SPARE_CHECK_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                             $(SPARE_CHECK_SLICE_HOME)/views/miu_slice.lef

SPARE_MAPPING = $(PYTHON) $(SPARE_CHECKS_DIR)/spare_mapping.py --lef $(SPARE_MAPPING_LEFS)

spare-mapping:
	$(SPARE_MAPPING) --level slice --def $(SPARE_CHECK_SLICE_DEF) --list $(SPARE_CHECK_SLICE_LIST) \
	    --out $(SPARE_CHECKS_BUILD)/spare_mapping_slice.txt
	$(SPARE_MAPPING) --level top --def $(SPARE_CHECK_TOP_DEF) --list $(SPARE_CHECK_TOP_LIST) \
	    --change $(SPARE_MAPPING_CHANGE) --change-def $(SPARE_MAPPING_CHANGE_DEF) \
	    --out $(SPARE_CHECKS_BUILD)/spare_mapping_top.txt

# ======================================================================
# Coverage after release 1.5's metal-only change of the top
# ======================================================================

# The change keeps every cell in place, so the release 1.4 list holds.
# A cluster with a used spare is no longer whole and free, and cells left
# without such a cluster within the distance are reported, not failed,
# unless SPARE_METAL_DEPLETION_FAILS=1.
SPARE_METAL_HOME            ?= $(SPARE_CHECK_BUILD)/jubbah_miu_metal
SPARE_METAL_DEF             ?= $(SPARE_METAL_HOME)/results/asap7/jubbah_miu/base/6_final.def
SPARE_METAL_REPORTS         ?= $(SPARE_METAL_HOME)/reports/asap7/jubbah_miu/base
SPARE_METAL_CHANGES         ?= $(SPARE_METAL_REPORTS)/metal_changes.rpt
SPARE_METAL_USED            ?= $(SPARE_METAL_REPORTS)/metal_spares_used.txt
SPARE_METAL_FREE            ?= $(SPARE_METAL_REPORTS)/metal_spares_free.txt
SPARE_METAL_LIST            ?= $(SPARE_CHECK_TOP_LIST)
SPARE_METAL_FINDINGS        ?= $(SPARE_CHECKS_BUILD)/jubbah_miu_metal_coverage.rpt
SPARE_METAL_PRINT_CELLS     ?= 50
SPARE_METAL_DEPLETION_FAILS ?=

SPARE_METAL_CHANGE = --used $(SPARE_METAL_USED) --free $(SPARE_METAL_FREE) --changes $(SPARE_METAL_CHANGES)

check-spares-metal:
	$(SPARE_CHECK) --def $(SPARE_METAL_DEF) --list $(SPARE_METAL_LIST) $(SPARE_METAL_CHANGE) \
	    --distance $(SPARE_CHECK_TOP_DISTANCE) --label jubbah_miu_metal --findings $(SPARE_METAL_FINDINGS) \
	    --print-cells $(SPARE_METAL_PRINT_CELLS) $(if $(filter 1,$(SPARE_METAL_DEPLETION_FAILS)),--depletion-fails)

# ======================================================================
# Faults of the change: release 1.4's two faults with the change's lists,
# a used spare left out of the used list, a used input left floating,
# and the depletion failed by option
# ======================================================================

check-spares-fail-metal: check-spares-fail-metal-base check-spares-fail-metal-change

check-spares-fail-metal-base: SPARE_CHECK += $(SPARE_METAL_CHANGE) --print-cells 0

check-spares-fail-metal-base:
	$(call spare-faults,jubbah_miu_metal,$(SPARE_METAL_DEF),$(SPARE_METAL_LIST),$(SPARE_CHECK_TOP_DISTANCE),$(SPARE_FAULT_TOP_SHIFT))

SPARE_METAL_FAULT = $(SPARE_CHECKS_FAULT)/jubbah_miu_metal_change
SPARE_METAL_CHECK = $(SPARE_CHECK) --list $(SPARE_METAL_LIST) --distance $(SPARE_CHECK_TOP_DISTANCE) \
                    --label jubbah_miu_metal --print-cells 0 --changes $(SPARE_METAL_CHANGES)

# The first spare of the used list moves to the free list, and the first
# input that the report takes off a tie net onto a logic net is cut from
# its net in the DEF.
check-spares-fail-metal-change:
	rm -rf $(SPARE_METAL_FAULT)
	mkdir -p $(SPARE_METAL_FAULT)
	awk '!/^#/ && NF { print $$1; exit }' $(SPARE_METAL_USED) > $(SPARE_METAL_FAULT)/unlisted.name
	test -s $(SPARE_METAL_FAULT)/unlisted.name
	grep -v -x -F -f $(SPARE_METAL_FAULT)/unlisted.name $(SPARE_METAL_USED) > $(SPARE_METAL_FAULT)/unlisted_used.txt
	cat $(SPARE_METAL_FREE) $(SPARE_METAL_FAULT)/unlisted.name > $(SPARE_METAL_FAULT)/unlisted_free.txt
	! $(SPARE_METAL_CHECK) --def $(SPARE_METAL_DEF) --used $(SPARE_METAL_FAULT)/unlisted_used.txt \
	    --free $(SPARE_METAL_FAULT)/unlisted_free.txt > $(SPARE_METAL_FAULT)/unlisted.log
	grep -F "SPARES FAIL: jubbah_miu_metal: spare $$(cat $(SPARE_METAL_FAULT)/unlisted.name) is used in the DEF but not in the used list" \
	    $(SPARE_METAL_FAULT)/unlisted.log
	awk '$$1 == "pin" && $$3 ~ /^spare_c[0-9]+_(lo|hi)$$/ && $$5 !~ /^spare_c[0-9]+_(lo|hi)$$/ { print $$2; exit }' \
	    $(SPARE_METAL_CHANGES) > $(SPARE_METAL_FAULT)/floating.pin
	test -s $(SPARE_METAL_FAULT)/floating.pin
	awk -v pin="$$(cat $(SPARE_METAL_FAULT)/floating.pin)" 'BEGIN { split(pin, part, "/"); token = " ( " part[1] " " part[2] " )" } \
	    /^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
	    inside && !done && (at = index($$0, token)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(token)); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(SPARE_METAL_DEF) > $(SPARE_METAL_FAULT)/floating.def
	! $(SPARE_METAL_CHECK) --def $(SPARE_METAL_FAULT)/floating.def --used $(SPARE_METAL_USED) \
	    --free $(SPARE_METAL_FREE) > $(SPARE_METAL_FAULT)/floating.log
	grep -F "SPARES FAIL: jubbah_miu_metal: spare input $$(cat $(SPARE_METAL_FAULT)/floating.pin) is on no net" \
	    $(SPARE_METAL_FAULT)/floating.log
	! $(SPARE_METAL_CHECK) --def $(SPARE_METAL_DEF) --used $(SPARE_METAL_USED) --free $(SPARE_METAL_FREE) \
	    --depletion-fails > $(SPARE_METAL_FAULT)/depleted.log
	grep "SPARES FAIL: jubbah_miu_metal: [0-9]* logic cells have no whole free cluster within $(SPARE_CHECK_TOP_DISTANCE) um" \
	    $(SPARE_METAL_FAULT)/depleted.log

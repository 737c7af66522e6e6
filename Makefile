# ----------------------------------------------------------------------
# Makefile    Build, test and sign-off of Jubbah-MIU
# ----------------------------------------------------------------------

SHELL   := /bin/bash
REPO    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   := $(REPO)/build
PYTHON  ?= python3
THREADS ?= 4

export TMPDIR ?= /tmp

SIGNOFF      = signoff
SLICE_CONFIG = signoff/miu_slice.toml
TOP_CONFIG   = signoff/jubbah_miu.toml
ECO_CONFIG   = signoff/jubbah_miu_eco.toml

LEVEL_FLOW   = $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: all ci lock bench unit unit-slice unit-tap unit-mbist model-test model \
        slice-place slice-equiv slice-early slice-checks slice-views top-synth top-early top-place \
        eco-bench spare-bench metal-bench signoff clean

all: ci

# make handoff gives release 1.5's views: the slice with spares and the
# top after its metal-only change. An earlier release names its own
# databases on the command line.
HANDOFF_SIGNOFF_miu_slice  ?= $(BUILD)/signoff/miu_slice_spare
HANDOFF_SIGNOFF_jubbah_miu ?= $(BUILD)/signoff/jubbah_miu_metal
HANDOFF_RESULTS_miu_slice  ?= $(BUILD)/miu_slice_spare/results/asap7/miu_slice/base
HANDOFF_RESULTS_jubbah_miu ?= $(BUILD)/jubbah_miu_metal/results/asap7/jubbah_miu/base
HANDOFF_VIEWS_miu_slice    ?= $(BUILD)/miu_slice_spare/views
HANDOFF_VIEWS_jubbah_miu   ?= $(BUILD)/jubbah_miu_metal/views
HANDOFF_SLICE_VIEWS        ?= $(MAKE) --no-print-directory spare-views-slice
HANDOFF_TOP_VIEWS          ?= $(MAKE) --no-print-directory metal-views
HANDOFF_ORIGIN_miu_slice   ?= release 1.4, the spare stage of flow/common/spare_cells.tcl on the release 1.2 database
HANDOFF_ORIGIN_jubbah_miu  ?= release 1.5, the metal-only change of flow/jubbah_miu/metal_axil_error.tcl on the release 1.4 database (spares on release 1.3, the ECO of flow/jubbah_miu/eco_status_clear.tcl on release 1.2)

include scripts/checks.mk
include scripts/handoff.mk
include scripts/images.mk
include scripts/eco.mk
include scripts/spare.mk
include scripts/spare_checks.mk
include scripts/gds_layers.mk
include scripts/metal.mk

# ----------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------

# The test command of the README. The checks of the sources and the
# layout checks run as two lines side by side, each line one target at a
# time on THREADS threads, so that a landing takes 2 x THREADS cores and
# its time repeats.
.PHONY: ci-tools ci-function ci-layout

CI_LINE = $(MAKE) --no-print-directory -j 1 THREADS=$(THREADS) TOOL_THREADS=$(THREADS)

ci: ci-tools
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-layout

ci-function:
	$(CI_LINE) lock model-test unit check-xprop check-xprop-fail bench eco-bench spare-bench metal-bench

# The top's chain comes first, since it is the longer. The placed top
# keeps the held pin order.
ci-layout:
	$(CI_LINE) slice-place slice-views top-place check-pin-order-placed check-pin-order-placed-fail top-early \
	    slice-checks slice-equiv slice-early

# Tools that come with the machine rather than from a package
ci-tools:
	@for tool in $(SIGNOFF) $(TOOL_COMMANDS) openroad sta; do \
	    command -v $$tool > /dev/null || { echo "$$tool not found: it is installed with the machine, not by CI"; exit 1; }; \
	done
	@test -f $(FLOW_HOME)/Makefile -a -d $(FLOW_HOME)/platforms/asap7 || \
	    { echo "OpenROAD-flow-scripts with its asap7 platform not found in FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	@$${PYTHON_EXE:-python3} -c 'import yaml' || \
	    { echo "the flow's Python ($${PYTHON_EXE:-python3}) lacks yaml, which OpenROAD-flow-scripts reads"; exit 1; }
	@echo "tools present: $(SIGNOFF) $(TOOL_COMMANDS) openroad sta, flow in $(FLOW_HOME)"

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(SLICE_CONFIG) -j $(THREADS) --only lock,design --out $(BUILD)/signoff/ci_slice_design
	$(SIGNOFF) run $(TOP_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench

# The top after its ECO, on the patched RTL and bench
eco-bench: eco-sources
	$(PYTHON) $(ECO_SOURCES)/tests/test_model.py
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_eco_bench

# Release 1.4's configurations: the slice's lock and design, and the
# top's lock, design and bench on release 1.3's patched sources, which
# the spares leave as they are
spare-bench: eco-sources
	$(SIGNOFF) run signoff/miu_slice_spare.toml -j $(THREADS) --only lock,design --out $(BUILD)/signoff/ci_spare_slice_design
	$(SIGNOFF) run signoff/jubbah_miu_spare.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_spare_bench

# Release 1.5's top after its metal-only change, on the sources with
# both patch sets
metal-bench: metal-sources
	$(PYTHON) $(METAL_SOURCES)/tests/test_model.py
	$(SIGNOFF) run $(METAL_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_metal_bench

# ----------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------

VERILATOR_FLAGS = --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps

SLICE_UNIT_FILES = rtl/miu_pkg.sv rtl/miu_clock_gate.sv rtl/miu_sram_256x128.sv rtl/miu_mbist_compare.sv \
                   rtl/miu_mbist_march.sv rtl/miu_mbist_slice.sv rtl/miu_slice_in.sv rtl/miu_subbank.sv \
                   rtl/miu_slice_ret.sv rtl/miu_slice.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/miu_tb_pkg.sv \
                   tb/models/fakeram_256x128.sv tb/unit/miu_slice_unit_tb.sv
SLICE_UNIT_RUNS  = "+test=order +seed=1" "+test=reads +seed=1" "+test=random +seed=1" "+test=random +seed=2" \
                   "+test=random +seed=3" "+test=mbist +seed=1" "+test=mbist +seed=1 +mbist_fault=10"

TAP_UNIT_FILES   = rtl/miu_sync.sv rtl/miu_reset_sync.sv rtl/miu_tap.sv tb/unit/miu_tap_unit_tb.sv
TAP_UNIT_RUNS    = "+seed=1"

MBIST_UNIT_FILES = rtl/miu_pkg.sv rtl/miu_sync.sv rtl/miu_reset_sync.sv rtl/miu_sram_256x128.sv \
                   rtl/miu_regfile_128x64.sv rtl/miu_mbist_march.sv rtl/miu_mbist_compare.sv \
                   rtl/miu_mbist_slice.sv rtl/miu_mbist_top.sv tb/miu_tb_pkg.sv tb/models/fakeram_256x128.sv \
                   tb/models/fakeregfile_128x64.sv tb/unit/miu_mbist_unit_tb.sv
MBIST_UNIT_RUNS  = "+seed=1" "+mbist_fault=0" "+mbist_fault=5" "+mbist_fault=8" "+mbist_fault=19" "+mbist_fault=23"

# $(call unit-bench,NAME,TOP,FILES,RUNS)
define unit-bench
	rm -rf $(BUILD)/unit/$(1) && mkdir -p $(BUILD)/unit/$(1)
	verilator $(VERILATOR_FLAGS) --top-module $(2) --Mdir $(BUILD)/unit/$(1)/obj -o bench $(3) \
	    > $(BUILD)/unit/$(1)/build.log 2>&1 || { tail -30 $(BUILD)/unit/$(1)/build.log; exit 1; }
	status=0; index=0; \
	for run in $(4); do \
	    index=$$((index + 1)); log=$(BUILD)/unit/$(1)/run$$index.log; \
	    $(BUILD)/unit/$(1)/obj/bench $$run > $$log 2>&1 || status=1; \
	    verdict=$$(grep -E "^(BENCH )?(PASS|FAIL)" $$log | tail -1); \
	    [ -n "$$verdict" ] || { verdict="no verdict"; status=1; }; \
	    case "$$verdict" in PASS*|"BENCH PASS"*) ;; *) status=1 ;; esac; \
	    echo "$(1) [$$run] $$verdict"; \
	done; exit $$status
endef

unit: unit-slice unit-tap unit-mbist

unit-slice:
	$(call unit-bench,slice,miu_slice_unit_tb,$(SLICE_UNIT_FILES),$(SLICE_UNIT_RUNS))

unit-tap:
	$(call unit-bench,tap,miu_tap_unit_tb,$(TAP_UNIT_FILES),$(TAP_UNIT_RUNS))

unit-mbist:
	$(call unit-bench,mbist,miu_mbist_unit_tb,$(MBIST_UNIT_FILES),$(MBIST_UNIT_RUNS))

# ----------------------------------------------------------------------
# Reference model and protocol models
# ----------------------------------------------------------------------

model-test:
	$(PYTHON) tests/test_model.py

-include murphi/model.mk

# ----------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------

slice-place:
	$(LEVEL_FLOW) LEVEL=miu_slice place

slice-checks:
	$(LEVEL_FLOW) LEVEL=miu_slice check-floorplan check-floorplan-fail check-fail-all

slice-views:
	$(LEVEL_FLOW) LEVEL=miu_slice views

slice-equiv:
	$(LEVEL_FLOW) LEVEL=miu_slice equiv-placed

slice-early:
	$(LEVEL_FLOW) LEVEL=miu_slice macro-power-views early

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

top-synth:
	$(LEVEL_FLOW) LEVEL=jubbah_miu synth

top-early:
	$(LEVEL_FLOW) LEVEL=jubbah_miu macro-power-views early

top-place:
	$(LEVEL_FLOW) LEVEL=jubbah_miu place

# ----------------------------------------------------------------------
# Sign-off of release 1.5: the slice with spares, and the top after its
# metal-only change
# ----------------------------------------------------------------------

# Release 1.2's databases, release 1.3's ECO of the top, the spare stages
# of both levels and the metal-only change are built in that order. The
# slice with spares is signed off while the top's flow and ECO run; the
# changed top follows on every core. The project's checks and the
# hand-off views take the slice with spares and the changed top. Earlier
# releases are signed off by the targets further down, or from their
# tags.
SPARE_SLICE_CONFIG  = signoff/miu_slice_spare.toml
SPARE_TOP_CONFIG    = signoff/jubbah_miu_spare.toml
SPARE_SLICE_SIGNOFF = $(BUILD)/signoff/miu_slice_spare
SPARE_TOP_SIGNOFF   = $(BUILD)/signoff/jubbah_miu_spare
METAL_SIGNOFF       = $(BUILD)/signoff/jubbah_miu_metal
SPARE_ORIGIN        = release 1.4, the spare stage of flow/common/spare_cells.tcl
METAL_ORIGIN        = release 1.5, the metal-only change of flow/jubbah_miu/metal_axil_error.tcl
METAL_CHECKS = SLICE_SIGNOFF=$(SPARE_SLICE_SIGNOFF) TOP_SIGNOFF=$(METAL_SIGNOFF) \
               SLICE_RESULTS=$(SPARE_RESULTS_miu_slice) TOP_RESULTS=$(METAL_RESULTS) \
               CHECKS_SOURCES=$(METAL_SOURCES) TOP_SIGNOFF_CONFIG=$(REPO)/$(METAL_CONFIG) \
               GATESIM_EXTRA_RUNS='$(METAL_GATESIM_RUNS)' \
               FLAT_LEAF_CELLS="$$(awk '$$1 == "clock" { printf "%s ", $$2 }' $(METAL_REPORTS)/metal_changes.rpt)" \
               GDS_BEFORE=$(SPARE_RESULTS_jubbah_miu)/6_final.gds GDS_AFTER=$(METAL_RESULTS)/6_final.gds \
               GDS_LAYERS_OUT=$(METAL_HOME)/gds_layers.tsv \
               HANDOFF_RESULTS_miu_slice=$(SPARE_RESULTS_miu_slice) HANDOFF_VIEWS_miu_slice=$(SPARE_HOME_miu_slice)/views \
               HANDOFF_RESULTS_jubbah_miu=$(METAL_RESULTS) HANDOFF_VIEWS_jubbah_miu=$(METAL_HOME)/views \
               HANDOFF_SLICE_VIEWS='$(MAKE) --no-print-directory spare-views-slice' \
               HANDOFF_TOP_VIEWS='$(MAKE) --no-print-directory metal-views' \
               HANDOFF_ORIGIN_miu_slice='$(SPARE_ORIGIN) on the release 1.2 database' \
               HANDOFF_ORIGIN_jubbah_miu='$(METAL_ORIGIN) on the release 1.4 database (spares on release 1.3, the ECO of flow/jubbah_miu/eco_status_clear.tcl on release 1.2)'
SIGNOFF_JOBS ?= 14

.PHONY: signoff-slice-spare signoff-top-start signoff-top-metal

signoff:
	mkdir -p $(BUILD) && df -BG --output=avail $(BUILD)/ | tail -1 | awk '{ if ($$1 + 0 < 40) { print "free disk " $$1 " under the 40G that a release run needs"; exit 1 } }'
	$(LEVEL_FLOW) LEVEL=miu_slice views macro-power-views
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-slice-spare signoff-top-start
	$(MAKE) --no-print-directory -j 1 spare-top metal-synth metal-layout metal-views
	$(SIGNOFF) run $(METAL_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF)
	$(MAKE) --no-print-directory release-checks

# The project's checks and the hand-off views of release 1.5, after both
# sign-off runs
RELEASE_CHECKS ?= checks checks-fail check-pin-order check-pin-order-fail route-overflow \
                  check-spares check-spares-fail spare-mapping metal-checks
.PHONY: release-checks
release-checks:
	$(LEVEL_FLOW) LEVEL=jubbah_miu check-macro-power check-macro-power-fail SIGNOFF_OUT=build/signoff/jubbah_miu_metal \
	    SIGNOFF_CONFIG=$(METAL_CONFIG) BAD_POWER=$(BUILD)/flow_scratch/jubbah_miu_metal_instances_kit_power.tsv
	$(MAKE) $(RELEASE_CHECKS) $(METAL_CHECKS)
	$(LEVEL_FLOW) LEVEL=miu_slice gds-stamp-fail
	$(MAKE) --no-print-directory release-handoff

.PHONY: release-handoff
release-handoff:
	$(MAKE) handoff handoff-fail $(METAL_CHECKS)

# The two lines run side by side, and each of their steps one stage at a
# time (-j 1), since the flow's stages of one call must not overlap.
signoff-slice-spare:
	$(MAKE) --no-print-directory -j 1 spare-views-slice
	$(SIGNOFF) run $(SPARE_SLICE_CONFIG) --release -j 6 --out $(SPARE_SLICE_SIGNOFF)
	$(LEVEL_FLOW) LEVEL=miu_slice check-macro-power check-macro-power-fail SIGNOFF_OUT=build/signoff/miu_slice_spare \
	    SIGNOFF_CONFIG=$(SPARE_SLICE_CONFIG) BAD_POWER=$(BUILD)/flow_scratch/miu_slice_spare_instances_kit_power.tsv

signoff-top-start:
	$(LEVEL_FLOW) -j 1 LEVEL=jubbah_miu finish macro-power-views
	$(MAKE) --no-print-directory -j 1 eco-synth eco-layout

signoff-top-metal:
	$(SIGNOFF) run $(METAL_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF)

# Earlier releases, signed off as they were, for a check beside the tags:
# release 1.2's slice and top, release 1.3's ECO of the top and release
# 1.4's top with spares (the slice with spares is release 1.5's too).
# Each reads the databases that make signoff builds, and the tops read
# their slice's run, so the slice's target comes first.
.PHONY: signoff-frozen-slice signoff-frozen-top signoff-eco-top signoff-spare-top
ECO_SIGNOFF = $(BUILD)/signoff/jubbah_miu_eco

signoff-frozen-slice:
	$(SIGNOFF) run $(SLICE_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/miu_slice

signoff-frozen-top:
	$(SIGNOFF) run $(TOP_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/jubbah_miu

signoff-eco-top:
	$(SIGNOFF) run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)

signoff-spare-top:
	$(MAKE) --no-print-directory spare-views-top
	$(SIGNOFF) run $(SPARE_TOP_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SPARE_TOP_SIGNOFF)

clean:
	rm -rf $(BUILD)/unit $(BUILD)/signoff $(BUILD)/miu_slice $(BUILD)/jubbah_miu $(BUILD)/jubbah_miu_eco $(BUILD)/eco \
	    $(BUILD)/miu_slice_spare $(BUILD)/jubbah_miu_spare $(BUILD)/eco_metal $(BUILD)/jubbah_miu_metal

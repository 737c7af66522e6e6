# ----------------------------------------------------------------------
# checks.mk    Project checks beside the sign-off command
# ----------------------------------------------------------------------

CHECKS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_REPO  := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD ?= $(CHECKS_REPO)/build/checks
CHECKS_FAULT  = $(CHECKS_BUILD)/faults
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow

ifndef PNR_SCRIPT
include $(CHECKS_REPO)/tools/tools.mk
endif

.PHONY: checks checks-slice checks-top checks-fail \
        check-scan-slice check-scan-top check-scan-fail check-xprop check-xprop-fail \
        check-vt-slice check-vt check-vt-fail check-flat-timing check-flat-timing-fail \
        check-ir-slice check-ir-top check-ir-fail check-current-balance check-current-balance-fail \
        check-gatesim check-gatesim-fail route-overflow

checks: checks-slice checks-top

checks-slice: check-scan-slice check-vt-slice check-ir-slice

checks-top: check-scan-top check-xprop check-vt check-flat-timing check-ir-top check-current-balance check-gatesim

checks-fail: check-scan-fail check-xprop-fail check-vt-fail check-flat-timing-fail check-ir-fail \
             check-current-balance-fail check-gatesim-fail

# ----------------------------------------------------------------------
# Inputs: sign-off outputs of each level, and the kit
# ----------------------------------------------------------------------

SLICE_SIGNOFF ?= $(CHECKS_REPO)/build/signoff/miu_slice
TOP_SIGNOFF   ?= $(CHECKS_REPO)/build/signoff/jubbah_miu

# The top's RTL, benches and sign-off configuration. An ECO gives its
# patched copy of the rtl and tb folders and its own configuration.
CHECKS_SOURCES     ?= $(CHECKS_REPO)
TOP_SIGNOFF_CONFIG ?= $(CHECKS_REPO)/signoff/jubbah_miu.toml

ASAP7_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVORS  = LVT SLVT
MACRO_LIBS  = $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeregfile_128x64.lib

# $(call kit-libs,CORNER,SEQUENTIAL_DIR)
kit-libs = $(foreach vt,$(VT_FLAVORS),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# ======================================================================
# Scan shift through every chain of the final netlists
# ======================================================================

# Cell models from the kit's Liberty functions. The clock gate has no
# function there, so its model comes from tb/models with the macros'.
CELL_MODELS  = $(CHECKS_BUILD)/models/asap7_cells.v
SCAN_MODELS  = $(CELL_MODELS) $(CHECKS_REPO)/tb/models/ICGx2_ASAP7_75t_L.sv $(CHECKS_REPO)/tb/miu_tb_pkg.sv \
               $(CHECKS_REPO)/tb/models/fakeram_256x128.sv $(CHECKS_REPO)/tb/models/fakeregfile_128x64.sv
SCAN_DRIVER  = $(CHECKS_REPO)/tb/scan/miu_scan_driver.sv
SCAN_SIM     = $(PYTHON) $(CHECKS_DIR)/scan_shift_sim.py --models $(SCAN_MODELS) --threads $(TOOL_THREADS) \
               --spare-prefix spare_

$(CELL_MODELS):
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(call kit-libs,TT,$(ASAP7_LIB)); write_verilog -noattr $@.new"
	mv $@.new $@

check-scan-slice: $(CELL_MODELS)
	$(SCAN_SIM) --top miu_slice --bench miu_slice_scan_tb --netlist $(SLICE_SIGNOFF)/layout/final.v --chains 4 \
	    --sources $(SCAN_DRIVER) $(CHECKS_REPO)/tb/scan/miu_slice_scan_tb.sv --out $(CHECKS_BUILD)/scan/miu_slice

check-scan-top: $(CELL_MODELS)
	$(SCAN_SIM) --top jubbah_miu --bench jubbah_miu_scan_tb --netlist $(TOP_SIGNOFF)/layout/final.v --chains 20 \
	    --block miu_slice=$(SLICE_SIGNOFF)/layout/final.v:4 \
	    --sources $(SCAN_DRIVER) $(CHECKS_REPO)/tb/scan/jubbah_miu_scan_tb.sv --out $(CHECKS_BUILD)/scan/jubbah_miu

# The check must fail on a slice netlist in which one scan flop has its
# scan enable tied low, which the trace alone does not see.
SCAN_FAULT = $(CHECKS_FAULT)/miu_slice_scan_enable_low.v

check-scan-fail: $(CELL_MODELS)
	mkdir -p $(CHECKS_FAULT)
	awk '!done && /^ *SDFH/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(1'\''b0)") { done = 1 } { print }' \
	    $(SLICE_SIGNOFF)/layout/final.v > $(SCAN_FAULT)
	! cmp -s $(SLICE_SIGNOFF)/layout/final.v $(SCAN_FAULT)
	! $(SCAN_SIM) --top miu_slice --bench miu_slice_scan_tb --netlist $(SCAN_FAULT) --chains 4 \
	    --sources $(SCAN_DRIVER) $(CHECKS_REPO)/tb/scan/miu_slice_scan_tb.sv --out $(CHECKS_FAULT)/scan \
	    > $(CHECKS_FAULT)/scan.log 2>&1
	grep -E "mismatches [1-9]|SCAN FAIL" $(CHECKS_FAULT)/scan.log

# ======================================================================
# Known control outputs after reset, four states, RTL
# ======================================================================

XPROP_RTL     = $(CHECKS_SOURCES)/rtl/miu_pkg.sv $(filter-out %/miu_pkg.sv,$(sort $(wildcard $(CHECKS_SOURCES)/rtl/*.sv)))
XPROP_SOURCES = $(XPROP_RTL) $(CHECKS_SOURCES)/tb/miu_tb_pkg.sv $(sort $(wildcard $(CHECKS_SOURCES)/tb/models/*.sv)) \
                $(CHECKS_SOURCES)/tb/xprop/miu_xprop_tb.sv

XPROP_SIM = $(PYTHON) $(CHECKS_DIR)/xprop_sim.py --simulator '$(SIM_FOUR_STATE)' --top miu_xprop_tb

check-xprop:
	$(XPROP_SIM) --files $(XPROP_SOURCES) --out $(CHECKS_BUILD)/xprop

# The check must fail on an expander whose completion id register has
# lost its reset.
XPROP_FAULT = $(CHECKS_FAULT)/miu_expander.sv

check-xprop-fail:
	mkdir -p $(CHECKS_FAULT)
	sed "/write_done_id_q <= 8'd0;/d" $(CHECKS_SOURCES)/rtl/miu_expander.sv > $(XPROP_FAULT)
	! cmp -s $(CHECKS_SOURCES)/rtl/miu_expander.sv $(XPROP_FAULT)
	! $(XPROP_SIM) --files $(subst $(CHECKS_SOURCES)/rtl/miu_expander.sv,$(XPROP_FAULT),$(XPROP_SOURCES)) \
	    --out $(CHECKS_FAULT)/xprop > $(CHECKS_FAULT)/xprop.log 2>&1
	grep -m3 "unknown: wrc_id" $(CHECKS_FAULT)/xprop.log

# ======================================================================
# SLVT share of the cells
# ======================================================================

VT_SHARE = $(PYTHON) $(CHECKS_DIR)/check_vt_share.py --limit 35

check-vt-slice:
	$(VT_SHARE) --def $(SLICE_SIGNOFF)/layout/final.def

check-vt:
	$(VT_SHARE) --def $(TOP_SIGNOFF)/layout/final.def --block miu_slice=$(SLICE_SIGNOFF)/layout/final.def

# The check must fail on a slice whose logic is all SLVT.
VT_FAULT = $(CHECKS_FAULT)/miu_slice_all_slvt.def

check-vt-fail:
	mkdir -p $(CHECKS_FAULT)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(SLICE_SIGNOFF)/layout/final.def > $(VT_FAULT)
	! $(VT_SHARE) --def $(VT_FAULT) > $(CHECKS_FAULT)/vt.log
	grep "VT FAIL" $(CHECKS_FAULT)/vt.log

# ======================================================================
# Flat timing and clock skew across the hierarchy
# ======================================================================

# The clock gates' arcs carry a condition on ENA and SE, which case
# analysis can make false, leaving the gated registers untimed. Run-time
# copies of the sequential libraries drop it, as sign-off does.
TIMING_LIB_DIR = $(CHECKS_BUILD)/liberty
TIMING_LIBS    = $(foreach corner,SS FF,$(foreach vt,$(VT_FLAVORS),$(TIMING_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(TIMING_LIB_DIR)/%.lib: $(ASAP7_LIB)/%.lib
	mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

FLAT_TIMING = $(PYTHON) $(CHECKS_DIR)/flat_timing.py --tool '$(PNR_SCRIPT)' --script $(CHECKS_DIR)/flat_timing.tcl \
              --max-skew 100 --libs SS $(call kit-libs,SS,$(TIMING_LIB_DIR)) $(MACRO_LIBS) \
              --libs FF $(call kit-libs,FF,$(TIMING_LIB_DIR)) $(MACRO_LIBS)

# A metal-only change names the registers that it put on existing clock
# leaves, whose leaves are reported apart. The name differs from the
# script's variable, since make hands a command-line variable to every
# recipe, and the slice's runs must not look for them.
FLAT_LEAF_CELLS ?=

check-flat-timing: $(TIMING_LIBS)
	FLAT_LEAF_REGISTERS='$(FLAT_LEAF_CELLS)' $(FLAT_TIMING) --top jubbah_miu --signoff $(TOP_SIGNOFF) --block miu_slice=$(SLICE_SIGNOFF) \
	    --mode func=$(CHECKS_REPO)/constraints/jubbah_miu_func.sdc \
	    --mode shift=$(CHECKS_REPO)/constraints/jubbah_miu_shift.sdc \
	    --skew-clocks func=clk+aclk,jtag_tck --skew-clocks shift=scan_clk,jtag_tck --out $(CHECKS_BUILD)/flat_timing

# The check must fail on the slice timed at a 600 ps clock, and on the
# slice with one leaf net of its clock tree a thousand times as resistive.
FAST_CLOCK_SDC  = $(CHECKS_FAULT)/miu_slice_600ps.sdc
SKEW_FAULT      = $(CHECKS_FAULT)/miu_slice_resistive_leaf
SKEW_FAULT_NET ?= clknet_leaf_36_clk
SLICE_FLAT      = $(FLAT_TIMING) --top miu_slice --skew-clocks func=clk

check-flat-timing-fail: $(TIMING_LIBS)
	mkdir -p $(CHECKS_FAULT) $(SKEW_FAULT)/layout $(SKEW_FAULT)/parasitics
	sed 's/^set period 909$$/set period 600/' $(CHECKS_REPO)/constraints/miu_slice_func.sdc > $(FAST_CLOCK_SDC)
	grep -q '^set period 600$$' $(FAST_CLOCK_SDC)
	! $(SLICE_FLAT) --signoff $(SLICE_SIGNOFF) --mode func=$(FAST_CLOCK_SDC) --out $(CHECKS_FAULT)/flat_period \
	    > $(CHECKS_FAULT)/flat_period.log 2>&1
	grep "setup slack -" $(CHECKS_FAULT)/flat_period.log
	ln -sf $(SLICE_SIGNOFF)/layout/final.v $(SKEW_FAULT)/layout/final.v
	for corner in SS FF; do \
	    awk -v net=$(SKEW_FAULT_NET) '$$1 ~ /^\*[0-9]+$$/ && $$2 == net { id = $$1 } \
	        /^\*D_NET/ { inside = ($$2 == id) } /^\*(CONN|CAP|RES|END)/ { section = $$1 } \
	        inside && section == "*RES" && NF == 4 && $$1 ~ /^[0-9]+$$/ { $$4 = $$4 * 1000; changed++ } { print } \
	        END { if (!changed) exit 1 }' \
	        $(SLICE_SIGNOFF)/parasitics/$$corner.spef > $(SKEW_FAULT)/parasitics/$$corner.spef || exit 1; \
	done
	! $(SLICE_FLAT) --signoff $(SKEW_FAULT) --mode func=$(CHECKS_REPO)/constraints/miu_slice_func.sdc \
	    --out $(CHECKS_FAULT)/flat_skew > $(CHECKS_FAULT)/flat_skew.log 2>&1
	grep "skew of clk" $(CHECKS_FAULT)/flat_skew.log

# ======================================================================
# IR drop maps at 1.25 times the virus power
# ======================================================================

# Sign-off analyses the typical corner, whose supply is 0.7 V.
SUPPLY_V  = 0.7
IR_SCALE  = 1.25
IR_MAPS   = $(CHECKS_BUILD)/ir

# $(call ir-maps,LEVEL,SIGNOFF)
define ir-maps
	$(PYTHON) $(CHECKS_DIR)/ir_map.py --voltages $(2)/ir/VDD.voltage.csv --net VDD --nominal $(SUPPLY_V) \
	    --supply $(SUPPLY_V) --scale $(IR_SCALE) --png $(IR_MAPS)/$(1)_VDD.png --csv $(IR_MAPS)/$(1)_VDD.csv
	$(PYTHON) $(CHECKS_DIR)/ir_map.py --voltages $(2)/ir/VSS.voltage.csv --net VSS --nominal 0 \
	    --supply $(SUPPLY_V) --scale $(IR_SCALE) --png $(IR_MAPS)/$(1)_VSS.png --csv $(IR_MAPS)/$(1)_VSS.csv
endef

check-ir-slice:
	$(call ir-maps,miu_slice,$(SLICE_SIGNOFF))

check-ir-top:
	$(call ir-maps,jubbah_miu,$(TOP_SIGNOFF))

# The maps must fail on a voltage file with a line cut short.
IR_FAULT = $(CHECKS_FAULT)/VDD_cut.voltage.csv

check-ir-fail:
	mkdir -p $(CHECKS_FAULT)
	awk -F, -v OFS=, 'NR == 100 { NF = 4 } { print }' $(SLICE_SIGNOFF)/ir/VDD.voltage.csv > $(IR_FAULT)
	! $(PYTHON) $(CHECKS_DIR)/ir_map.py --voltages $(IR_FAULT) --net VDD --nominal $(SUPPLY_V) --supply $(SUPPLY_V) \
	    --png $(CHECKS_FAULT)/VDD_cut.png > $(CHECKS_FAULT)/ir.log
	grep "unparsed line" $(CHECKS_FAULT)/ir.log

# ======================================================================
# Supply current of the top against its slices and own logic
# ======================================================================

BALANCE = $(PYTHON) $(CHECKS_DIR)/check_current_balance.py --config $(TOP_SIGNOFF_CONFIG) \
          --root $(CHECKS_REPO) --block miu_slice --count 4

check-current-balance:
	$(BALANCE) --top $(TOP_SIGNOFF) --slice $(SLICE_SIGNOFF)

# The check must fail on a top whose VDD power list gives one slice half
# of its power. The fault links every other file of the top's run, and
# its VDD.tcl is written to a new file and moved in, so that nothing is
# written through a link into the run.
BALANCE_FAULT       = $(CHECKS_FAULT)/balance_half_slice
BALANCE_FAULT_SLICE ?= u_slice2

check-current-balance-fail:
	rm -rf $(BALANCE_FAULT)
	mkdir -p $(BALANCE_FAULT)/ir
	ln -s $(TOP_SIGNOFF)/power $(TOP_SIGNOFF)/layout $(BALANCE_FAULT)/
	ln -s $(filter-out %/VDD.tcl,$(wildcard $(TOP_SIGNOFF)/ir/*)) $(BALANCE_FAULT)/ir/
	awk -v key='"$(BALANCE_FAULT_SLICE)" "' '/^set ::so::watts / && (start = index($$0, key)) { start += length(key); \
	    stop = start + index(substr($$0, start), "\"") - 1; \
	    $$0 = substr($$0, 1, start - 1) sprintf("%.17g", substr($$0, start, stop - start) / 2) substr($$0, stop); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(TOP_SIGNOFF)/ir/VDD.tcl > $(BALANCE_FAULT)/ir/VDD.tcl.new
	mv $(BALANCE_FAULT)/ir/VDD.tcl.new $(BALANCE_FAULT)/ir/VDD.tcl
	! cmp -s $(TOP_SIGNOFF)/ir/VDD.tcl $(BALANCE_FAULT)/ir/VDD.tcl
	! $(BALANCE) --top $(BALANCE_FAULT) --slice $(SLICE_SIGNOFF) > $(BALANCE_FAULT).log
	grep "BALANCE FAIL VDD $(BALANCE_FAULT_SLICE) " $(BALANCE_FAULT).log

# ======================================================================
# Global-route overflow of each level and of the ECO's route
# ======================================================================

# Read from the logs: the flow's last summary of each level, and the
# congestion tables of the ECO's, the spare stages' and the metal-only
# change's incremental routes.
ROUTE_OVERFLOW  = $(PYTHON) $(CHECKS_DIR)/route_overflow.py
ECO_ROUTE_LOG  ?= $(CHECKS_REPO)/build/jubbah_miu_eco/logs/asap7/jubbah_miu/base/6_0_eco.log
SPARE_ROUTE_LOG = $(CHECKS_REPO)/build/$(1)_spare/logs/asap7/$(1)/base/6_0_spare.log
METAL_ROUTE_LOG = $(CHECKS_REPO)/build/jubbah_miu_metal/logs/asap7/jubbah_miu/base/6_0_metal_route.log

route-overflow:
	$(ROUTE_OVERFLOW) --logs $(CHECKS_REPO)/build/miu_slice/logs --line '$(PNR_OVERFLOW_LINE)' --label miu_slice
	$(ROUTE_OVERFLOW) --logs $(CHECKS_REPO)/build/jubbah_miu/logs --line '$(PNR_OVERFLOW_LINE)' --label jubbah_miu
	$(ROUTE_OVERFLOW) --log $(ECO_ROUTE_LOG) --line '$(PNR_CONGESTION_TOTAL)' --label jubbah_miu_eco
	$(ROUTE_OVERFLOW) --log $(call SPARE_ROUTE_LOG,miu_slice) --line '$(PNR_CONGESTION_TOTAL)' --label miu_slice_spare
	$(ROUTE_OVERFLOW) --log $(call SPARE_ROUTE_LOG,jubbah_miu) --line '$(PNR_CONGESTION_TOTAL)' --label jubbah_miu_spare
	$(ROUTE_OVERFLOW) --log $(METAL_ROUTE_LOG) --line '$(PNR_CONGESTION_TOTAL)' --label jubbah_miu_metal

# ======================================================================
# Top bench on the final netlists of both levels
# ======================================================================

# The routed top runs with its four routed slices inside, with delays
# from the routed parasitics at the slow and fast corners. The kit's
# cell models are RVT only, so the LVT and SLVT cells of the netlists
# take the RVT model of the same function and keep their own delays.
TOP_RESULTS   ?= $(CHECKS_REPO)/build/jubbah_miu/results/asap7/jubbah_miu/base
SLICE_RESULTS ?= $(CHECKS_REPO)/build/miu_slice/results/asap7/miu_slice/base

KIT_VERILOG    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_MODELS = $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 $(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CHECKS_SOURCES)/tb/miu_tb_pkg.sv \
                 $(CHECKS_REPO)/tb/models/fakeram_256x128.sv $(CHECKS_REPO)/tb/models/fakeregfile_128x64.sv
GATESIM_BENCH ?= $(CHECKS_SOURCES)/tb/gatesim/jubbah_miu.sv $(CHECKS_SOURCES)/tb/jubbah_miu_tb.sv

# Outputs settle within the cluster budget, 909 ps less the 364 ps
# output delay of the specification.
GATESIM_SETTLE_PS = 545
GATESIM_JOBS     ?= 8

GATESIM_SCOPE     = jubbah_miu_tb.dut.u_routed

GATE_SIM = $(PYTHON) $(CHECKS_DIR)/gate_sim.py --root $(CHECKS_REPO) --top jubbah_miu \
           --netlist $(TOP_RESULTS)/6_final.v --spef $(TOP_RESULTS)/6_final.spef \
           --corner slow max $(call kit-libs,SS,$(TIMING_LIB_DIR)) $(MACRO_LIBS) \
           --corner fast min $(call kit-libs,FF,$(TIMING_LIB_DIR)) $(MACRO_LIBS) \
           --cell-map '_ASAP7_75t_S?L\b' '_ASAP7_75t_R' --models $(GATESIM_MODELS) \
           --macros fakeram_256x128 fakeregfile_128x64 --bench $(GATESIM_BENCH) \
           --bench-top jubbah_miu_tb --scope $(GATESIM_SCOPE) \
           --simulator '$(SIM_GATES)' --delays='$(SIM_GATES_DELAYS)' --no-delays='$(SIM_GATES_NO_DELAYS)' \
           --annotation-check '$(SIM_GATES_ANNOTATED)' --sdf-tool '$(PNR_SCRIPT)' \
           --sdf-script $(CHECKS_DIR)/gatesim_sdf.tcl --period-ns 0.909 --settle-ps $(GATESIM_SETTLE_PS) \
           --jobs $(GATESIM_JOBS) --timeout 3600

# Macro 13 is a sub-bank SRAM of slice 1 and macro 5 a register file of
# the top. Every run has delays at both corners. The fault walk over all
# 24 macros is split into four runs of 16 steps, so that the runs go side
# by side, and the whole walk runs once more without delays.
GATESIM_WALK     = +test=mbist_fault +mbist_fault=0-23 +watchdog_cycles=600000
GATESIM_QUARTERS = 0:16 16:32 32:48 48:64
GATESIM_RUNS     = $(foreach corner,slow fast,--run tap $(corner) +test=tap \
                       --run mbist_fault_13 $(corner) +test=mbist_fault +mbist_fault=13 \
                       --run mbist_fault_5 $(corner) +test=mbist_fault +mbist_fault=5 \
                       $(foreach quarter,$(GATESIM_QUARTERS),--run fault_walk_$(firstword $(subst :, ,$(quarter))) $(corner) \
                           $(GATESIM_WALK) +fault_walk_first=$(firstword $(subst :, ,$(quarter))) \
                           +fault_walk=$(lastword $(subst :, ,$(quarter))))) \
                   --run fault_walk none $(GATESIM_WALK) +fault_walk=64 $(GATESIM_EXTRA_RUNS)

# A change's own bench tests, given by its release
GATESIM_EXTRA_RUNS ?=

# Every timing-check miss must lie within a window after a reset edge at
# the ports, or at a synchronizer first stage, as the list allows.
GATESIM_ALLOWED = $(CHECKS_REPO)/tb/gatesim/allowed_misses.txt
GATESIM_MISSES  = $(PYTHON) $(CHECKS_DIR)/gatesim_misses.py --allowed $(GATESIM_ALLOWED) --scope $(GATESIM_SCOPE)

check-gatesim: $(TIMING_LIBS)
	$(GATE_SIM) --block miu_slice=$(SLICE_RESULTS)/6_final.v:$(SLICE_RESULTS)/6_final.spef $(GATESIM_RUNS) \
	    --out $(CHECKS_BUILD)/gatesim
	$(GATESIM_MISSES) --runs $(CHECKS_BUILD)/gatesim/runs.txt

# The check must fail on a slice netlist whose sub-bank 1 mismatch
# register has its input tied low, so that no compare of that macro
# reaches the fail flags.
GATESIM_FAULT = $(CHECKS_FAULT)/miu_slice_mismatch_tied.v

check-gatesim-fail: $(TIMING_LIBS) check-gatesim-misses-fail
	mkdir -p $(CHECKS_FAULT)
	awk '/^ *SDFH[^ ]* \\u_mbist\.mismatch_q\[1\]\$$/ { flop = 1 } \
	    flop && !done && sub(/\.D\([^)]*\)/, ".D(1'\''b0)") { done = 1 } { print } END { if (!done) exit 1 }' \
	    $(SLICE_RESULTS)/6_final.v > $(GATESIM_FAULT)
	! cmp -s $(SLICE_RESULTS)/6_final.v $(GATESIM_FAULT)
	! $(GATE_SIM) --block miu_slice=$(GATESIM_FAULT):$(SLICE_RESULTS)/6_final.spef \
	    --run mbist_fault_13 none +test=mbist_fault +mbist_fault=13 --out $(CHECKS_FAULT)/gatesim \
	    > $(CHECKS_FAULT)/gatesim.log 2>&1
	grep "GATESIM FAIL mbist_fault_13 none: BENCH ERROR .*MBIST fail bits 000000, expected 002000" $(CHECKS_FAULT)/gatesim.log

# The sort must fail on the TAP run at the slow corner with its first miss
# outside the synchronizers and spares moved 200 ns past the run's last
# reset edge, where no reset explains it, and with its first spare
# register's miss moved as far, past the start. It reads the outputs of
# check-gatesim.
.PHONY: check-gatesim-misses-fail

GATESIM_MISS_FAULT = $(CHECKS_FAULT)/gatesim_misses
GATESIM_MISS_RUN   = $(CHECKS_BUILD)/gatesim/tap.slow

check-gatesim-misses-fail:
	rm -rf $(GATESIM_MISS_FAULT)
	mkdir -p $(GATESIM_MISS_FAULT)
	last=$$(awk '$$1 == "RESET" && $$2 == "EDGE" { time = $$5 } END { if (time == "") exit 1; print time }' \
	    $(GATESIM_MISS_RUN).log) && \
	awk -F'\t' -v OFS='\t' -v time=$$((last + 200000)) 'NR > 1 && !done && $$2 !~ /stage1_q|spare_c/ { $$1 = time; done = 1 } \
	    { print } END { if (!done) exit 1 }' \
	    $(GATESIM_MISS_RUN).violations > $(GATESIM_MISS_FAULT)/tap.slow.violations
	! cmp -s $(GATESIM_MISS_RUN).violations $(GATESIM_MISS_FAULT)/tap.slow.violations
	echo "tap slow $(GATESIM_MISS_RUN).log $(GATESIM_MISS_FAULT)/tap.slow.violations" > $(GATESIM_MISS_FAULT)/runs.txt
	! $(GATESIM_MISSES) --runs $(GATESIM_MISS_FAULT)/runs.txt > $(GATESIM_MISS_FAULT).log
	grep "MISSES FAIL: 1 of [0-9]* misses" $(GATESIM_MISS_FAULT).log
	grep "outside: tap slow: .* 200000 ps after" $(GATESIM_MISS_FAULT).log
	last=$$(awk '$$1 == "RESET" && $$2 == "EDGE" { time = $$5 } END { print time }' $(GATESIM_MISS_RUN).log) && \
	awk -F'\t' -v OFS='\t' -v time=$$((last + 200000)) 'NR > 1 && !done && $$2 ~ /spare_c/ { $$1 = time; done = 1 } \
	    { print } END { if (!done) exit 1 }' $(GATESIM_MISS_RUN).violations > $(GATESIM_MISS_FAULT)/tap.slow.violations
	! $(GATESIM_MISSES) --runs $(GATESIM_MISS_FAULT)/runs.txt > $(GATESIM_MISS_FAULT)_spare.log
	grep "MISSES FAIL: 1 of [0-9]* misses" $(GATESIM_MISS_FAULT)_spare.log
	grep "outside: tap slow: .* at [^ ]*spare_c[0-9]*_00_sdfhx1, [0-9]* ps, 200000 ps after" $(GATESIM_MISS_FAULT)_spare.log

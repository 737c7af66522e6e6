# ----------------------------------------------------------------------
# tools.mk    Tool commands and recipes for synthesis and equivalence
# ----------------------------------------------------------------------

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= /usr/local/bin/laypnr
EQUIV_EXE    ?= eqcheck
SIM_EXE      ?= poppy
TOOL_THREADS ?= 4

# Each command above, for the presence check before a landing's run
TOOL_COMMANDS = $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE)

# A Tcl script in the layout tool, with OpenROAD's command line
PNR_SCRIPT    = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit

# Warnings that a read-back of block views may give: a block's clock
# or test pin left open under a wrapper, and the limits of a block's
# timing model (pins that switch together, tied pins)
PNR_READBACK_WARNINGS = STA-9701 STA-3792 STA-3793

# Global-route overflow in the layout tool's log: the summary line of a
# route and its repairs, and the total row of the congestion table that
# an incremental route prints
PNR_OVERFLOW_LINE    = GRT-9010\] (?P<edges>[0-9]+) gcell edges exceed the adjusted capacity by (?P<tracks>[0-9]+) tracks
PNR_CONGESTION_TOTAL = ^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +(?P<tracks>[0-9]+)$$

# Four-state run of a file list; the caller fills in the fields
SIM_FOUR_STATE = $(SIM_EXE) sim -f {files} --top {top} --seed {seed}

# Gate-level run of a file list on one thread, with the options of a run
# with delays or of one without. The cell models' own time precision is
# 10 ps, so the override keeps the delays to the picosecond.
SIM_GATES           = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --timescale 1ns/1ps \
                      --timescale-override 1ns/1ps --threads 1 --build-threads 1 --cache {cache}
SIM_GATES_DELAYS    = -sdf_mtm {side} -sdf {side}:{scope}={sdf} -sdf_macro {macros} +neg_tchk -tchk_report {report}
SIM_GATES_NO_DELAYS = -nospecify

# Exits 0 when the log of a run with delays shows every cell annotated
SIM_GATES_ANNOTATED = grep -qE "cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).*, 0 unresolved\).*parse errors 0;" {log}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call synth-recipe,TOP,SOURCES,SDC,LIBS,DONT_USE,NETLIST,REPORTS,STAGES)
# Settings beyond these (include folders, kept registers, effort) come
# from SYNTH_* variables of the caller.
define synth-recipe
	mkdir -p $(7) $(dir $(6))
	rm -rf $(8)
	env SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
	    SYNTH_DONT_USE='$(5)' SYNTH_NETLIST='$(6)' SYNTH_REPORTS='$(7)' SYNTH_STAGES='$(8)' \
	    SYNTH_THREADS='$(TOOL_THREADS)' SYNTH_INCLUDE_DIRS='$(SYNTH_INCLUDE_DIRS)' \
	    SYNTH_KEEP_REGISTERS='$(SYNTH_KEEP_REGISTERS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	    $(SYNTH_EXE) --run-record $(7)/synth_run.json $(TOOLS_DIR)/synth.tcl \
	    > $(7)/synth.log 2>&1 || { tail -40 $(7)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(7)/synth.log || true
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# $(call equiv-recipe,TOP,SOURCES,LIBS,MACRO_LIBS,NETLIST,STAGES,FOLDER,REMOVED_PORTS,CONSTANTS)
# The checker refuses links and inputs in its own folder, so the inputs
# are copied one folder below a real working folder.
define equiv-recipe
	rm -rf $(7) && mkdir -p $(7)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(3) $(4),--lib $(lib)) \
	    $(foreach port,$(8),--remove-port $(port)) -o $(7)/in/ref.v $(2) > $(7)/ref.log 2>&1
	cp $(5) $(7)/in/net.v
	cp -r $(6) $(7)/in/stages
	libs=$$(printf "'%s', " $(3) $(4)); sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$${libs%, }|g" \
	    -e 's|@CONSTANTS@|$(9)|g' $(TOOLS_DIR)/equiv_job.yaml.in > $(7)/job.yaml
	cd $(7) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    tail -5 equiv.log; exit $$status
endef

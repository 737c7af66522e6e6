# ----------------------------------------------------------------------
# gds_layers.mk    Layers that differ between two streams
# ----------------------------------------------------------------------

GDS_REPO  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# The script needs KLayout's Python module, which the flow's Python has
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LAYERS  = $(GDS_PYTHON) $(GDS_REPO)/scripts/gds_layers.py

# Release 1.3's top against release 1.4's, unless told otherwise
GDS_BEFORE           ?= $(GDS_REPO)/build/jubbah_miu_eco/results/asap7/jubbah_miu/base/6_final.gds
GDS_AFTER            ?= $(GDS_REPO)/build/jubbah_miu_spare/results/asap7/jubbah_miu/base/6_final.gds
GDS_TOP              ?= jubbah_miu
GDS_LAYERS_OUT       ?= $(GDS_REPO)/build/gds_layers/$(GDS_TOP).tsv
GDS_LAYER_PROPERTIES ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: gds-layers gds-layers-fail

gds-layers:
	$(GDS_LAYERS) --before $(GDS_BEFORE) --after $(GDS_AFTER) --top $(GDS_TOP) \
	    --layer-properties $(GDS_LAYER_PROPERTIES) --out $(GDS_LAYERS_OUT)

# ----------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------

# The later stream against a copy without the largest shape of one layer
# in the top cell must name that layer alone. A stream cut short and a
# top cell that the stream lacks must stop the comparison.
GDS_FAULT_DIR   ?= $(GDS_REPO)/build/gds_layers/faults
GDS_FAULT_LAYER ?= 90/0
GDS_DROP_SHAPE   = import sys, klayout.db as db; \
                   layout = db.Layout(); layout.read(sys.argv[1]); \
                   shapes = layout.cell(sys.argv[3]).shapes(layout.layer(int(sys.argv[4]), int(sys.argv[5]))); \
                   shapes.erase(max(shapes.each(), key=lambda shape: shape.bbox().area())); \
                   layout.write(sys.argv[2])

gds-layers-fail:
	rm -rf $(GDS_FAULT_DIR) && mkdir -p $(GDS_FAULT_DIR)
	$(GDS_PYTHON) -c '$(GDS_DROP_SHAPE)' $(GDS_AFTER) $(GDS_FAULT_DIR)/dropped.gds $(GDS_TOP) $(subst /, ,$(GDS_FAULT_LAYER))
	! $(GDS_LAYERS) --before $(GDS_AFTER) --after $(GDS_FAULT_DIR)/dropped.gds --top $(GDS_TOP) \
	    --layer-properties $(GDS_LAYER_PROPERTIES) --same > $(GDS_FAULT_DIR)/dropped.log
	grep -E ': 1 of [0-9]+ layers differ: $(GDS_FAULT_LAYER) ' $(GDS_FAULT_DIR)/dropped.log
	head -c $$(($$(stat -c %s $(GDS_AFTER)) / 2)) $(GDS_AFTER) > $(GDS_FAULT_DIR)/cut.gds
	! $(GDS_LAYERS) --before $(GDS_AFTER) --after $(GDS_FAULT_DIR)/cut.gds --top $(GDS_TOP) \
	    --layer-properties $(GDS_LAYER_PROPERTIES) > $(GDS_FAULT_DIR)/cut.log
	grep 'GDS LAYERS FAIL' $(GDS_FAULT_DIR)/cut.log
	! $(GDS_LAYERS) --before $(GDS_AFTER) --after $(GDS_AFTER) --top no_such_cell \
	    --layer-properties $(GDS_LAYER_PROPERTIES) > $(GDS_FAULT_DIR)/top.log
	grep 'GDS LAYERS FAIL' $(GDS_FAULT_DIR)/top.log

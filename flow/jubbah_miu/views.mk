# ----------------------------------------------------------------------
# views.mk    View settings of the top level
# ----------------------------------------------------------------------

# One Liberty view a corner and the abstract LEF, as the slice writes
# them. The typical corner is not among the layout's corners, so its
# libraries are listed here: the kit's TT cells in both flavors, the
# register files and the slice's typical view.
ASAP7_TT          = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t
SLICE_TYPICAL_LIB ?= $(SLICE_VIEWS)/miu_slice_typical.lib

VIEW_CORNERS             = slow typical fast
VIEWS_DIR                = $(WORK_HOME)/views
VIEW_INPUTS              = $(SLICE_SLOW_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB) $(SLICE_LEF) \
                           $(FLOW_DIR)/$(LEVEL)/views.mk
export TYPICAL_LIB_FILES = $(foreach vt,LVT SLVT,$(ASAP7_TT)_AO_$(vt)_TT_nldm_211120.lib.gz \
                               $(ASAP7_TT)_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                               $(ASAP7_TT)_OA_$(vt)_TT_nldm_211120.lib.gz \
                               $(ASAP7_TT)_SEQ_$(vt)_TT_nldm_220123.lib \
                               $(ASAP7_TT)_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
                           $(FILE_LIBS) $(SLICE_TYPICAL_LIB)

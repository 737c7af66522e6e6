# ----------------------------------------------------------------------
# images.mk    Document pictures and layout figures of a run
# ----------------------------------------------------------------------

IMAGES_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IMAGES_REPO  := $(abspath $(IMAGES_DIR)/..)
IMAGES_DOC    = $(IMAGES_REPO)/doc/images
FIGURES_OUT  ?= $(IMAGES_REPO)/build/figures
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow

.PHONY: images images-fail image-floorplan image-eco image-ir image-ir-top image-ir-slice layout-figures image-run

images: image-floorplan image-ir

# ----------------------------------------------------------------------
# Inputs: the sign-off outputs of a run, and the slice's LEF view
# ----------------------------------------------------------------------

# RUN names the run in the pictures, such as RUN=R10. For an earlier
# run, point the two folders at copies of its sign-off outputs.
RUN                  ?=
IMAGES_TOP_SIGNOFF   ?= $(IMAGES_REPO)/build/signoff/jubbah_miu
IMAGES_SLICE_SIGNOFF ?= $(IMAGES_REPO)/build/signoff/miu_slice
IMAGES_SLICE_LEF     ?= $(IMAGES_REPO)/build/miu_slice/views/miu_slice.lef

KIT_LEF     = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS   = $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
SRAM_LEF    = $(KIT_LEF)/fakeram_256x128.lef
FILE_LEF    = $(KIT_LEF)/fakeregfile_128x64.lef

# ======================================================================
# Floorplan picture of the README
# ======================================================================

image-run:
	@test -n "$(RUN)" || { echo "give the run that made the layouts, such as RUN=R10"; exit 1; }

image-floorplan: image-run
	$(PYTHON) $(IMAGES_DIR)/draw_floorplan.py --run $(RUN) \
	    --def $(IMAGES_TOP_SIGNOFF)/layout/final.def --slice-def $(IMAGES_SLICE_SIGNOFF)/layout/final.def \
	    --lef $(CELL_LEFS) $(SRAM_LEF) $(FILE_LEF) $(IMAGES_SLICE_LEF) --png $(IMAGES_DOC)/jubbah_miu_floorplan.png

# The ECO's cells marked on the top after its change
IMAGES_ECO_SIGNOFF ?= $(IMAGES_REPO)/build/signoff/jubbah_miu_eco
IMAGES_ECO_CHANGES ?= $(IMAGES_REPO)/build/jubbah_miu_eco/reports/asap7/jubbah_miu/base/eco_changes.rpt

image-eco: image-run
	$(PYTHON) $(IMAGES_DIR)/draw_floorplan.py --run $(RUN) --changes $(IMAGES_ECO_CHANGES) \
	    --def $(IMAGES_ECO_SIGNOFF)/layout/final.def --slice-def $(IMAGES_SLICE_SIGNOFF)/layout/final.def \
	    --lef $(CELL_LEFS) $(SRAM_LEF) $(FILE_LEF) $(IMAGES_SLICE_LEF) --png $(IMAGES_DOC)/jubbah_miu_eco.png

# ======================================================================
# IR drop pictures of both rails at both levels
# ======================================================================

# Drawn at 1.25 times the virus power, each against its level's share of
# the 3% limit. Sign-off analyses the typical corner at 0.7 V.
IMAGES_SUPPLY_V = 0.7
IMAGES_IR_SCALE = 1.25
TOP_IR_SHARE    = 2.5
SLICE_IR_SHARE  = 0.5

# $(call ir-picture,LEVEL,SIGNOFF,SHARE,NET,NOMINAL,OPTIONS)
define ir-picture
	$(PYTHON) $(IMAGES_DIR)/ir_picture.py --run $(RUN) --signoff $(2) --net $(4) --nominal $(5) \
	    --supply $(IMAGES_SUPPLY_V) --scale $(IMAGES_IR_SCALE) --limit $(3) $(6) \
	    --png $(IMAGES_DOC)/$(1)_ir_$(shell echo $(4) | tr A-Z a-z).png

endef

TOP_IR_OPTIONS   = --lef $(FILE_LEF) $(IMAGES_SLICE_LEF) --block miu_slice --pin-layer M6
SLICE_IR_OPTIONS = --lef $(SRAM_LEF) --bin 1 --pixels 340

image-ir: image-ir-slice image-ir-top

image-ir-top: image-run
	$(call ir-picture,jubbah_miu,$(IMAGES_TOP_SIGNOFF),$(TOP_IR_SHARE),VDD,$(IMAGES_SUPPLY_V),$(TOP_IR_OPTIONS))
	$(call ir-picture,jubbah_miu,$(IMAGES_TOP_SIGNOFF),$(TOP_IR_SHARE),VSS,0,$(TOP_IR_OPTIONS))

image-ir-slice: image-run
	$(call ir-picture,miu_slice,$(IMAGES_SLICE_SIGNOFF),$(SLICE_IR_SHARE),VDD,$(IMAGES_SUPPLY_V),$(SLICE_IR_OPTIONS))
	$(call ir-picture,miu_slice,$(IMAGES_SLICE_SIGNOFF),$(SLICE_IR_SHARE),VSS,0,$(SLICE_IR_OPTIONS))

# ======================================================================
# Strap pitches and clock paths measured in the routed databases
# ======================================================================

# OpenROAD reads sign-off's copy of each database, not the flow's own.
LAYOUT_FIGURES = openroad -python -no_splash -threads 2 $(IMAGES_DIR)/layout_figures.py

layout-figures:
	mkdir -p $(FIGURES_OUT)
	$(LAYOUT_FIGURES) --odb $(IMAGES_TOP_SIGNOFF)/layout/final.odb --sinks miu_slice:clk \
	    --out $(FIGURES_OUT)/jubbah_miu_layout.txt
	$(LAYOUT_FIGURES) --odb $(IMAGES_SLICE_SIGNOFF)/layout/final.odb --sinks fakeram_256x128:clk \
	    --out $(FIGURES_OUT)/miu_slice_layout.txt

# ======================================================================
# Failing case
# ======================================================================

# The picture must fail on a voltage file with a line cut short.
IMAGES_FAULT = $(IMAGES_REPO)/build/images_fault

images-fail:
	rm -rf $(IMAGES_FAULT)
	mkdir -p $(IMAGES_FAULT)/ir
	ln -s $(IMAGES_SLICE_SIGNOFF)/layout $(IMAGES_FAULT)/layout
	cp $(IMAGES_SLICE_SIGNOFF)/ir/VDD.tcl $(IMAGES_FAULT)/ir/
	awk -F, -v OFS=, 'NR == 100 { NF = 4 } { print }' $(IMAGES_SLICE_SIGNOFF)/ir/VDD.voltage.csv \
	    > $(IMAGES_FAULT)/ir/VDD.voltage.csv
	! $(PYTHON) $(IMAGES_DIR)/ir_picture.py --run fault --signoff $(IMAGES_FAULT) --net VDD --nominal $(IMAGES_SUPPLY_V) \
	    --supply $(IMAGES_SUPPLY_V) --limit $(SLICE_IR_SHARE) $(SLICE_IR_OPTIONS) \
	    --png $(IMAGES_FAULT)/miu_slice_ir_vdd.png > $(IMAGES_FAULT)/picture.log
	grep "unparsed line" $(IMAGES_FAULT)/picture.log
	test ! -e $(IMAGES_FAULT)/miu_slice_ir_vdd.png

# ======================================================================
# Spare cell clusters of both levels
# ======================================================================

.PHONY: image-spares

IMAGES_TOP_SPARE_DEF     ?= $(IMAGES_REPO)/build/jubbah_miu_spare/results/asap7/jubbah_miu/base/6_final.def
IMAGES_TOP_SPARE_LIST    ?= $(IMAGES_REPO)/build/jubbah_miu_spare/reports/asap7/jubbah_miu/base/spare_cells.rpt
IMAGES_TOP_SPARE_PLAN    ?= $(IMAGES_REPO)/build/jubbah_miu_spare/spare_plan.tsv
IMAGES_SLICE_SPARE_DEF   ?= $(IMAGES_REPO)/build/miu_slice_spare/results/asap7/miu_slice/base/6_final.def
IMAGES_SLICE_SPARE_LIST  ?= $(IMAGES_REPO)/build/miu_slice_spare/reports/asap7/miu_slice/base/spare_cells.rpt
IMAGES_SLICE_SPARE_PLAN  ?= $(IMAGES_REPO)/build/miu_slice_spare/spare_plan.tsv
IMAGES_SPARE_SLICE_LEF   ?= $(IMAGES_REPO)/build/miu_slice_spare/views/miu_slice.lef

image-spares: image-run
	$(PYTHON) $(IMAGES_DIR)/draw_spares.py --run $(RUN) --def $(IMAGES_TOP_SPARE_DEF) \
	    --spares $(IMAGES_TOP_SPARE_LIST) --plan $(IMAGES_TOP_SPARE_PLAN) --bar 50 --width 900 \
	    --lef $(CELL_LEFS) $(FILE_LEF) $(IMAGES_SPARE_SLICE_LEF) --png $(IMAGES_DOC)/jubbah_miu_spares.png
	$(PYTHON) $(IMAGES_DIR)/draw_spares.py --run $(RUN) --def $(IMAGES_SLICE_SPARE_DEF) \
	    --spares $(IMAGES_SLICE_SPARE_LIST) --plan $(IMAGES_SLICE_SPARE_PLAN) --bar 25 --width 600 \
	    --lef $(CELL_LEFS) $(SRAM_LEF) --png $(IMAGES_DOC)/miu_slice_spares.png

# ======================================================================
# Metal-only change of the top on its spares
# ======================================================================

.PHONY: image-metal

# Each group of used spares within 30 um of each other gets a zoomed
# panel, beside one of the whole die. IMAGES_METAL_WINDOW, as x0 y0 x1 y1
# in um, gives a single zoomed window instead.
IMAGES_METAL_HOME    ?= $(IMAGES_REPO)/build/jubbah_miu_metal
IMAGES_METAL_DEF     ?= $(IMAGES_METAL_HOME)/results/asap7/jubbah_miu/base/6_final.def
IMAGES_METAL_CHANGES ?= $(IMAGES_METAL_HOME)/reports/asap7/jubbah_miu/base/metal_changes.rpt
IMAGES_METAL_SPARES  ?= $(IMAGES_TOP_SPARE_LIST)
IMAGES_METAL_PNG     ?= $(IMAGES_DOC)/jubbah_miu_metal.png
IMAGES_METAL_WINDOW  ?=

image-metal: image-run
	$(PYTHON) $(IMAGES_DIR)/draw_metal.py --run $(RUN) --def $(IMAGES_METAL_DEF) --changes $(IMAGES_METAL_CHANGES) \
	    --spares $(IMAGES_METAL_SPARES) --lef $(CELL_LEFS) $(FILE_LEF) $(IMAGES_SPARE_SLICE_LEF) \
	    $(if $(strip $(IMAGES_METAL_WINDOW)),--window $(IMAGES_METAL_WINDOW)) --png $(IMAGES_METAL_PNG)

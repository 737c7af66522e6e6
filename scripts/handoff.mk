# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels, held pin order
# ----------------------------------------------------------------------

HANDOFF_SCRATCH ?= $(CHECKS_REPO)/build/handoff_scratch

.PHONY: pin-order-doc check-pin-order check-pin-order-placed check-pin-order-fail check-pin-order-placed-fail

# ----------------------------------------------------------------------
# Held pin order of the top
# ----------------------------------------------------------------------

TOP_RESULTS    = $(CHECKS_REPO)/build/jubbah_miu/results/asap7/jubbah_miu/base
PIN_ORDER      = $(PYTHON) $(CHECKS_DIR)/pin_order.py --order $(CHECKS_REPO)/flow/jubbah_miu/north_pin_order.txt \
                 --floorplan $(CHECKS_REPO)/flow/jubbah_miu/floorplan.py
PIN_ORDER_DOC  = $(CHECKS_REPO)/doc/pin_order.rst
PIN_SWAP_DEF   = $(HANDOFF_SCRATCH)/jubbah_miu_pins_swapped.def

check-pin-order:
	$(PIN_ORDER) --def $(TOP_RESULTS)/6_final.def

check-pin-order-placed:
	$(PIN_ORDER) --def $(TOP_RESULTS)/3_place.def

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
	$(call pin-order-fail,$(TOP_RESULTS)/3_place.def)

# The pin table of the document comes from the final DEF
pin-order-doc:
	$(PIN_ORDER) --def $(TOP_RESULTS)/6_final.def --doc $(PIN_ORDER_DOC)

# SIGN-OFF GDS
# Seal ring and density fill are added to the streamed GDS only, in its top
# cell. The database stays as routed.
PYTHON_EXE ?= python3
FINISH_INPUT ?= $(RESULTS)/6_final.gds
SEALED_GDS := $(RESULTS)/6_final_sealed.gds
FINISH_LOG := $(BUILD)/logs/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT)/6_finish_gds.log

# The northeast keep-out of the core gets no fill either.
CORE_END = $(shell echo "$(call flow_setting,PAD_RING_DEPTH) + $(call flow_setting,CORE_SIDE)" | bc)
KEEP_OUT_SIDE = $(shell sed -n 's/^set keep_out_side *\([0-9.]*\).*/\1/p' flow/floorplan_sizes.tcl)
KEEP_OUT_LOW = $(shell echo "$(CORE_END) - $(KEEP_OUT_SIDE)" | bc)
FINISH_KEEPOUT = $(KEEP_OUT_LOW),$(KEEP_OUT_LOW),$(CORE_END),$(CORE_END)

.PHONY: sealed-gds
sealed-gds: $(SEALED_GDS)

$(SEALED_GDS): $(FINISH_INPUT) scripts/finish_gds.py
	mkdir -p $(dir $(FINISH_LOG))
	$(PIN) $(PYTHON_EXE) scripts/finish_gds.py --keepout $(FINISH_KEEPOUT) $< $(@:.gds=.tmp.gds) >$(FINISH_LOG) 2>&1 || { cat $(FINISH_LOG); exit 1; }
	mv $(@:.gds=.tmp.gds) $@
	tail -n 12 $(FINISH_LOG)

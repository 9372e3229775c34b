# SIGN-OFF GDS
# Seal ring and density fill are added to the streamed GDS only, in its top
# cell. The database stays as routed.
PYTHON_EXE ?= python3
FINISH_INPUT ?= $(RESULTS)/6_final.gds
SEALED_GDS := $(RESULTS)/6_final_sealed.gds
FINISH_LOG := $(BUILD)/logs/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT)/6_finish_gds.log

.PHONY: sealed-gds
sealed-gds: $(SEALED_GDS)

$(SEALED_GDS): $(FINISH_INPUT) scripts/finish_gds.py
	mkdir -p $(dir $(FINISH_LOG))
	$(PIN) $(PYTHON_EXE) scripts/finish_gds.py $< $(@:.gds=.tmp.gds) >$(FINISH_LOG) 2>&1 || { cat $(FINISH_LOG); exit 1; }
	mv $(@:.gds=.tmp.gds) $@
	tail -n 12 $(FINISH_LOG)

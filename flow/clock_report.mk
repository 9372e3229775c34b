# CLOCK TREE REPORT
# Insertion delay and skew of each clock group on the final database, with
# sign-off's extraction. Each corner and mode gets a session of its own,
# because with several corners loaded a divided clock's latency mixes them.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_SDC_DIR ?= constraints
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_CORNERS := slow fast

clock_corner_slow := slow_1p08V_125C
clock_corner_fast := fast_1p32V_m40C
clock_libs_slow = $(SLOW_LIBS)
clock_libs_fast = $(FAST_LIBS)

clock_session = ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF_DIR)/$(clock_corner_$(2)).spef \
	LIB_FILES="$(clock_libs_$(2))" MODE=$(1) MODE_SDC=$(CLOCK_SDC_DIR)/jbd_$(1).sdc \
	CORNER=$(clock_corner_$(2)) ROWS=$(CLOCK_REPORT_DIR)/$(1)_$(2).rows \
	MACRO_ROWS=$(CLOCK_REPORT_DIR)/macro_$(2).rows PAIR_ROWS=$(CLOCK_REPORT_DIR)/pairs_$(1)_$(2).rows \
	$(PIN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
	>$(CLOCK_REPORT_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -n 5 $(CLOCK_REPORT_DIR)/$(1)_$(2).log; status=1; };

.PHONY: clock-report
clock-report:
	$(if $(strip $(SLOW_LIBS)),,$(error SLOW_LIBS is empty))
	$(if $(strip $(FAST_LIBS)),,$(error FAST_LIBS is empty))
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(CLOCK_REPORT_DIR)/*.rows $(CLOCK_REPORT_DIR)/clock_report.txt
	status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(MODES),$(call clock_session,$(mode),$(corner)))) \
	{ printf '%-22s %-16s %-6s %6s %7s %7s %7s %7s\n' group corner mode pins min median max skew; \
	  for corner in $(CLOCK_CORNERS); do for mode in $(MODES); do \
	    awk -F'\t' '{ printf "%-22s %-16s %-6s %6s %7s %7s %7s %7s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' \
	      $(CLOCK_REPORT_DIR)/$${mode}_$${corner}.rows || status=1; \
	  done; done; } >$(CLOCK_REPORT_DIR)/clock_report.txt; \
	echo "Clock insertion delay and skew in ns, late arrivals with the mode's derates ($(CLOCK_ODB))"; \
	cat $(CLOCK_REPORT_DIR)/clock_report.txt; \
	echo "Macro ports, func mode: clock pin, capture registers, earliest capture, lead, setup from outputs, hold and setup at inputs"; \
	cat $(CLOCK_REPORT_DIR)/macro_slow.rows $(CLOCK_REPORT_DIR)/macro_fast.rows || status=1; \
	echo "Macro clock pin pairs: clock pin's net, CLK arrival at the clock pin and at the BIST clock pin, difference"; \
	for corner in $(CLOCK_CORNERS); do for mode in func bist; do \
	  cat $(CLOCK_REPORT_DIR)/pairs_$${mode}_$${corner}.rows || status=1; \
	done; done; \
	exit $$status

# The pin pair check must fail on a copy of the database in which a buffer
# splits band0's BIST clock pin from its functional clock pin. The copy is
# timed on the placement estimate, since the SPEF has no wire for the split.
CLOCK_PINS_BAD_DIR ?= $(CLOCK_REPORT_DIR)/pins_bad

.PHONY: clock-pins-bad
clock-pins-bad:
	mkdir -p $(CLOCK_PINS_BAD_DIR)
	ODB=$(CLOCK_ODB) BAD_ODB=$(CLOCK_PINS_BAD_DIR)/bad.odb MACRO=u_core.u_band0.u_sram \
	  $(PIN) openroad -no_init -no_splash -exit scripts/clock_pins_bad.tcl >$(CLOCK_PINS_BAD_DIR)/make.log 2>&1
	if ODB=$(CLOCK_PINS_BAD_DIR)/bad.odb SPEF=placement PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 LIB_FILES="$(SLOW_LIBS)" MODE=func \
	  MODE_SDC=$(CLOCK_SDC_DIR)/jbd_func.sdc CORNER=$(clock_corner_slow) ROWS=$(CLOCK_PINS_BAD_DIR)/func_slow.rows \
	  PAIR_ROWS=$(CLOCK_PINS_BAD_DIR)/pairs.rows \
	  $(PIN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
	  >$(CLOCK_PINS_BAD_DIR)/report.log 2>&1; then \
	  echo "the pin pair check passed a BIST clock pin split by a buffer"; exit 1; \
	fi
	grep -A2 "macro clock pins apart" $(CLOCK_PINS_BAD_DIR)/report.log

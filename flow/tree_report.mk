# TREE-STAGE REPORT
# The clock report, the macro lead rows and the clock power by class on the
# tree stage's database, with the flow's placement estimate. The power needs
# the activity of a sign-off power run (TREE_ACTIVITY, the workload on a final
# netlist of the same RTL); the report fails without it.
TREE_ODB ?= $(RESULTS)/4_cts.odb
TREE_REPORT_DIR ?= $(BUILD)/tree_report
TREE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

tree_session = ODB=$(TREE_ODB) SPEF=placement PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	LIB_FILES="$(clock_libs_$(2))" MODE=$(1) MODE_SDC=constraints/jbd_$(1).sdc \
	CORNER=$(clock_corner_$(2)) ROWS=$(TREE_REPORT_DIR)/$(1)_$(2).rows \
	PIN_ROWS=$(TREE_REPORT_DIR)/$(1)_$(2).pins MACRO_ROWS=$(TREE_REPORT_DIR)/macro_$(2).rows \
	$(PIN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
	>$(TREE_REPORT_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -n 5 $(TREE_REPORT_DIR)/$(1)_$(2).log; status=1; };

.PHONY: tree-report
tree-report:
	test -f $(TREE_ODB) || { echo "tree-report: no $(TREE_ODB)"; exit 1; }
	test -f $(TREE_ACTIVITY) || { echo "tree-report: no activity at $(TREE_ACTIVITY)"; exit 1; }
	mkdir -p $(TREE_REPORT_DIR)
	rm -f $(TREE_REPORT_DIR)/*.rows $(TREE_REPORT_DIR)/*.txt
	status=0; \
	$(call tree_session,func,slow) $(call tree_session,func,fast) \
	$(call tree_session,shift,slow) $(call tree_session,bist,slow) \
	ODB=$(TREE_ODB) LIB_FILES="$(TYP_LIBS)" MODE_SDC=constraints/jbd_func.sdc \
	  ACTIVITY=$(TREE_ACTIVITY) ROWS=$(TREE_REPORT_DIR)/power.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(PIN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/tree_power.tcl \
	  >$(TREE_REPORT_DIR)/power.log 2>&1 || { tail -n 5 $(TREE_REPORT_DIR)/power.log; status=1; }; \
	echo "Clock insertion delay and skew in ns at the tree stage, placement estimate ($(TREE_ODB))"; \
	for rows in func_slow func_fast shift_slow bist_slow; do \
	  awk -F'\t' '{ printf "%-22s %-16s %-6s %6s %7s %7s %7s %7s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' \
	    $(TREE_REPORT_DIR)/$$rows.rows || status=1; \
	done; \
	echo "Macro ports: clock pin, capture registers, earliest capture, lead, setup from outputs, hold and setup at inputs"; \
	cat $(TREE_REPORT_DIR)/macro_slow.rows $(TREE_REPORT_DIR)/macro_fast.rows || status=1; \
	echo "Clock power by class, typical corner, mW"; \
	cat $(TREE_REPORT_DIR)/power.txt || status=1; \
	exit $$status

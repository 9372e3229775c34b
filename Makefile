# JBD halftone decoder chip: RTL to GDS on OpenROAD-flow-scripts, and sign-off.

FLOW_VARIANT ?= base
NUM_CORES ?= 8
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))

BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT)
FLOW_CONFIG ?= flow/config.mk
ORFS := $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

SIGNOFF := signoff/jbd_chip.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants,faults

# Slow-corner Liberty for the project's own checks
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
MODES := func bist shift
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

.PHONY: synth floorplan place global-place cts grt route route-rounds eco-route eco-port-skew eco-hold eco-drc eco final gds picture-routed \
	check-floorplan check-floorplan-bad check-flow early picture model-check ci signoff clean-flow

# SRAM VIEWS FOR THE FLOW
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),build/sram_lef/$(macro).lef)

build/sram_lef/%.lef: scripts/sram_lef.py
	mkdir -p $(dir $@)
	python3 scripts/sram_lef.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$*.lef $@

# FLOW STAGES
synth: $(SRAM_LEFS)
	$(ORFS) synth

floorplan: $(SRAM_LEFS)
	$(ORFS) floorplan

global-place: $(SRAM_LEFS)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: $(SRAM_LEFS)
	$(ORFS) place

cts: $(SRAM_LEFS)
	$(ORFS) cts

grt: $(SRAM_LEFS)
	$(ORFS) grt

route: $(SRAM_LEFS)
	$(ORFS) route

# REPAIR ROUNDS AFTER ROUTING
# The route stage's last hook is the first round of the post-route repair.
# Each further round runs in a session of its own while the round before
# wrote 'continue' to its status (flow/eco_route.tcl), up to the limit.
ECO_ROUND_LIMIT ?= 4
ROUNDS_DONE := $(RESULTS)/5_2_route_rounds.done
ECO_STATUS := $(REPORTS)/eco_route_status.txt

route-rounds: $(SRAM_LEFS)
	$(ORFS) $(RESULTS)/5_2_route.odb
	if [ ! $(ROUNDS_DONE) -nt $(RESULTS)/5_2_route.odb ]; then \
	  test -s $(ECO_STATUS) || { echo "route-rounds: no status in $(ECO_STATUS)"; exit 1; }; \
	  while [ "$$(head -n 1 $(ECO_STATUS))" = continue ]; do \
	    round=$$(( $$(sed -n 2p $(ECO_STATUS) | awk '{print $$2}') + 1 )); \
	    ECO_ROUND=$$round ECO_ROUND_LIMIT=$(ECO_ROUND_LIMIT) \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$round || exit 1; \
	  done; \
	  echo "route-rounds: $$(head -n 1 $(ECO_STATUS)) after round $$(sed -n 2p $(ECO_STATUS) | awk '{print $$2}')"; \
	  touch $(ROUNDS_DONE); \
	fi

# The route stage's last step alone, on its routed database, as round 1
eco-route: $(SRAM_LEFS)
	ECO_ROUND_LIMIT=$(ECO_ROUND_LIMIT) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

# ECO ROUND ON THE ROUTED CHIP
# The post-route repair once more on the routed database, with the extracted
# routes of the first round, then fill, GDS and the sealed GDS again. After
# 'make signoff', 'make eco' and then 'make signoff' judge the chip again.
eco: $(SRAM_LEFS)
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory final sealed-gds

# ECO STAGES AFTER THE REPAIR ROUNDS
# Port skew in shift mode (flow/eco_port_skew.tcl), then hold in each mode
# (flow/eco_hold.tcl), once each on the database that the repair rounds
# leave. Each rewrites it only when it changes something, and its marker
# (with those of the stages before it) is then newer than the database.
ECO_PORT_SKEW_DONE := $(RESULTS)/5_2_route_port_skew.done
ECO_HOLD_DONE := $(RESULTS)/5_2_route_hold.done

eco-port-skew: route-rounds
	if [ ! -e $(ECO_PORT_SKEW_DONE) ] || [ $(RESULTS)/5_2_route.odb -nt $(ECO_PORT_SKEW_DONE) ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_port_skew.tcl RUN_LOG_NAME_STEM=5_2_eco_port_skew || exit 1; \
	  touch $(ROUNDS_DONE) $(ECO_PORT_SKEW_DONE); \
	fi

eco-hold: eco-port-skew
	if [ ! -e $(ECO_HOLD_DONE) ] || [ $(RESULTS)/5_2_route.odb -nt $(ECO_HOLD_DONE) ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold || exit 1; \
	  touch $(ROUNDS_DONE) $(ECO_PORT_SKEW_DONE) $(ECO_HOLD_DONE); \
	fi

# Sign-off's DRC markers that the router does not see (flow/eco_drc.tcl),
# last: their nets are routed again once, on the database that the hold
# stage leaves, and again whenever the list of markers changes.
ECO_DRC_DONE := $(RESULTS)/5_2_route_drc.done

eco-drc: eco-hold
	if [ ! -e $(ECO_DRC_DONE) ] || [ $(RESULTS)/5_2_route.odb -nt $(ECO_DRC_DONE) ] || [ flow/drc_markers.csv -nt $(ECO_DRC_DONE) ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_drc.tcl RUN_LOG_NAME_STEM=5_2_eco_drc || exit 1; \
	  touch $(ROUNDS_DONE) $(ECO_PORT_SKEW_DONE) $(ECO_HOLD_DONE) $(ECO_DRC_DONE); \
	fi

final: eco-drc
	$(ORFS) finish

$(RESULTS)/6_final.gds: eco-drc
	$(ORFS) finish

gds: final

# OWN CHECKS
# Both read the database after global placement and scan stitching.
check-floorplan: global-place
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
	PAD_LIST=doc/pads.csv MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	openroad -no_init -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a copy with a row put back against a
# macro's N-well edge.
check-floorplan-bad: global-place
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(RESULTS)/floorplan_bad.odb \
	openroad -no_init -exit scripts/floorplan_bad_case.tcl
	PLACED_ODB=$(RESULTS)/floorplan_bad.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
	PAD_LIST=doc/pads.csv MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	openroad -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_bad.txt 2>&1; \
	status=$$?; grep '^FAIL\|^CHECK' $(REPORTS)/check_floorplan_bad.txt; \
	test $$status -ne 0 && grep -q "^FAIL every row against a macro's N-well edge blocked" $(REPORTS)/check_floorplan_bad.txt

check-flow: global-place
	for mode in $(MODES); do \
	  PLACED_ODB=$(RESULTS)/3_3_place_gp.odb LIB_FILES="$(SLOW_LIBS)" \
	  MODE=$$mode MODE_SDC=constraints/jbd_$$mode.sdc \
	  openroad -no_init -exit scripts/check_flow.tcl || exit 1; \
	done

# The layout pictures of the placed floorplan in doc/
picture: place
	openroad -python -exit scripts/layout_picture.py $(RESULTS)/3_place.odb doc/floorplan.png
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/3_place.odb $(RESULTS)/3_place.def > $(BUILD)/write_place_def.tcl
	openroad -no_init -exit $(BUILD)/write_place_def.tcl
	klayout -zz -rd def=$(RESULTS)/3_place.def -rd png=doc/layout_placed.png -r scripts/layout_shot.py


early: global-place
	$(PIN) signoff run $(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb

# CONTINUOUS INTEGRATION
model-check:
	python3 tests/gen_cases.py --check

ci: model-check
	signoff run $(SIGNOFF) --only $(CI_SIGNOFF_CHECKS)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-flow early

# SIGN-OFF
# The sign-off command judges the routed chip. Our own checks run after it
# whatever its verdict, and the target fails if any of them fails.
include flow/own_checks.mk
include flow/finish.mk
include flow/views.mk
include flow/clock_report.mk
include flow/tree_report.mk
include flow/bist_load.mk

# The BIST load's activity (a gate-level simulation of the final netlist,
# most of it Verilator's build) needs only the netlist, so it runs beside
# sign-off, on BIST_LOAD_CPUS when given, with its log in its work folder.
signoff: final sealed-gds
	status=0; \
	mkdir -p $(BIST_LOAD_WORK); \
	$(MAKE) --no-print-directory $(BIST_LOAD_WORK)/bist.vcd >$(BIST_LOAD_WORK)/activity.log 2>&1 & activity=$$!; \
	$(PIN) signoff run $(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$activity || { echo "BIST load activity failed (see $(BIST_LOAD_WORK)/activity.log)"; tail -n 20 $(BIST_LOAD_WORK)/activity.log; status=1; }; \
	$(MAKE) --no-print-directory bist-load || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-flow || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-pins-bad || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/results/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT) \
	  $(BUILD)/logs/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT) \
	  $(BUILD)/reports/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT) \
	  $(BUILD)/objects/ihp-sg13g2/jbd_chip/$(FLOW_VARIANT)

# The picture of the routed, sealed chip in the README
picture-routed: $(SEALED_GDS)
	klayout -zz -rd gds=$(SEALED_GDS) -rd png=doc/layout_routed.png -r scripts/layout_shot.py

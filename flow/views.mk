# HAND-OFF VIEWS
# Written from the database and the sealed GDS that sign-off judged, and from
# sign-off's own extraction, so 'make views' runs after 'make signoff'. It
# builds nothing of the flow and fails on a missing input.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(SEALED_GDS)
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_PAD_LIST ?= doc/pads.csv
VIEWS_TOP := jbd_chip

# Typical and fast Liberty, beside the Makefile's SLOW_LIBS. The SRAMs'
# -55 C view stands in at the fast corner.
TYP_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
FAST_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_libs_slow_1p08V_125C = $(SLOW_LIBS)
view_libs_typ_1p20V_25C = $(TYP_LIBS)
view_libs_fast_1p32V_m40C = $(FAST_LIBS)

VIEW_FILES := $(VIEWS_TOP).gds $(VIEWS_TOP).lef $(VIEWS_TOP).v $(VIEWS_TOP)_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP)_$(corner).lib $(VIEWS_TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEWS_TOP)_$(mode).sdc)
VIEWS_LOGS ?= $(VIEWS_DIR)-logs

# The timing views are compared with the flat chip at the synchronous pins
# (scripts/compare_timing_view.tcl and .py). CSn's setup is not compared: its
# worst path in the flat chip goes to the CLK domain's CSn synchronizer and
# is bounded by the crossing's set_max_delay -ignore_clock_latency, which a
# timing model cannot carry (the model gives the SCLK-domain registers'
# slack instead).
VIEW_CHECK_PORTS := HDATA[0] HDATA[1] HDATA[2] HDATA[3] HDATA[4] HDATA[5] HDATA[6] HDATA[7] \
	HVALID HREADY MOSI CSn MISO
VIEW_CHECK_SKIP := --skip "CSn setup"
VIEW_CHECK_TOLERANCE ?= 0.025
view_session = $(PIN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: views
views:
	for input in $(VIEWS_ODB) $(VIEWS_GDS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef); do \
	  test -s $$input || { echo "views: missing input $$input"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_LOGS)/*.log

# GDS and extraction as sign-off read them
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_TOP).gds
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_SPEF_DIR)/$(corner).spef $(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).spef &&) true

# Abstract and netlists
	ODB=$(VIEWS_ODB) LIB_FILES="$(SLOW_LIBS)" PAD_LIST=$(VIEWS_PAD_LIST) VIEWS_DIR=$(VIEWS_DIR) \
	  $(view_session) scripts/write_views.tcl >$(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { tail -n 5 $(VIEWS_LOGS)/abstract.log; exit 1; }

# Timing views, one corner per session
	$(foreach corner,$(VIEW_CORNERS),ODB=$(VIEWS_ODB) LIB_FILES="$(view_libs_$(corner))" \
	  MODE_SDC=constraints/jbd_func.sdc SPEF=$(VIEWS_SPEF_DIR)/$(corner).spef CORNER=$(corner) \
	  LIBERTY=$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib \
	  $(view_session) scripts/write_timing_view.tcl >$(VIEWS_LOGS)/liberty_$(corner).log 2>&1 \
	  || { tail -n 5 $(VIEWS_LOGS)/liberty_$(corner).log; exit 1; }; \
	  LIBERTY=$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib LEF=$(VIEWS_DIR)/$(VIEWS_TOP).lef \
	  $(view_session) scripts/check_timing_view.tcl >>$(VIEWS_LOGS)/liberty_$(corner).log 2>&1 \
	  || { tail -n 5 $(VIEWS_LOGS)/liberty_$(corner).log; exit 1; };)

# Timing views against the flat chip
	$(MAKE) --no-print-directory view-check

# Constraints of each mode
	$(foreach mode,$(MODES),ODB=$(VIEWS_ODB) LIB_FILES="$(SLOW_LIBS)" \
	  MODE_SDC=constraints/jbd_$(mode).sdc SDC=$(VIEWS_DIR)/$(VIEWS_TOP)_$(mode).sdc \
	  $(view_session) scripts/write_mode_sdc.tcl >$(VIEWS_LOGS)/sdc_$(mode).log 2>&1 \
	  || { tail -n 5 $(VIEWS_LOGS)/sdc_$(mode).log; exit 1; };)

# Every view present and not empty
	status=0; \
	for view in $(VIEW_FILES); do \
	  if test -s $(VIEWS_DIR)/$$view; then \
	    printf '%12d  %s\n' $$(stat -c %s $(VIEWS_DIR)/$$view) $$view; \
	  else \
	    echo "views: $$view is missing or empty"; status=1; \
	  fi; \
	done; \
	exit $$status

# TIMING VIEWS AGAINST THE FLAT CHIP
# One session a side and corner; the table of each corner goes to
# $(VIEWS_LOGS)/view_check_CORNER.txt.
.PHONY: view-check
view-check:
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_LOGS)/view_check_*
	$(foreach corner,$(VIEW_CORNERS),SIDE=flat PORTS="$(VIEW_CHECK_PORTS)" \
	  OUT=$(VIEWS_LOGS)/view_check_$(corner)_flat.txt ODB=$(VIEWS_ODB) LIB_FILES="$(view_libs_$(corner))" \
	  MODE_SDC=constraints/jbd_func.sdc SPEF=$(VIEWS_SPEF_DIR)/$(corner).spef \
	  $(view_session) scripts/compare_timing_view.tcl >$(VIEWS_LOGS)/view_check_$(corner).log 2>&1 \
	  || { tail -n 5 $(VIEWS_LOGS)/view_check_$(corner).log; exit 1; }; \
	  SIDE=model PORTS="$(VIEW_CHECK_PORTS)" OUT=$(VIEWS_LOGS)/view_check_$(corner)_model.txt \
	  LIBERTY=$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib CHECK_SDC=constraints/jbd_view_check.sdc \
	  $(PIN) sta -no_init -no_splash -exit scripts/compare_timing_view.tcl >>$(VIEWS_LOGS)/view_check_$(corner).log 2>&1 \
	  || { tail -n 5 $(VIEWS_LOGS)/view_check_$(corner).log; exit 1; }; \
	  python3 scripts/compare_timing_view.py --corner $(corner) --tolerance $(VIEW_CHECK_TOLERANCE) $(VIEW_CHECK_SKIP) \
	  --flat $(VIEWS_LOGS)/view_check_$(corner)_flat.txt --model $(VIEWS_LOGS)/view_check_$(corner)_model.txt \
	  | tee $(VIEWS_LOGS)/view_check_$(corner).txt; \
	  test "$$(tail -n 1 $(VIEWS_LOGS)/view_check_$(corner).txt)" = "VIEW CHECK PASS" || exit 1;)

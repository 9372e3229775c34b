# GRID AT THE BIST LOAD
# Full load is the worse of the workload and the BIST run. Sign-off's ir
# check and em-check judge the workload; this target takes the activity of
# the bench's bist run on the final netlist over its first March run, and
# judges the drop of VDD and VSS and every grid segment at that load, at
# each of sign-off's corners.
SIGNOFF_OUT ?= build/signoff/jbd_chip
BIST_LOAD_NETLIST ?= $(RESULTS)/6_final.v
BIST_LOAD_ODB ?= $(RESULTS)/6_final.odb
BIST_LOAD_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
BIST_LOAD_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
BIST_LOAD_LIMITS ?= signoff/jbd_chip.limits.toml
BIST_LOAD_WORK ?= build/own/bist_load
# The activity's simulation builds on BIST_LOAD_JOBS threads, pinned to
# BIST_LOAD_CPUS when given (else to CPUS). make signoff starts it beside
# sign-off's own run, so the two should have CPUs of their own.
BIST_LOAD_JOBS ?= 6
BIST_LOAD_CPUS ?=
BIST_LOAD_PIN := $(if $(BIST_LOAD_CPUS),taskset -c $(BIST_LOAD_CPUS),$(PIN))
BIST_LOAD_BENCH := tb/jbd_tb.sv tb/jbd_tb_host.sv tb/jbd_tb_spi.sv tb/jbd_tb_engine.sv scripts/bist_window.sv

.PHONY: bist-load

# The simulation takes over half an hour to build on two threads, so a
# second run with other limits or corners reuses its dump.
$(BIST_LOAD_WORK)/bist.vcd: $(BIST_LOAD_NETLIST) $(BIST_LOAD_BENCH) scripts/bist_load.py
	$(BIST_LOAD_PIN) python3 scripts/bist_load.py activity --netlist $(BIST_LOAD_NETLIST) \
	  --work $(BIST_LOAD_WORK) --jobs $(BIST_LOAD_JOBS)

# A missing parasitics file fails its corner, so the target needs sign-off's
# extraction run first.
bist-load: $(BIST_LOAD_WORK)/bist.vcd
	status=0; \
	for corner in $(BIST_LOAD_CORNERS); do \
	  $(PIN) python3 scripts/bist_load.py grid --odb $(BIST_LOAD_ODB) \
	    --spef $(BIST_LOAD_SPEF_DIR)/$$corner.spef --corner $$corner --limits $(BIST_LOAD_LIMITS) \
	    --work $(BIST_LOAD_WORK) --jobs $(BIST_LOAD_JOBS) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "BIST LOAD FAIL"; else echo "BIST LOAD PASS"; fi; \
	exit $$status

# GRID AT THE BIST LOAD
# Full load is the worse of the workload and the BIST run. Sign-off's ir
# check and em-check judge the workload; this target takes the activity of
# the bench's bist run on the final netlist over its first March run, and
# judges the drop of VDD and VSS and every grid segment at that load.
SIGNOFF_OUT ?= build/signoff/jbd_chip
BIST_LOAD_NETLIST ?= $(RESULTS)/6_final.v
BIST_LOAD_ODB ?= $(RESULTS)/6_final.odb
BIST_LOAD_CORNER ?= slow_1p08V_125C
BIST_LOAD_SPEF ?= $(SIGNOFF_OUT)/parasitics/$(BIST_LOAD_CORNER).spef
BIST_LOAD_LIMITS ?= signoff/jbd_chip.limits.toml
BIST_LOAD_WORK ?= build/own/bist_load
BIST_LOAD_JOBS ?= 2
BIST_LOAD_BENCH := tb/jbd_tb.sv tb/jbd_tb_host.sv tb/jbd_tb_spi.sv tb/jbd_tb_engine.sv scripts/bist_window.sv

.PHONY: bist-load

# The simulation takes about 20 minutes to build, so a second run with other
# limits or another corner reuses its dump.
$(BIST_LOAD_WORK)/bist.vcd: $(BIST_LOAD_NETLIST) $(BIST_LOAD_BENCH) scripts/bist_load.py
	$(PIN) python3 scripts/bist_load.py activity --netlist $(BIST_LOAD_NETLIST) \
	  --work $(BIST_LOAD_WORK) --jobs $(BIST_LOAD_JOBS)

# A missing parasitics file fails the target, so it needs sign-off's
# extraction run first.
bist-load: $(BIST_LOAD_WORK)/bist.vcd
	$(PIN) python3 scripts/bist_load.py grid --odb $(BIST_LOAD_ODB) --spef $(BIST_LOAD_SPEF) \
	  --corner $(BIST_LOAD_CORNER) --limits $(BIST_LOAD_LIMITS) --work $(BIST_LOAD_WORK) --jobs $(BIST_LOAD_JOBS)

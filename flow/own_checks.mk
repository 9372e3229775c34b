# OWN GATE-LEVEL CHECKS
# The final netlist once the flow has finished, else the placed one, which
# is written from 3_place.odb on demand.
CHECK_NETLIST ?= $(or $(wildcard $(RESULTS)/6_final.v),$(RESULTS)/3_place.v)
SCAN_NETLIST ?= $(CHECK_NETLIST)
XPROP_NETLIST ?= $(CHECK_NETLIST)

# Current files of the ir check for the core supplies, and the database they
# were computed on
SIGNOFF_OUT ?= build/signoff/jbd_chip
EM_NETS ?= VDD VSS
EM_CURRENTS ?= $(foreach net,$(EM_NETS),$(SIGNOFF_OUT)/ir/$(net).current.csv)
EM_ODB ?= $(RESULTS)/6_final.odb

.PHONY: scan-sim xprop-sim em-check top-layer-check own-checks

$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(BUILD)/write_place_netlist.tcl
	$(PIN) openroad -no_init -exit $(BUILD)/write_place_netlist.tcl

scan-sim: $(SCAN_NETLIST)
	$(PIN) python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST)

xprop-sim: $(XPROP_NETLIST)
	$(PIN) python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST)

# A missing current file fails the check, so em-check needs the ir check run first.
em-check:
	$(PIN) python3 scripts/em_check.py --odb $(EM_ODB) --nets $(EM_NETS) -- $(EM_CURRENTS)

# No signal or clock wire above Metal5 in the final DEF. It stands in for
# sign-off's top_layer item, which counts the ports on the bond pads
# (tb/pending). tests/cases/top_layer_bad.def must fail it.
top-layer-check:
	python3 scripts/top_layer_check.py $(RESULTS)/6_final.def

own-checks: scan-sim xprop-sim em-check top-layer-check

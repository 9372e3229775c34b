# Trial floorplan with the gray and band pairs turned upright (runs/r10).
# Everything else is the main configuration's, but for the placement
# optimizer, which stopped on this floorplan ('bad optional access').
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export MACRO_PLACEMENT_TCL = $(JBD_ROOT)/flow/floorplan_turned.tcl
export ENABLE_DPO = 0

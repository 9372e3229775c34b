# EXTRACTION FOR THE POST-ROUTE REPAIR
# Run in a process of its own by flow/eco_route.tcl. extract_parasitics
# changes the wires of the database it runs on: it drops the router's
# patches, and the detailed router then refused wires of the same session as
# non-orthogonal (DRT-1010 on r14b). The repair's session therefore reads the
# parasitics of a copy.
#
# Sign-off extracts once and scales every capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one (the C_UNIT of its SPEF files), with
# resistances unchanged. The two files written here carry the same factors.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_EXTRACT_SPEF_SLOW)
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(ECO_EXTRACT_SPEF_FAST)

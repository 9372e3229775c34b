# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect skips cells marked do-not-touch, so the kit cells kept from
# the RTL are released for the connection and marked again after it.
set kept [lmap inst [[ord::get_db_block] getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring on TopMetal1 and TopMetal2 is fed by the VDD and VSS pads. Straps
# run up on TopMetal1 and across on TopMetal2 over the whole core, the keep-out
# included, and drop to the Metal1 follow-pins of the rows.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 straps cross
# every one of those pins and join the TopMetal1 straps above. At a 12 um
# pitch each net has at least three straps over the short pins of the edge
# rows, and each 2 um strap carries 4 mA, well above the 8.4 mA a macro draws
# in BIST once shared between the straps.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

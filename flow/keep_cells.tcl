# KIT CELLS FROM THE RTL
# The DOTCLK_DIV buffer is the source of a generated clock, and the tie cells
# at the scan output muxes are replaced by chain ends at stitching. Buffer
# removal and tie repair must leave all of them in place.
set kept [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8" *u_dotclk_buffer*]
set kept [concat $kept [get_cells u_scan_tie_*]]
if {[llength $kept] != 5} {
  error "expected the DOTCLK_DIV buffer and four scan ties, found [llength $kept] cells"
}
set_dont_touch $kept

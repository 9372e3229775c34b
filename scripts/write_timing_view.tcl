foreach name {ODB LIB_FILES MODE_SDC SPEF CORNER LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set top [[ord::get_db_block] getName]

# CONSTRAINTS
# The board's driving cell is skipped while the SDC is read, because
# write_timing_model counts the clock port's driving cell into every arc.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(MODE_SDC)
rename set_driving_cell ""
rename board_driving_cell set_driving_cell

# The forwarded clock is removed too, because write_timing_model relates an
# output that carries a generated clock to itself. DOTCLK, VDO and LVALID then
# have no arc. Their timing is a window at the pins against the divided clock,
# which a timing view cannot express, so the func SDC carries it.
delete_generated_clock [get_clocks DOTCLK]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(LIBERTY)

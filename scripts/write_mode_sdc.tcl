foreach name {ODB LIB_FILES MODE_SDC SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)

# The clocks are propagated through the built tree, as at sign-off.
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC)

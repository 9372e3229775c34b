# HOLD ENDPOINTS OF ONE SIGN-OFF MODE
# Run in a process of its own by flow/eco_hold.tcl, one mode and corner at a
# time, as sign-off times them. Every endpoint with less hold slack than
# HOLD_MARGIN goes to ENDPOINTS with its slack and its setup slack.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# A path end lives until the next timing query, so the endpoints and their
# slacks are read before any setup slack.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(HOLD_MARGIN)] {
  lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
set channel [open $::env(ENDPOINTS) w]
foreach end $ends {
  lassign $end pin slack
  puts $channel [join [list [get_full_name $pin] $slack [get_property $pin slack_max]] "\t"]
}
close $channel
puts "mode_hold: [llength $ends] endpoints under $::env(HOLD_MARGIN) ns in $::env(MODE_SDC)"

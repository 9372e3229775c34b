# HOLD IN EACH SIGN-OFF MODE
# The post-route repair times hold in one session with both corners loaded
# and the flow's merged constraints, which reads some fast-corner hold
# slacks higher than a session with the fast corner alone, as sign-off times
# the chip. This stage extracts the routed chip, times hold at the fast
# corner in every mode in a session of its own (flow/mode_hold.tcl), puts a
# delay cell in front of each endpoint under HOLD_ECO_MARGIN, and routes the
# changed nets again. With no such endpoint it leaves the database alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(JBD_ROOT)/flow/eco_stages.tcl
set block [eco_load]

lassign [eco_extract eco_hold] odb slow_spef fast_spef

# HOLD ENDPOINTS BY MODE
set ::env(LIB_FILES) [concat $::env(FAST_LIB_FILES) $::env(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set ::env(ODB) $odb
set ::env(SPEF) $fast_spef
set ::env(HOLD_MARGIN) $::env(HOLD_ECO_MARGIN)
set worst [dict create]
foreach mode {func bist shift} {
  set ::env(MODE_SDC) constraints/jbd_$mode.sdc
  set ::env(ENDPOINTS) [file join $::env(RESULTS_DIR) eco_hold_$mode.txt]
  eco_session $::env(JBD_ROOT)/flow/mode_hold.tcl [file join $::env(LOG_DIR) 5_2_eco_hold_$mode.log]
  set channel [open $::env(ENDPOINTS)]
  set count 0
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name slack setup
    incr count
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $setup $mode]
    }
  }
  close $channel
  puts "eco_hold: $mode, $count endpoints under $::env(HOLD_ECO_MARGIN) ns at the fast corner"
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
file delete $odb $slow_spef $fast_spef

# DELAY CELLS
# Setup is judged in this session, on both corners of the extraction. A port,
# a reset or set pin, and an endpoint with under 0.8 ns of setup slack are
# left for sign-off to report.
set chosen {}
dict for {name entry} $worst {
  lassign $entry slack mode_setup mode
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
    puts "eco_hold: $name left, $slack ns in $mode"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < 0.8} {
    puts "eco_hold: $name left, $slack ns in $mode, setup slack $setup ns"
    continue
  }
  lappend chosen [list $name $slack $mode]
}

# The incremental global route starts before the edits, so that the new nets
# get guides.
set added {}
if {[llength $chosen]} {
  global_route -start_incremental
}
foreach entry $chosen {
  lassign $entry name slack mode
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  # insert_buffer appends a number to the names that it is given.
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_mode_delay_ -net_name hold_mode_net_]
  lappend added [sta::sta_to_db_inst $buffer]
  puts "eco_hold: delay cell before $name, $slack ns in $mode"
}
puts "eco_hold: [llength $added] delay cells"

if {[llength $added]} {
  # Only the new cells move (see flow/eco_route.tcl, LEGALIZATION).
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $added} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set reroute {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $reroute} {
        lappend reroute $net
      }
    }
  }
  puts "eco_hold: [llength $reroute] nets routed again"
  eco_route_nets $reroute [file join $::env(REPORTS_DIR) 5_route_eco_hold_drc.rpt]
  check_antennas -report_file [file join $::env(REPORTS_DIR) eco_hold_antennas.log]
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

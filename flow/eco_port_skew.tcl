# PORT SKEW IN SHIFT MODE
# In shift mode every scan flip-flop is a port register, and sign-off holds
# each within 1.2 ns of their mean clock arrival. The capture delays put a
# macro's early capture registers late for the macro's lead, and the repair
# rounds do not judge port skew. This stage times the registers' clock in
# shift mode at the slow corner, in a session of its own
# (scripts/clock_report.tcl), and takes out the capture delay nearest to
# each register later than the mean by PORT_SKEW_TARGET, when every
# register behind that delay has setup slack to spare.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(JBD_ROOT)/flow/eco_stages.tcl
set block [eco_load]

lassign [eco_extract eco_port_skew] odb slow_spef fast_spef

# REGISTER ARRIVALS
set ::env(ODB) $odb
set ::env(SPEF) $slow_spef
set ::env(LIB_FILES) [concat $::env(SLOW_LIB_FILES) $::env(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set ::env(MODE) shift
set ::env(MODE_SDC) constraints/jbd_shift.sdc
set ::env(CORNER) slow_1p08V_125C
set ::env(ROWS) [file join $::env(RESULTS_DIR) eco_port_skew.rows]
set ::env(PIN_ROWS) [file join $::env(RESULTS_DIR) eco_port_skew_pins.rows]
eco_session $::env(JBD_ROOT)/scripts/clock_report.tcl [file join $::env(LOG_DIR) 5_2_eco_port_skew_clock.log]
set arrival [dict create]
set channel [open $::env(PIN_ROWS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] clock name delay
  if {![dict exists $arrival $name] || $delay > [dict get $arrival $name]} {
    dict set arrival $name $delay
  }
}
close $channel
if {![dict size $arrival]} {
  error "eco_port_skew: no register arrivals in $::env(PIN_ROWS)"
}
set total 0.0
dict for {name delay} $arrival {
  set total [expr {$total + $delay}]
}
set mean [expr {$total / [dict size $arrival]}]
set bound [expr {$mean + $::env(PORT_SKEW_TARGET)}]
set late {}
dict for {name delay} $arrival {
  if {$delay > $bound} {
    lappend late $name
  }
}
puts "eco_port_skew: [dict size $arrival] registers, mean [format %.3f $mean] ns, [llength $late] later than [format %.3f $bound] ns"
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
file delete $odb $slow_spef $fast_spef

# CAPTURE DELAYS
# The nearest clock_capture_delay_* up each late register's clock path.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set delays {}
foreach name $late {
  set pin [get_pins $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set found ""
  for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[string match clock_capture_delay_* [$driver getName]]} {
      set found $driver
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$found eq ""} {
    puts "eco_port_skew: $name at [format %.3f [dict get $arrival $name]] ns has no capture delay"
  } elseif {$found ni $delays} {
    lappend delays $found
  }
}

# Registers behind a delay, and their worst setup slack at their data pins
proc clock_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clock_* [$load getName]] && [$load findITerm X] ne "NULL"} {
      lappend sinks {*}[clock_sinks $load]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}
set bypassed {}
global_route -start_incremental
foreach delay $delays {
  set worst ""
  foreach register [clock_sinks $delay] {
    foreach pin [get_pins -quiet -of_objects [get_cells [$register getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {CLK RESET_B SET_B}} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$worst ne "" && $worst < 0.5} {
    puts "eco_port_skew: [$delay getName] kept, setup slack [format %.3f $worst] ns behind it"
    continue
  }
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $delay} continue
    $iterm disconnect
    $iterm connect $input
  }
  puts "eco_port_skew: [$delay getName] taken out, setup slack [expr {$worst eq "" ? "-" : [format %.3f $worst]}] ns behind it"
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  lappend bypassed $input
}
puts "eco_port_skew: [llength $bypassed] capture delays taken out"

if {[llength $bypassed]} {
  eco_route_nets $bypassed [file join $::env(REPORTS_DIR) 5_route_eco_port_skew_drc.rpt]
  check_antennas -report_file [file join $::env(REPORTS_DIR) eco_port_skew_antennas.log]
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  global_route -end_incremental -allow_congestion
}

# CLOCK NETWORK POWER BY CLASS
# An estimate of the clock network's power on a database of any stage, in
# the way sign-off groups it: a cell belongs to the clock network when one of
# its outputs carries a clock in func mode, and the clock pads count as pads.
# Typical corner, func mode. Parasitics are the flow's placement estimate
# (SPEF unset) or an extraction (SPEF set). Activity comes from ACTIVITY, a
# file of the form that sign-off writes for its power run (the workload run on
# the final netlist): it names registers, gates and ports, which keep their
# names from synthesis on, while the tree's own cells take the activity that
# the timer propagates from the clock. Unless the database is the one the
# activity came from, the figures are estimates.
#
# Classes: leaf buffers (clkbuf_leaf_*), branch buffers and repeaters (other
# clkbuf_*), dummy loads (clkload*), clock gates (sg13g2_slgcp_1), clock
# multiplexers, the buffers beside gates and multiplexers
# (clock_gate_buffer_*), pad buffers, taps, far register buffers, and
# every other clock cell by name stem. Each class
# gives its cell count, internal and switching power; the switching power of
# a cell is that of the net it drives (wire and input pins).
#
# Writes a tab-separated table to ROWS and prints it.
foreach name {ODB LIB_FILES MODE_SDC ACTIVITY ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(MODE_SDC) $::env(ACTIVITY) {*}$::env(LIB_FILES)] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extraction $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set activity_lines 0
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]*)\)" \{([^ ]+) ([^ ]+)\}$} $line -> name density duty]} {
    set ::so::activity($name) [list $density $duty]
    incr activity_lines
  }
}
close $file
if {$activity_lines == 0} {
  error "no activity in $::env(ACTIVITY)"
}
set pins_set 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      $setter $object {*}$::so::activity($name)
      incr pins_set
    }
  }
}

proc class_of {name cell} {
  if {[string match sg13g2_IOPad* $cell]} { return pads }
  if {[string match clkbuf_leaf* $name]} { return "leaf buffers" }
  if {[string match clkload* $name]} { return "dummy loads" }
  if {[string match clkbuf_* $name]} { return "branch buffers and repeaters" }
  if {[string match sg13g2_slgcp* $cell]} { return "clock gates" }
  if {[string match sg13g2_mux2* $cell] && [string match *_mux.u_mux $name]} { return "clock multiplexers" }
  if {[string match clock_gate_buffer_* $name]} { return "gate and multiplexer buffers" }
  if {[string match clock_pad_buffer_* $name]} { return "pad buffers" }
  if {[string match clock_tap_* $name]} { return "taps" }
  if {[string match clock_tree_far_buffer_* $name] || [string match clock_far_buffer_* $name]} { return "far register buffers" }
  regsub {_?[0-9]+$} $name {} stem
  if {$stem eq ""} { set stem "synthesis cells" }
  return "other: $stem"
}

set classes {}
set counted {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {![llength [get_property $pin clocks]]} continue
  set inst [$pin instance]
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[dict exists $counted $name]} continue
  dict set counted $name 1
  set cell [get_property $inst ref_name]
  set class [class_of $name $cell]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 internal 0.0 switching 0.0 leakage 0.0 cells {}]
  }
  set entry [dict get $classes $class]
  dict incr entry count
  dict set entry internal [expr {[dict get $entry internal] + $internal}]
  dict set entry switching [expr {[dict get $entry switching] + $switching}]
  dict set entry leakage [expr {[dict get $entry leakage] + $leakage}]
  set cells [dict get $entry cells]
  dict incr cells $cell
  dict set entry cells $cells
  dict set classes $class $entry
}

set sequential_internal 0.0
set sequential_count 0
foreach inst [all_registers -cells] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set sequential_internal [expr {$sequential_internal + $internal}]
  incr sequential_count
}

set rows [open $::env(ROWS) w]
puts $rows [join {class cells internal_mw switching_mw total_mw masters} "\t"]
set clock_total 0.0
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  set total [expr {[dict get $entry internal] + [dict get $entry switching] + [dict get $entry leakage]}]
  if {$class ne "pads"} {
    set clock_total [expr {$clock_total + $total}]
  }
  set masters [join [lmap {cell n} [dict get $entry cells] { format %s:%d $cell $n }] " "]
  puts $rows [join [list $class [dict get $entry count] \
    [format %.3f [expr {[dict get $entry internal] * 1e3}]] \
    [format %.3f [expr {[dict get $entry switching] * 1e3}]] \
    [format %.3f [expr {$total * 1e3}]] $masters] "\t"]
}
puts $rows [join [list "clock network without pads" - - - [format %.3f [expr {$clock_total * 1e3}]] -] "\t"]
puts $rows [join [list "registers' internal power" $sequential_count [format %.3f [expr {$sequential_internal * 1e3}]] - - -] "\t"]
close $rows
puts "tree_power: $parasitics, activity for $pins_set pins and ports from $::env(ACTIVITY)"
puts [exec cat $::env(ROWS)]
puts "TREE POWER WRITTEN"

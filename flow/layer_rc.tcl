# LAYER PARASITICS
# The platform's per-layer estimates, with two changes that follow how
# sign-off extracts.
# - Vias: the platform sets each via's resistance to a tenth of the kit's
#   technology view (2 ohm for Via1 to Via4, where the view gives 20), and
#   the database keeps that value, so the flow's own extraction used it too.
#   Sign-off extracts with the view's values.
# - Corners: sign-off scales every wire capacitance by 1.12 at the slow corner
#   and by 0.88 at the fast one. The estimates here do the same.
# - Clock wires: the platform estimates them at 2.49 ohm/um and 0.145 fF/um.
#   Sign-off's extraction of r39's routed clock nets (the 141 over 300 um,
#   slow corner) gave a median of 1.08 ohm/um and 0.174 fF/um before the
#   corner factor, since the tree runs on Metal2 to Metal5 (82% on Metal2
#   and Metal3). With the platform's values the tree stage read the CLK
#   registers 0.20 ns later than sign-off on average (r39, 5,187 registers),
#   and long clock wires most of all. The estimate here takes sign-off's.
# On r14a the flow read the worst setup path 0.69 ns better than sign-off.
set ::jbd_layer_rc {}
set ::jbd_wire_rc {}
rename set_layer_rc ::jbd_platform_set_layer_rc
rename set_wire_rc ::jbd_platform_set_wire_rc
proc set_layer_rc {args} { lappend ::jbd_layer_rc $args }
proc set_wire_rc {args} { lappend ::jbd_wire_rc $args }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc {}
rename ::jbd_platform_set_layer_rc set_layer_rc
rename ::jbd_platform_set_wire_rc set_wire_rc

proc jbd_scaled_capacitance {arguments factor} {
  set index [lsearch -exact $arguments -capacitance]
  if {$index >= 0} {
    lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $factor}]
  }
  return $arguments
}

set jbd_corner_factors {slow 1.12 fast 0.88}
foreach arguments $::jbd_layer_rc {
  if {[lindex $arguments 0] eq "-via"} continue
  foreach {corner factor} $jbd_corner_factors {
    set_layer_rc -corner $corner {*}[jbd_scaled_capacitance $arguments $factor]
  }
}
set ::jbd_clock_wire_rc {-clock -resistance 1.08E-03 -capacitance 1.74E-04}
set clock_entries [lsearch -all -index 0 $::jbd_wire_rc -clock]
if {[llength $clock_entries] != 1} {
  error "layer_rc: [llength $clock_entries] clock wire entries in the platform's setRC.tcl, 1 expected"
}
lset ::jbd_wire_rc [lindex $clock_entries 0] $::jbd_clock_wire_rc
foreach arguments $::jbd_wire_rc {
  foreach {corner factor} $jbd_corner_factors {
    set_wire_rc -corner $corner {*}[jbd_scaled_capacitance $arguments $factor]
  }
}
foreach {layer resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $layer -resistance $resistance
}

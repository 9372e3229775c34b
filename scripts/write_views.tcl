foreach name {ODB LIB_FILES PAD_LIST VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set top [$block getName]
set lef_file $::env(VIEWS_DIR)/$top.lef

# ABSTRACT
# The chip is one obstruction on every layer, with its pins on the bond pads.
write_abstract_lef -bloat_occupied_layers $lef_file

# NETLISTS
# Fill, antenna, corner and bond-pad cells are left out, as in the flow's
# own final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set kept 1
    foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHRU CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $pattern $type]} {
        set kept 0
      }
    }
    if {$kept && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      set kept 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set kept 1
        }
      }
    }
    if {!$kept} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(VIEWS_DIR)/${top}_power.v

# PINS OF THE ABSTRACT
# Every signal of the pad list is a pin of the LEF with a TopMetal2 shape
# inside its own bond pad, and the LEF has no other signal pin.
set pin ""
set layer ""
set pin_use {}
set pin_rects {}
set file [open $lef_file]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      dict set pin_use $pin ""
    }
    USE {
      if {$pin ne ""} {
        dict set pin_use $pin [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        dict lappend pin_rects $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $file

set pad_of {}
set file [open $::env(PAD_LIST)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ","] instance cell side position signal
  if {[string match sg13g2_IOPad*Vdd $cell] || [string match sg13g2_IOPad*Vss $cell]} continue
  dict set pad_of $signal $instance
}
close $file

set failures {}
set units [$block getDbUnitsPerMicron]
dict for {signal instance} $pad_of {
  if {![dict exists $pin_use $signal]} {
    lappend failures "$signal is not a pin"
    continue
  }
  set bond [$block findInst IO_BOND_$instance]
  if {$bond eq "NULL"} {
    lappend failures "$instance has no bond pad"
    continue
  }
  set box [$bond getBBox]
  set inside 0
  foreach rect [dict get $pin_rects $signal] {
    lassign $rect rect_layer x0 y0 x1 y1
    if {$rect_layer eq "TopMetal2"
        && round($x0 * $units) >= [$box xMin] && round($y0 * $units) >= [$box yMin]
        && round($x1 * $units) <= [$box xMax] && round($y1 * $units) <= [$box yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend failures "$signal has no TopMetal2 shape on IO_BOND_$instance"
  }
}
set signal_pins 0
dict for {name use} $pin_use {
  if {$use ni {POWER GROUND}} {
    incr signal_pins
    if {![dict exists $pad_of $name]} {
      lappend failures "$name is a signal pin outside the pad list"
    }
  }
}
if {[llength $failures]} {
  error "abstract LEF: [join $failures {; }]"
}
puts "abstract LEF: $signal_pins signal pins, each on its bond pad"

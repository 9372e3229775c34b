foreach name {LIBERTY LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# The timing view parses on its own, and its cell has exactly the pins of
# the abstract.
read_liberty $::env(LIBERTY)
set file [open $::env(LEF)]
set lef_pins {}
set top ""
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set top [lindex $words 1]
    }
    PIN {
      lappend lef_pins [lindex $words 1]
    }
  }
}
close $file
if {$top eq "" || ![llength $lef_pins]} {
  error "$::env(LEF) has no macro or no pins"
}

set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  error "$::env(LIBERTY) has [llength $cell] cells named $top"
}
set failures {}
foreach pin $lef_pins {
  if {[$cell find_liberty_port $pin] eq "NULL"} {
    lappend failures "no pin $pin"
  }
}
foreach port [get_lib_pins */$top/*] {
  set name [get_name $port]
  if {[$port is_bus]} continue
  if {$name ni $lef_pins} {
    lappend failures "pin $name is not in the LEF"
  }
}
if {[llength $failures]} {
  error "$::env(LIBERTY): [join $failures {; }]"
}
puts "timing view: [llength $lef_pins] pins, as in the LEF"

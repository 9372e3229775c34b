# Slack at the synchronous pins, from the flat chip or from its timing view.
#
# SIDE=flat reads the final database, the corner's Liberty and SPEF and the
# mode's SDC the way scripts/write_timing_view.tcl does (no board driving
# cell, no DOTCLK). SIDE=model reads only the chip's Liberty model, wraps its
# cell in a top of the same pins and applies constraints/jbd_view_check.sdc,
# the port constraints of the same SDC without the on-chip derates,
# which write_timing_model leaves out of the arcs. Both write one line for
# each synchronous pin and check: PORT setup|hold SLACK [NOMINAL]. The flat
# side gives the slack under the mode's derates, as sign-off reads it, and
# then with the derates set to 1, the nominal timing that the model should
# repeat. A pin or check without a path is an error, so nothing is left out
# silently.
foreach name {SIDE PORTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

set top jbd_chip
switch -- $::env(SIDE) {
  flat {
    foreach name {ODB LIB_FILES MODE_SDC SPEF} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
      }
    }
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_db $::env(ODB)
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(MODE_SDC)
    rename set_driving_cell ""
    rename board_driving_cell set_driving_cell
    delete_generated_clock [get_clocks DOTCLK]
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
  }
  model {
    foreach name {LIBERTY CHECK_SDC} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
      }
    }
    read_liberty $::env(LIBERTY)
    set cell [get_lib_cells */$top]
    if {[llength $cell] != 1} {
      error "$::env(LIBERTY) has no single cell $top"
    }
    # A top of the same pins around one instance of the model; bus bits
    # become buses of their highest index.
    set scalars {}
    array set width {}
    array set direction {}
    foreach pin [get_lib_pins */$top/*] {
      if {[$pin is_bus]} continue
      set name [get_name $pin]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        if {![info exists width($base)] || $bit + 1 > $width($base)} {
          set width($base) [expr {$bit + 1}]
        }
        set direction($base) [get_property $pin direction]
      } else {
        lappend scalars $name
        set direction($name) [get_property $pin direction]
      }
    }
    set names {}
    set decls {}
    set conns {}
    foreach name [concat $scalars [array names width]] {
      set kind [expr {$direction($name) eq "output" ? "output" : "input"}]
      set range [expr {[info exists width($name)] ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
      lappend names $name
      lappend decls "  $kind $range$name;"
      lappend conns "    .$name\($name\)"
    }
    set wrapper [file join [file dirname $::env(OUT)] view_wrapper.v]
    set file [open $wrapper w]
    puts $file "module view_top ([join $names {, }]);"
    puts $file [join $decls "\n"]
    puts $file "  $top u_chip (\n[join $conns ",\n"]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design view_top
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
  }
  default {
    error "SIDE must be flat or model"
  }
}

proc pin_slacks {ports} {
  set slacks {}
  set failures {}
  foreach port $ports {
    set object [get_ports $port]
    set dir [get_property $object direction]
    foreach {check delay} {setup max hold min} {
      if {$dir eq "input"} {
        set paths [find_timing_paths -from $object -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $object -path_delay $delay -group_path_count 1]
      }
      if {![llength $paths]} {
        lappend failures "$port $check: no path"
        continue
      }
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks "$port $check" $worst
    }
  }
  if {[llength $failures]} {
    error "compare_timing_view: [join $failures {; }]"
  }
  return $slacks
}

set slacks [pin_slacks $::env(PORTS)]
if {$::env(SIDE) eq "flat"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set nominal [pin_slacks $::env(PORTS)]
}
set out [open $::env(OUT) w]
dict for {key slack} $slacks {
  if {$::env(SIDE) eq "flat"} {
    puts $out [format "%s %.4f %.4f" $key $slack [dict get $nominal $key]]
  } else {
    puts $out [format "%s %.4f" $key $slack]
  }
}
close $out
puts "compare_timing_view: $::env(SIDE) slacks in $::env(OUT)"

foreach name {ODB SPEF LIB_FILES MODE MODE_SDC CORNER ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# DESIGN AND PARASITICS
# The SDC comes before the SPEF, because a load set after read_spef is timed
# wrongly until the SPEF is read again.
# SPEF=placement or SPEF=global_routing takes the flow's own estimate, with
# the layer values and corner scaling of flow/layer_rc.tcl, for the tree
# stage and for global routing.
set placement [expr {$::env(SPEF) in {placement global_routing}}]
if {$placement} {
  set rc_corner [lindex [split $::env(CORNER) _] 0]
  if {$rc_corner ni {slow fast}} {
    error "no placement estimate for the corner $::env(CORNER)"
  }
  define_corners $rc_corner
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner $rc_corner $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$placement} {
  # flow/layer_rc.tcl sets both of the flow's corners; only this one is
  # defined here.
  foreach command {set_layer_rc set_wire_rc} {
    rename $command ::jbd_real_$command
    proc $command {args} [format {
      set index [lsearch -exact $args -corner]
      if {$index >= 0 && [lindex $args [expr {$index + 1}]] ne $::rc_corner} return
      ::jbd_real_%s {*}$args
    } $command]
  }
  source [file dirname [info script]]/../flow/layer_rc.tcl
  foreach command {set_layer_rc set_wire_rc} {
    rename $command {}
    rename ::jbd_real_$command $command
  }
  estimate_parasitics -$::env(SPEF)
} else {
  read_spef $::env(SPEF)
}

# UNANNOTATED DRIVERS
# Ports and the bond-pad nets behind them carry no wire, so only drivers
# inside the chip count. Every net on a clock path must have parasitics.
# The placement estimate gives every net a wire, so the check is for
# extractions only.
set unannotated {}
if {!$placement} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set sections 0
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
    } elseif {$sections > 0} {
      dict set unannotated $line 1
    } else {
      error "unexpected line in the annotation report: $line"
    }
  }
  if {$sections != 2} {
    error "the annotation report has $sections sections, not 2"
  }
}

sta::find_timing

# CLOCK OF EACH SOURCE
set source_clock {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict lappend source_clock [get_full_name $pin] $clock
  }
}

# Every register and macro clock pin of the chip acts on its rising edge.
# The late arrival of that edge is taken less the time of the clock edge that
# launched it, so that a falling-edge register behind an inverter and a
# divided clock with its source latency both read as insertion delay from
# the clock's pad. Arrivals that start at no clock source are data, for
# example from a port whose clock is missing, and are skipped. When a pin to
# pass through is given, only arrivals whose path passes it count.
proc insertion_delays {pins clock_name {through ""}} {
  global source_clock unannotated
  set delays {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    set latest ""
    while {[$iterator has_next]} {
      set path [$iterator next]
      set start [$path start_path]
      set start_name [get_full_name [$start pin]]
      if {![dict exists $source_clock $start_name]} continue
      set clock ""
      foreach candidate [dict get $source_clock $start_name] {
        if {[get_name $candidate] eq $clock_name} {
          set clock $candidate
        }
      }
      if {$clock eq ""} continue
      set path_names {}
      foreach path_pin [$path pins] {
        lappend path_names [get_full_name $path_pin]
      }
      if {$through ne "" && $through ni $path_names} continue
      foreach name $path_names {
        if {[dict exists $unannotated $name] && [string first "/" $name] >= 0} {
          error "$name on the clock path to [get_full_name $pin] has no parasitics"
        }
      }
      set edge_index [expr {[$start edge] in {"^" "rise"} ? 0 : 1}]
      set edge_time [lindex [$clock waveform] $edge_index]
      set delay [expr {([$path arrival] - $edge_time) * 1e9}]
      if {$latest eq "" || $delay > $latest} {
        set latest $delay
      }
    }
    $iterator finish
    if {$latest ne ""} {
      lappend delays $latest
      if {$::pin_rows ne ""} {
        puts $::pin_rows [join [list $clock_name [get_full_name $pin] [format %.3f $latest]] "\t"]
      }
    }
  }
  return $delays
}

set rows [open $::env(ROWS) w]
# PIN_ROWS, when set, gets every pin's insertion delay.
set pin_rows ""
if {[info exists ::env(PIN_ROWS)] && $::env(PIN_ROWS) ne ""} {
  set pin_rows [open $::env(PIN_ROWS) w]
}
set empty_groups {}
proc report_group {group delays} {
  global rows empty_groups
  set count [llength $delays]
  if {$count == 0} {
    lappend empty_groups $group
    puts $rows [join [list $group $::env(CORNER) $::env(MODE) 0 - - - -] "\t"]
    return
  }
  set sorted [lsort -real $delays]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  set figures [lmap value [list $low $median $high [expr {$high - $low}]] {format %.3f $value}]
  puts $rows [join [list $group $::env(CORNER) $::env(MODE) $count {*}$figures] "\t"]
}

# PINS
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    lappend register_pins $pin
  }
}
proc mux_output {name} {
  set mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *$name*]
  if {[llength $mux] != 1} {
    error "[llength $mux] cells match the clock mux $name"
  }
  return [get_full_name [get_pins -of_objects $mux -filter "direction == output"]]
}

# GROUPS OF EACH MODE
switch $::env(MODE) {
  func {
    report_group "CLK registers" [insertion_delays $register_pins CLK]
    report_group "CLK macro pins" [insertion_delays [get_pins -of_objects $macros -filter "name =~ ?_CLK"] CLK]
    report_group "HCLK registers" [insertion_delays $register_pins HCLK]
    report_group "SCLK registers" [insertion_delays $register_pins SCLK]
    report_group "DOTCLK_DIV registers" [insertion_delays $register_pins DOTCLK_DIV]
  }
  bist {
    report_group "BIST macro pins" [insertion_delays [get_pins -of_objects $macros -filter "name =~ ?_BIST_CLK"] CLK]
  }
  shift {
    report_group "CLK registers" [insertion_delays $register_pins CLK]
    report_group "HCLK registers on CLK" [insertion_delays $register_pins CLK [mux_output u_hclk_mux]]
    report_group "SCLK registers on CLK" [insertion_delays $register_pins CLK [mux_output u_sclk_mux]]
  }
  default {
    error "unknown mode $::env(MODE)"
  }
}
close $rows
if {$pin_rows ne ""} {
  close $pin_rows
  set pin_rows ""
}

# MACRO LEAD AND VIDEO WINDOW (func mode, when MACRO_ROWS is set)
# For each macro port: the late arrival of CLK at its clock pin, the earliest
# late arrival at the registers that capture its read data, the lead between
# them, the worst setup slack from its outputs, and the worst hold and setup
# slack at its inputs. Then the setup and hold slack of the video outputs, whose
# window the DOTCLK buffer sets.
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} { return - }
  format %.3f [get_property [lindex $paths 0] slack]
}
if {[info exists ::env(MACRO_ROWS)] && $::env(MACRO_ROWS) ne "" && $::env(MODE) eq "func"} {
  set register_of {}
  foreach pin $register_pins {
    dict set register_of [get_full_name [$pin instance]] $pin
  }
  set macro_rows [open $::env(MACRO_ROWS) w]
  foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    foreach port {A B} {
      set clock_pin [get_pins -quiet [get_full_name $macro]/${port}_CLK]
      if {![llength $clock_pin]} continue
      set outputs [get_pins -quiet [get_full_name $macro]/${port}_DOUT*]
      set inputs [get_pins -quiet -filter "direction == input" [get_full_name $macro]/${port}_*]
      set pin_arrival [lindex [insertion_delays $clock_pin CLK] 0]
      set captures {}
      if {[llength $outputs]} {
        foreach path [find_timing_paths -path_delay max -from $outputs -group_path_count 100000 -endpoint_path_count 1] {
          set name [get_full_name [[get_property $path endpoint] instance]]
          if {[dict exists $register_of $name]} {
            lappend captures [dict get $register_of $name]
          }
        }
      }
      set captures [lsort -unique $captures]
      if {[llength $captures]} {
        set first [lindex [lsort -real [insertion_delays $captures CLK]] 0]
        set lead [format %.3f [expr {$first - $pin_arrival}]]
        set first [format %.3f $first]
        set setup [worst_slack max -from $outputs]
      } else {
        lassign {- - -} first lead setup
      }
      set hold [worst_slack min -to $inputs]
      set input_setup [worst_slack max -to $inputs]
      puts $macro_rows [join [list [get_full_name $macro]/$port $::env(CORNER) [format %.3f $pin_arrival] [llength $captures] $first $lead $setup $hold $input_setup] "\t"]
    }
  }
  foreach port {LVALID VDO} {
    set pins [get_ports $port*]
    puts $macro_rows [join [list port:$port $::env(CORNER) - [llength $pins] - - [worst_slack max -to $pins] [worst_slack min -to $pins] -] "\t"]
  }
  close $macro_rows
}

# MACRO CLOCK PIN PAIRS (func and bist modes, when PAIR_ROWS is set)
# The kit's Liberty times a macro's read data from A_CLK (and B_CLK) alone,
# though with BIST_EN high the array runs on A_BIST_CLK. BIST reads are
# therefore timed right only while each BIST clock pin shares its functional
# clock pin's net and arrival, which the clock taps give and this checks.
set pair_tolerance 0.005
if {[info exists ::env(PAIR_ROWS)] && $::env(PAIR_ROWS) ne "" && $::env(MODE) in {func bist}} {
  set pair_rows [open $::env(PAIR_ROWS) w]
  set pair_faults {}
  foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    foreach port {A B} {
      set clock_pin [get_pins -quiet [get_full_name $macro]/${port}_CLK]
      set bist_pin [get_pins -quiet [get_full_name $macro]/${port}_BIST_CLK]
      if {![llength $clock_pin] && ![llength $bist_pin]} continue
      set name [get_full_name $macro]/$port
      if {![llength $clock_pin] || ![llength $bist_pin]} {
        lappend pair_faults "$name has only one of ${port}_CLK and ${port}_BIST_CLK"
        continue
      }
      set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
      set bist_net [get_full_name [get_nets -of_objects $bist_pin]]
      set clock_arrival [lindex [insertion_delays $clock_pin CLK] 0]
      set bist_arrival [lindex [insertion_delays $bist_pin CLK] 0]
      if {$clock_arrival eq "" || $bist_arrival eq ""} {
        lappend pair_faults "$name: CLK reaches only one of its clock pins"
        continue
      }
      set difference [expr {round(($bist_arrival - $clock_arrival) * 1e4) / 1e4}]
      if {$clock_net ne $bist_net} {
        lappend pair_faults "$name: ${port}_CLK on $clock_net, ${port}_BIST_CLK on $bist_net"
      }
      if {abs($difference) > $pair_tolerance} {
        lappend pair_faults "$name: ${port}_BIST_CLK [format %+.3f $difference] ns from ${port}_CLK"
      }
      puts $pair_rows [join [list $name $::env(CORNER) $::env(MODE) $clock_net [format %.3f $clock_arrival] \
        [format %.3f $bist_arrival] [format %+.4f $difference]] "\t"]
    }
  }
  close $pair_rows
  if {[llength $pair_faults]} {
    puts "Error: macro clock pins apart (tolerance $pair_tolerance ns):\n  [join $pair_faults "\n  "]"
    exit 1
  }
}

if {[llength $empty_groups]} {
  puts "Error: no clock pins in [join $empty_groups {, }]"
  exit 1
}
puts "CLOCK REPORT WRITTEN"

# Holds the database that the flow placed to its constraints and supplies:
# every endpoint constrained and every constraint matching something in one
# sign-off mode, every macro legal, every supply pin connected. Run as
# openroad -exit scripts/check_flow.tcl once for each mode, with PLACED_ODB,
# LIB_FILES (the slow corner's Liberty), MODE and MODE_SDC in the
# environment. The last line is CHECK PASS or CHECK FAIL.

set failures 0
proc rule {condition what} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $what"
  } else {
    incr failures
    puts "FAIL $what"
  }
}

foreach name {PLACED_ODB LIB_FILES MODE MODE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# SUPPLIES
# Every supply pin of every instance is on a supply net, and the grid of each
# core supply is one connected piece fed from the pads. Cells join the
# follow-pins only once they are legalized, after global placement.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule {![llength $loose]} "every supply pin is on a supply net ([llength $loose] loose: [lrange $loose 0 4])"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning}]}]
  rule $ok "the grid of $net is connected"
}

# MACROS
# Inside the core, on the 5 nm grid, fixed, in an orientation of the pin
# plan, and overlapping no other macro or pad.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} continue
  lappend boxes [list $inst [$inst getBBox]]
}
foreach entry $boxes {
  lassign $entry inst box
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set oriented [expr {[$inst getOrient] in {R0 MX}}]
  set clashes {}
  foreach other $boxes {
    lassign $other other_inst other_box
    if {$other_inst eq $inst} continue
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend clashes [$other_inst getName]
    }
  }
  rule {$inside && $grid && $fixed && $oriented && ![llength $clashes]} \
    "macro $name legal (inside $inside, grid $grid, fixed $fixed, [$inst getOrient], overlaps: $clashes)"
}

# CONSTRAINTS BY MODE
# Ports that a mode leaves without a delay, all of them clock ports: DOTCLK is
# the forwarded clock itself, and in shift mode the clock muxes cut HCLK and
# SCLK off.
set allowed {
  func  {DOTCLK}
  bist  {DOTCLK}
  shift {DOTCLK HCLK SCLK}
}
set mode $::env(MODE)
set sdc $::env(MODE_SDC)
if {![dict exists $allowed $mode]} {
  error "unknown mode $mode"
}
utl::redirectStringBegin
set read_error [catch {read_sdc $sdc} message]
set read_log [utl::redirectStringEnd]
puts $read_log
rule {!$read_error} "$mode: $sdc reads without error $message"
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|no valid objects|matches no).*$} $read_log]
rule {![llength $unmatched]} "$mode: every name in the constraints matches an object ([llength $unmatched] do not: [lrange $unmatched 0 2])"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set report [sta::redirect_string_end]
set heading ""
set findings {}
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  if {[regexp {^\s+(\S+)} $line -> object] && $heading ne ""} {
    if {$object ni [dict get $allowed $mode]} {
      dict lappend findings $heading $object
    }
  }
}
foreach heading [dict keys $findings] {
  rule 0 "$mode: $heading: [lrange [dict get $findings $heading] 0 4]"
}
rule {![dict size $findings]} "$mode: no unconstrained endpoint, unclocked register, port without a delay, loop or broken generated clock"

if {$failures} {
  puts "CHECK FAIL ($failures rules)"
  exit 1
}
puts "CHECK PASS"

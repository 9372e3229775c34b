set work $::env(BIST_WORK)
set supply $::env(BIST_SUPPLY)
set nominal $::env(BIST_NOMINAL)
set limit_mv $::env(BIST_LIMIT_MV)
set failed 0

if {[catch {

# LIBRARIES, DATABASE AND PARASITICS
foreach lib $::env(BIST_LIBS) { read_liberty $lib }
read_db $::env(BIST_ODB)
read_spef $::env(BIST_SPEF)
read_sdc $::env(BIST_SDC)

# ACTIVITY
read_vcd -scope jbd_tb/dut $::env(BIST_VCD)

set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd clock constant}} { incr annotated }
  }
}
set share [expr {double($annotated) / $pins}]
puts [format "ANNOTATED %d of %d pins (%.1f%%)" $annotated $pins [expr {100.0 * $share}]]
if {$share < $::env(BIST_ANNOTATED)} {
  puts [format "GRID FAIL: the window's dump annotates %.1f%% of the pins, below %.0f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $::env(BIST_ANNOTATED)}]]
  exit 1
}

# POWER
report_power

set block [ord::get_db_block]
set total 0.0
set pads 0.0
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $watts}]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isPad]} { set pads [expr {$pads + $watts}] }
}

# MACRO PORTS BY STATE
# Each BIST port's clock pin draws the energy of its MEN, WEN and REN state
# at each rising edge. The power of a macro is taken at each combination of
# its ports' states that the window saw, weighted by how often each state
# came. The ports' clock pins draw apart, so the product of the ports' own
# shares gives each port exactly its own states.
set states [dict create]
set handle [open $::env(BIST_PORTS)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name port men wen ren count
  dict lappend states $name [list $port $men $wen $ren $count]
}
close $handle

set macro_states 0.0
set macro_independent 0.0
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $states $name]} { error "no BIST port states for $name" }
  set independent [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]

  set combinations [list [list {} 1.0]]
  foreach port [lsort -unique [lmap state [dict get $states $name] { lindex $state 0 }]] {
    set edges 0
    foreach state [dict get $states $name] { if {[lindex $state 0] eq $port} { incr edges [lindex $state 4] } }
    if {$edges == 0} { error "port $port of $name had no clock edge in the window" }
    set next {}
    foreach combination $combinations {
      lassign $combination settings weight
      foreach state [dict get $states $name] {
        lassign $state state_port men wen ren count
        if {$state_port ne $port || $count == 0} continue
        set prefix "$name/[string toupper $port]_BIST_"
        lappend next [list [concat $settings [list ${prefix}MEN $men ${prefix}WEN $wen ${prefix}REN $ren]] \
          [expr {$weight * double($count) / $edges}]]
      }
    }
    set combinations $next
  }

  set watts 0.0
  foreach combination $combinations {
    lassign $combination settings weight
    foreach {pin level} $settings { set_power_activity -pins [get_pins $pin] -activity 0 -duty $level }
    set watts [expr {$watts + $weight * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set macro_states [expr {$macro_states + $watts}]
  set macro_independent [expr {$macro_independent + $independent}]
  puts [format "MACRO %s %.3f mW by state, %.3f mW with independent pins" $name [expr {1e3 * $watts}] [expr {1e3 * $independent}]]
}

set total [expr {$total - $macro_independent + $macro_states}]
puts [format "POWER total %.2f mW, macros %.2f mW (%.2f mW with independent pins), pads %.2f mW, grid load %.2f mW" \
  [expr {1e3 * $total}] [expr {1e3 * $macro_states}] [expr {1e3 * $macro_independent}] [expr {1e3 * $pads}] \
  [expr {1e3 * ($total - $pads)}]]

# GRID RESISTANCES
# The database holds the flow's own layer estimates. The grid is solved with
# the kit's sheet and via resistances from its technology view instead.
set tech [ord::get_db_tech]
set kit_ohms {}
set layer ""
set handle [open $::env(BIST_KIT_LEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    dict set kit_ohms $layer $ohms
  }
}
close $handle
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $kit_ohms [$layer getName]]} {
    error "no resistance for [$layer getName] in $::env(BIST_KIT_LEF)"
  }
}

# SOURCES AND SOLUTION
# The pads' own current is left out. The solver feeds a net through every
# shape of its pins, which here include the ring and the straps, so those
# shapes become wires and a new pin holds only the shapes on the bond pads.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} { set_pdnsim_inst_power -inst [$inst getName] -power 0.0 }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The bond pads are cover cells of their own beside the pad cells.
set pad_boxes {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "COVER" || [string match PAD* $type]} { lappend pad_boxes [$inst getBBox] }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set sources {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_create $wire {*}$shape STRIPE
        foreach pad $pad_boxes {
          if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
            lappend sources $shape
          }
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  puts "GRID $net_name fed at [llength $sources] bond pads"
  if {[llength $sources] != $::env(BIST_SUPPLY_PADS)} {
    error "$net_name has [llength $sources] pin shapes on pads, not $::env(BIST_SUPPLY_PADS)"
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach shape $sources { odb::dbBox_create $pin {*}$shape }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv \
    -enable_em -em_outfile $work/$net_name.current.csv

  # STATIC DROP
  set handle [open $work/$net_name.voltage.csv]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$work/$net_name.voltage.csv: header not read: $header"
  }
  set lowest $supply
  set highest 0.0
  set nodes 0
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} { error "$work/$net_name.voltage.csv: line not read: $line" }
    set lowest [expr {min($lowest, $volts)}]
    set highest [expr {max($highest, $volts)}]
    incr nodes
  }
  close $handle
  if {$nodes == 0} { error "$work/$net_name.voltage.csv has no node" }
  set drop_mv [expr {1e3 * ($net_name eq "VDD" ? $supply - $lowest : $highest)}]
  set verdict [expr {$drop_mv <= $limit_mv ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "DROP %s %.2f mV (%.2f%% of %.2f V) at %d nodes, limit %.1f mV: %s" \
    $net_name $drop_mv [expr {$drop_mv / $nominal / 10.0}] $nominal $nodes $limit_mv $verdict]
}

} error]} {
  puts "GRID FAIL: $error"
  exit 1
}

if {$failed} {
  puts "GRID FAIL"
  exit 1
}
puts "GRID PASS"

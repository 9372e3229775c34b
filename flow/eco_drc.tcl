# SIGN-OFF DRC MARKERS ON THE ROUTED CHIP
# The detailed router keeps the spacing that the technology LEF states
# between shapes of different nets. The kit's deck also measures space and
# notch inside one net's merged shapes (M2.b, 0.21 um), which the LEF does
# not state, so the router can leave a same-net notch that only sign-off
# marks. flow/drc_markers.csv lists each such marker of a build of this
# flow: layer and position in um. This stage finds, for each marker, the
# nets whose routed shapes on that layer lie within DRC_ECO_REACH of it,
# takes their wires off and routes them again. A marker that no net's wire
# reaches stops the stage: the list no longer fits the layout.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(JBD_ROOT)/flow/eco_stages.tcl
set block [eco_load]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.3 * $dbu)}]

# MARKERS
set markers_file $::env(JBD_ROOT)/flow/drc_markers.csv
set channel [open $markers_file]
set markers {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    error "eco_drc: unreadable line in $markers_file: $line"
  }
  lassign $fields layer_name x y rule run
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "eco_drc: unreadable line in $markers_file: $line"
  }
  lappend markers [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $line]
}
close $channel
puts "eco_drc: [llength $markers] markers in $markers_file"

# The distance from a point to a box, 0 inside it
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

# Whether any shape of the wire on the layer lies within reach of the point
proc wire_reaches {wire layer x y reach} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        # A via's box is the outline of its cuts and enclosures.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$layer in [list [$via getTopLayer] [$via getBottomLayer]] && [box_distance $shape $x $y] <= $reach} {
          return 1
        }
      } elseif {[$shape getTechLayer] eq $layer && [box_distance $shape $x $y] <= $reach} {
        return 1
      }
    }
  }
  return 0
}

# NETS AT THE MARKERS
set reroute {}
foreach marker $markers {
  lassign $marker layer x y line
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[wire_reaches $wire $layer $x $y $reach]} {
      lappend found $net
    }
  }
  if {![llength $found]} {
    error "eco_drc: no net's wire within [ord::dbu_to_microns $reach] um of the marker $line"
  }
  foreach net $found {
    puts "eco_drc: [$net getName] at the marker $line"
    if {$net ni $reroute} {
      lappend reroute $net
    }
  }
}

if {[llength $reroute]} {
  global_route -start_incremental
  puts "eco_drc: [llength $reroute] nets routed again"
  eco_route_nets $reroute [file join $::env(REPORTS_DIR) 5_route_eco_drc_drc.rpt]
  check_antennas -report_file [file join $::env(REPORTS_DIR) eco_drc_antennas.log]
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

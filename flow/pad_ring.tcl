source $::env(JBD_ROOT)/flow/floorplan_sizes.tcl

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# The pad rows start inside the seal ring offset and the bond pads.
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# PAD LIST
# Each side's pads are taken in the order of their position, from the west end
# of the north and south sides and from the south end of the east and west
# sides.
set pad_file [open $::env(PAD_LIST)]
gets $pad_file
set pads {north {} east {} south {} west {}}
while {[gets $pad_file line] >= 0} {
  lassign [split $line ,] instance cell side position
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst == "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "pad $instance ($cell) of the pad list is not in the netlist"
  }
  dict lappend pads $side [list $position $instance]
}
close $pad_file

set block [ord::get_db_block]
set die_side [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_low [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pad_width 80.0

# PAD PLACEMENT
# Pads sit at a fixed pitch around an anchor, the centre of one pad given in
# die coordinates along its side.
proc place_side {row names pitch anchor_index anchor_centre} {
  set index 0
  foreach name $names {
    set centre [expr {$anchor_centre + ($index - $anchor_index) * $pitch}]
    place_pad -row $row -location [expr {$centre - 40.0}] $name
    incr index
  }
}

proc side_names {pads side} {
  lmap entry [lsort -integer -index 0 [dict get $pads $side]] { lindex $entry 1 }
}

# North: CLK (position 6 of 11) in the middle of the side.
place_side IO_NORTH [side_names $pads north] 180.0 5 [expr {$die_side / 2}]

# South: spread evenly about the middle.
place_side IO_SOUTH [side_names $pads south] 160.0 6 [expr {$die_side / 2}]

# West: the host pads in the upper half, opposite the host FIFO, with the top
# pad one pitch below the corner cell.
set west [side_names $pads west]
set west_top [expr {$die_side - $io_offset - $::env(IO_LENGTH) - 2 * 100.0}]
place_side IO_WEST $west 100.0 [expr {[llength $west] - 1}] $west_top

# East: DOTCLK centred on the gap between the two band pairs, which lies
# midway between the two lane channels, at the tightest pitch that keeps the
# supply pads below clear of the corner.
set band_height [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]
set band_height [ord::dbu_to_microns $band_height]
set lane_gap_centre [expr {$core_low + $edge_margin + 2 * $band_height + $lane_channel + $pair_gap / 2}]
place_side IO_EAST [side_names $pads east] 86.0 7 $lane_gap_centre

# CORNERS, FILL AND BOND PADS
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
place_io_terminals u_pad_*/pad
source $::env(JBD_ROOT)/flow/io_pins.tcl
remove_io_rows

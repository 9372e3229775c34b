# ONE PIN A PORT
# place_io_terminals gives each signal port two pins, the bond pad square and
# the short stub of the pad cell's own pin beside it, and the detailed router
# refuses a port with two pins (DRT-0302). The bond pad square, where the
# package connects, is kept. Supply ports keep a pin on every supply pad.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pins [$bterm getBPins]
  if {[llength $pins] < 2} continue
  set kept ""
  set kept_area -1
  foreach pin $pins {
    set box [$pin getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$area > $kept_area} {
      set kept $pin
      set kept_area $area
    }
  }
  foreach pin $pins {
    if {$pin ne $kept} {
      odb::dbBPin_destroy $pin
    }
  }
}

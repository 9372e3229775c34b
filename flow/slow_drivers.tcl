# SLOW DRIVERS
# A signal pin whose slew exceeds the limit at the slow corner drives a long
# wire with a small cell. repair_design leaves such a pin while the slew is
# under the Liberty limit, and could not buffer some of them anyway
# (RSZ-0075, makeBufferedNet failed) where the wire crosses a macro: on r16 a
# nor2_2 drove 0.63 pF at 4.06 ns of slew into a channel port buffer, 2.9 ns
# of a -2.95 ns path into band0. Each gets a sg13g2_buf_16 at the pin, which
# takes all of its loads; the caller legalizes and routes. A net with a port
# or a dont-touch load (the DOTCLK divider's output buffer) stays.
proc buffer_slow_drivers {limit prefix} {
  set block [ord::get_db_block]
  set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
  set slow_drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]] > 0} continue
    if {[llength [lmap load [$net getITerms] { if {[[$load getInst] isDoNotTouch]} { set load } else { continue } }]]} continue
    lappend slow_drivers [list $iterm $net [get_full_name $pin] $slew]
  }
  set index 0
  foreach entry $slow_drivers {
    lassign $entry iterm net name slew
    puts "slow_drivers: $name slew $slew"
    while {[$block findInst "${prefix}_buffer_$index"] ne "NULL" || [$block findNet "${prefix}_net_$index"] ne "NULL"} {
      incr index
    }
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $strong_master "${prefix}_buffer_$index"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block "${prefix}_net_$index"]
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr index
  }
  puts "slow_drivers: [llength $slow_drivers] signal pins over $limit ns buffered"
  return [llength $slow_drivers]
}

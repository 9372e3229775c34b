# VIDEO PORT REGISTERS
# VDO and LVALID must lie within 2 ns of DOTCLK at the pins. Their registers
# and the DOTCLK_DIV buffer, which also drives the DOTCLK pad, are moved near
# the core edge beside the three pads, so that the data and the forwarded clock
# leave the buffer over wires of about the same length. Detailed placement
# legalizes them where they land.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 60.0]
set clearance [ord::microns_to_dbu 5.0]

# A pad beside a macro gets its register just above or below that macro.
proc clear_of_macros {block x y clearance} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set below [expr {[$box yMin] - $clearance}]
    set above [expr {[$box yMax] + $clearance}]
    return [expr {($y - $below) < ($above - $y) ? $below : $above}]
  }
  return $y
}

proc pad_driver {block pad_name} {
  set net [[[$block findInst $pad_name] findITerm c2p] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on the c2p pin of $pad_name"
}

foreach pad_name {u_pad_vdo u_pad_lvalid u_pad_dotclk} {
  set pad [$block findInst $pad_name]
  set inst [pad_driver $block $pad_name]
  set pad_box [$pad getBBox]
  set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set x [expr {[$core xMax] - $margin}]
  set y [clear_of_macros $block $x $y $clearance]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "io_flops: [$inst getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) beside $pad_name"
}

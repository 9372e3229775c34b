# ROWS AGAINST A MACRO'S N-WELL EDGE
# A macro's N-well reaches its edge, and the row beyond its 2 um halo faces
# it. Where that row has the macro's orientation (R0 below an R0 macro, MX
# above an MX one), a cell's N-well would end within 1.8 um of the macro's
# (NW.b1): the marker of r17, the clean checkout of 043fd7a and r24 lay
# between band1 and two sg13g2_buf_8 in the R0 row under it. Returns each
# such row with its macro and the span to keep free, the macro's width and
# 2.5 um on each side, unless a hard placement blockage covers it already.
# (Cutting the rows instead, on r26, left a marker at band1's corner from
# the row's remaining cells, and three TM1.b markers where the grid's
# TopMetal1 straps met short row pieces.)
proc facing_rows {block} {
  set reach [ord::microns_to_dbu 2.5]
  set facing {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    set orient [$macro getOrient]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row getOrient] ne $orient} continue
      if {[$row_box xMax] <= [$macro_box xMin] - $reach || [$row_box xMin] >= [$macro_box xMax] + $reach} continue
      if {$orient eq "R0"} {
        set gap [expr {[$macro_box yMin] - [$row_box yMax]}]
      } elseif {$orient eq "MX"} {
        set gap [expr {[$row_box yMin] - [$macro_box yMax]}]
      } else {
        continue
      }
      if {$gap < 0 || $gap > $reach} continue
      set x0 [expr {max([$row_box xMin], [$macro_box xMin] - $reach)}]
      set x1 [expr {min([$row_box xMax], [$macro_box xMax] + $reach)}]
      set covered 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 &&
            [$box yMin] <= [$row_box yMin] && [$box yMax] >= [$row_box yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend facing [list $row $macro $x0 $x1]
      }
    }
  }
  return $facing
}

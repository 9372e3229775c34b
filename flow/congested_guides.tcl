# GUIDES MARKED CONGESTED
# repair_antennas routes the nets that get diodes again in the global router,
# which marks their guides congested where the router's grid overflows; the
# detailed router then refuses every guide (DRT-0352, 'Input route guides are
# congested'), and grt::set_allow_congestion does not change that. On r21t
# (r17's routed database) the incremental global route of this stage ended
# with overflow (GRT-0115) and no guide marked, the detailed route took its
# 626 nets to 0 markers, and the antenna round's 23 nets came back with 549
# guides marked. Such guides are made again with the same layers and boxes,
# unmarked, so that the detailed router takes them and settles the overflow.
# Used by the post-route repair (flow/eco_route.tcl) and after global
# routing (flow/post_global_route.tcl).
proc unmark_congested_guides {block {who eco_route}} {
  set guides 0
  set nets 0
  foreach net [$block getNets] {
    set kept {}
    set marked 0
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { incr marked }
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {!$marked} continue
    $net clearGuides
    foreach entry $kept {
      lassign $entry layer via_layer x0 y0 x1 y1 to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
    incr guides $marked
    incr nets
  }
  puts "$who: $guides congested guides on $nets nets unmarked"
}

# FANOUT SPLIT
# The kit's Liberty allows a fanout of 8, and sign-off counts it on every
# signal driver. The flow's repair leaves some over it: on r17, eight
# load_slew buffers of the placement repair drove 10 loads each. Here each
# signal driver over the limit hands its farthest loads to a sg13g2_buf_4
# placed at their centre, until it drives the limit. The caller legalizes.
proc split_fanout {limit prefix} {
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set added 0
  set drivers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $clock_nets [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set count [expr {[llength $loads] + [$net getBTermCount]}]
    if {$driver eq "" || $count <= $limit || [[$driver getInst] isDoNotTouch]} continue
    incr drivers
    lassign [[$driver getInst] getLocation] dx dy
    set ranked {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] lx ly
      lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load]
    }
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    while {$count > $limit} {
      # The new buffer is one more load of this net.
      set take [expr {min($count - $limit + 1, $limit, [llength $ranked])}]
      if {$take < 2} break
      set group [lrange $ranked 0 [expr {$take - 1}]]
      set ranked [lrange $ranked $take end]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set load [lindex $entry 1]
        lassign [[$load getInst] getLocation] lx ly
        incr sum_x $lx
        incr sum_y $ly
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      set suffix $added
      while {[$block findInst "${prefix}_$suffix"] ne "NULL" || [$block findNet "${prefix}_${suffix}_net"] ne "NULL"} {
        incr suffix
      }
      set name "${prefix}_$suffix"
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $take}]] [ord::dbu_to_microns [expr {$sum_y / $take}]]] \
        -buffer_name $name -net_name ${name}_net
      incr added
      set count [expr {$count - $take + 1}]
    }
    if {$count > $limit} {
      error "split_fanout: [$net getName] still drives $count loads"
    }
  }
  puts "split_fanout: $added buffers for $drivers drivers over $limit loads"
  return $added
}

# A clock buffer of MASTER_NAME at X Y, fed from INPUT_NET, that takes LOADS
# onto a net of its own. The routes of every net it touches are destroyed.
proc insert_clock_buffer {block master_name inst_name net_name x y input_net loads} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block $net_name]
  $buffer_net setSigType CLOCK
  set touched [list $input_net]
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $touched} { lappend touched [$iterm getNet] }
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $buffer_net
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $buffer
}

# CLOCK GATE AND MULTIPLEXER OUTPUT BUFFERS
# The kit's clock gate (sg13g2_slgcp_1) comes in one size, and the tree
# builder roots each gated tree at the centre of its sinks, away from the
# gate. On the clean-checkout sign-off of 043fd7a the write gate of render
# lane 1 drove 260 fF in 1.39 ns (slow corner), and the clock multiplexers
# (rtl/jbd_clock_mux.sv) were alike (the HCLK one drove 237 fF in 0.96 ns in
# shift mode). Each clock gate or clock multiplexer with a load more than
# 20 um away gets a sg13g2_buf_16 beside it, which takes all of its loads.
# Run before the clock tree, so that the tree starts at the buffer and is
# balanced with it; a gate that already drives such a buffer is left alone.
proc buffer_clock_cells {block} {
  set reach [ord::microns_to_dbu 20.0]
  set added 0
  set index 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "sg13g2_slgcp_1"} {
      set output [$inst findITerm GCLK]
    } elseif {$master_name eq "sg13g2_mux2_2" && [string match *_mux.u_mux [$inst getName]]} {
      set output [$inst findITerm X]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    set far 0
    set buffered 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {[string match clock_gate_buffer_* [[$iterm getInst] getName]]} { set buffered 1 }
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $gate_x) + abs($load_y - $gate_y) > $reach} { set far 1 }
    }
    if {$buffered || !$far || ![llength $loads]} continue

    while {[$block findInst clock_gate_buffer_$index] ne "NULL" || [$block findNet clock_gate_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [insert_clock_buffer $block sg13g2_buf_16 clock_gate_buffer_$index clock_gate_net_$index \
      $gate_x $gate_y $net $loads]
    puts "clock_cell_buffers: [$buffer getName] after [$inst getName], [llength $loads] loads"
    incr added
  }
  puts "clock_cell_buffers: $added clock gate and multiplexer output buffers"
  return $added
}

# CLOCK PAD BUFFERS
# An input pad's core-side output (p2c) is a weak driver: on the tree stage
# of r35, CLK's pad drove 285 fF of wire to the tree's root at the centre of
# its sinks, with 0.79 ns of slew, and the root buffer took 0.72 ns on that
# slew (slow corner, placement estimate). Each clock input pad gets a
# sg13g2_buf_16 at the edge of the core nearest to it, which takes all of the
# pad's loads, so that the long wire to the root is driven by the buffer.
# Run before the clock tree; a pad that already drives such a buffer is left
# alone.
proc buffer_clock_pads {block} {
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 10.0]
  set added 0
  foreach pad_name {u_pad_clk u_pad_hclk u_pad_sclk} {
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
      error "clock_cell_buffers: no pad $pad_name"
    }
    set output [$pad findITerm p2c]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "clock_cell_buffers: $pad_name/p2c is on no net"
    }
    set loads {}
    set buffered 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {[string match clock_pad_buffer_* [[$iterm getInst] getName]]} { set buffered 1 }
      lappend loads $iterm
    }
    if {$buffered || ![llength $loads]} continue
    set box [$pad getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set name [string range $pad_name 6 end]
    set buffer [insert_clock_buffer $block sg13g2_buf_16 clock_pad_buffer_$name clock_pad_net_$name \
      $x $y $net $loads]
    puts "clock_cell_buffers: [$buffer getName] after $pad_name, [llength $loads] loads"
    incr added
  }
  puts "clock_cell_buffers: $added clock pad buffers"
  return $added
}

# CLOCK FANOUT
# A clock buffer over the fanout limit gets a twin with the same input, which
# takes the eastern half of its loads and stands at their centre, until no
# clock buffer is over the limit. On the candidate build of 8ad9117 (r26) a
# twin beside its original, a leaf buffer in the spine of the gray column,
# drove its five loads 650 um away at 356 ps of slew (typical corner; limit
# 150). The tree stage runs it after the tree builder, whose branches can
# drive 16 loads when repeaters are far apart, and the post-route repair
# again.
proc twin_clock_buffers {block limit} {
  set twins 0
  set over 1
  while {$over} {
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
      }
      if {$driver eq "" || [llength $loads] <= $limit} continue
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      set twin_name "[$inst getName]_twin"
      set twin_net_name "[$net getName]_twin"
      set suffix 0
      while {[$block findInst $twin_name] ne "NULL" || [$block findNet $twin_net_name] ne "NULL"} {
        set twin_name "[$inst getName]_twin_$suffix"
        set twin_net_name "[$net getName]_twin_$suffix"
        incr suffix
      }
      set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
      }}} $loads]
      set moved [lrange $loads [expr {[llength $loads] / 2}] end]
      set x 0
      set y 0
      foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $moved]}]
      set y [expr {$y / [llength $moved]}]
      # A twin of a buffer fed from a clock pad stands beside it: on e33 the
      # pad buffer's twin stood 160 um away, among its loads, and the pad's
      # weak output drove the wire to it with 0.57 ns of slew.
      if {[string match clock_pad_buffer_* [$inst getName]] || [string match clock_macro_root* [$inst getName]]} {
        lassign [$inst getLocation] x y
      }
      insert_clock_buffer $block [[$inst getMaster] getName] $twin_name $twin_net_name \
        $x $y $input $moved
      incr twins
      incr over
    }
  }
  return $twins
}

# FAR CLOCK SINKS
# Sinks at the far end of a long clock wire get a buffer among them, placed
# by their pins: on r39 a buffer placed by a band macro's origin, 580 um from
# its clock pin, left the pin over the limit in every repair round. FAR_SINKS
# maps a net's name to its far sinks, each a list whose second element is the
# sink's iterm. Far sinks of one net that lie apart get a buffer for each
# group: on r17 one buffer at the centre of six host FIFO sinks spread over
# 1,020 um left three of them at 261 ps of slew (typical corner; the limit is
# 150).
proc buffer_far_clock_sinks {block far_sinks master_name inst_prefix net_prefix} {
  set group_reach [ord::microns_to_dbu 150.0]
  set index 0
  set groups_total 0
  foreach name [dict keys $far_sinks] {
    set net [$block findNet $name]
    set ranked {}
    foreach sink [dict get $far_sinks $name] {
      set pin_box [[lindex $sink 1] getBBox]
      lappend ranked [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $sink]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set groups {}
    set group {}
    foreach entry $ranked {
      if {[llength $group]} {
        lassign [lindex $group 0] first_y first_x
        if {abs([lindex $entry 0] - $first_y) + abs([lindex $entry 1] - $first_x) > $group_reach} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $entry
    }
    lappend groups $group
    foreach group $groups {
      set x 0
      set y 0
      foreach entry $group {
        incr x [lindex $entry 1]
        incr y [lindex $entry 0]
      }
      set count [llength $group]
      while {[$block findInst "$inst_prefix$index"] ne "NULL" || [$block findNet "$net_prefix$index"] ne "NULL"} {
        incr index
      }
      insert_clock_buffer $block $master_name "$inst_prefix$index" "$net_prefix$index" \
        [expr {$x / $count}] [expr {$y / $count}] $net [lmap entry $group { lindex $entry 2 1 }]
      incr index
      incr groups_total
    }
  }
  return $groups_total
}

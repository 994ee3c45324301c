proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc clock_net_name {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# the net ahead of any clock gates and clock tree buffers, so that registers behind gates and leaves of one clock
# share a domain
proc clock_root_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $net
    }
    if {$net eq "NULL"} {
      error "scan: [$driver getName] has no clock input net"
    }
  }
}

# Flops in chain order. Before the clock tree, rows of flops as serpentine gives them. On a built tree, the flops of
# each leaf net follow one another, and the leaves of one feed (the net ahead of their drivers) too: the chain starts
# at the feed whose flops' centre is nearest the serpentine's first flop and goes on each time to the nearest feed not
# yet taken, inside a feed from leaf to nearest leaf, and inside a leaf from flop to nearest flop, so that a hop stays
# on one leaf or goes to a neighbouring one.
proc nearest_first {items x y} {
  set best ""
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# the net that feeds a leaf net's driver, or the leaf net itself where no buffer drives it
proc leaf_feed {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach pin {A CLK} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [[$input getNet] getName]
      }
    }
  }
  return [$net getName]
}

# centres of groups of flops: {name x y} for each key of a dict of flop lists
proc group_centres {groups} {
  set centres {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach flop $members {
      lassign [inst_center $flop] x y
      incr sx $x
      incr sy $y
    }
    lappend centres [list $name [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  return $centres
}

proc scan_order {flops band} {
  set rows [serpentine $flops $band]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $rows
  }
  # leaves, and the leaves of one feed
  set leaves [dict create]
  set feeds [dict create]
  foreach flop $rows {
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
      dict lappend feeds [leaf_feed $net] [$net getName]
    }
    dict lappend leaves [$net getName] $flop
  }
  set feed_flops [dict create]
  dict for {feed names} $feeds {
    foreach name $names {
      dict lappend feed_flops $feed {*}[dict get $leaves $name]
    }
  }
  lassign [inst_center [lindex $rows 0]] x y
  set ordered {}
  set open_feeds [group_centres $feed_flops]
  while {[llength $open_feeds]} {
    set feed [nearest_first $open_feeds $x $y]
    set open_feeds [lsearch -all -inline -not -exact $open_feeds $feed]
    set feed_leaves [dict create]
    foreach name [dict get $feeds [lindex $feed 0]] {
      dict set feed_leaves $name [dict get $leaves $name]
    }
    set open [group_centres $feed_leaves]
    while {[llength $open]} {
      set leaf [nearest_first $open $x $y]
      set open [lsearch -all -inline -not -exact $open $leaf]
      set left {}
      foreach flop [dict get $leaves [lindex $leaf 0]] {
        lassign [inst_center $flop] fx fy
        lappend left [list $flop $fx $fy]
      }
      while {[llength $left]} {
        set next [nearest_first $left $x $y]
        set left [lsearch -all -inline -not -exact $left $next]
        lappend ordered [lindex $next 0]
        set x [lindex $next 1]
        set y [lindex $next 2]
      }
    }
  }
  return $ordered
}

# rows of flops from north to south, alternately west to east and back
proc serpentine {insts band} {
  set band_dbu [dbu $band]
  # The direction alternates over the bands that hold flops, not over all bands, so that a chain that leaves one
  # band of the die for the other across the lane row goes on from the side where it left off. Of the two ways to
  # start, the one with the shorter wire is taken.
  set rows {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    dict set rows [expr {-int($y / $band_dbu)}] 1
  }
  set best ""
  foreach start {0 1} {
    set turn {}
    set index $start
    foreach row [lsort -integer [dict keys $rows]] {
      dict set turn $row [expr {$index % 2}]
      incr index
    }
    set keyed {}
    foreach inst $insts {
      lassign [inst_center $inst] x y
      set row [expr {-int($y / $band_dbu)}]
      set along [expr {[dict get $turn $row] ? -$x : $x}]
      lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -command scan_order_compare $keyed] {
      lappend ordered [lindex $item 3]
    }
    set length 0
    foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
      lassign [inst_center $from] x0 y0
      lassign [inst_center $to] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$best eq "" || $length < $best_length} {
      set best $ordered
      set best_length $length
    }
  }
  return $best
}

proc scan_order_compare {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}

proc port_location {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage may go metastable in capture, so no chain ends on one.
proc end_off_synchronizer {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::synchronizer_first_stage [[lindex $flops $index] getName]]} break
  }
  if {$index < 0} {
    error "scan: every flop of a chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set keeper [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $keeper
  }
  return $flops
}

# Stitches one chain from a scan input port through groups of flops, one group a clock, to a scan output port.
# Where the clock changes, a latch on the launching clock, open while that clock is low, holds the bit for half a cycle.
proc stitch_chain {chain_index in_port out_port groups} {
  set block [ord::get_db_block]

  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net $in_port]
    $in_bterm connect $in_net
  }
  set in_buffer [new_cell $::scan_port_buffer scan_in_buffer_$chain_index [port_location $in_port]]
  [$in_buffer findITerm A] connect $in_net
  set previous [new_net scan_in_net_$chain_index]
  [$in_buffer findITerm X] connect $previous

  set latches 0
  set count 0
  set previous_clock ""
  set last_flop ""
  set longest_hop 0.0
  set longest_between "none"
  foreach group $groups {
    foreach flop $group {
      set clock [[$flop findITerm CLK] getNet]
      if {$previous_clock ne "" && [clock_root_net $clock] ne [clock_root_net $previous_clock]} {
        set latch [new_cell $::lockup_latch scan_lockup_${chain_index}_$latches [inst_center $last_flop]]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $previous_clock
        set tie [new_cell sg13g2_tiehi scan_lockup_tie_${chain_index}_$latches [inst_center $last_flop]]
        set tie_net [new_net scan_lockup_tie_net_${chain_index}_$latches]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set previous [new_net scan_lockup_net_${chain_index}_$latches]
        [$latch findITerm Q] connect $previous
        incr latches
      }
      # The longest hop of each chain is printed, since a long one is a shift-only wire across the level.
      if {$last_flop ne "" && [hop_length $last_flop $flop] > $longest_hop} {
        set longest_hop [hop_length $last_flop $flop]
        set longest_between "[$last_flop getName] and [$flop getName]"
      }
      # A long hop gets a buffer beside the flop that drives it, so that the functional net keeps a short wire.
      if {$last_flop ne "" && [hop_length $last_flop $flop] > $::scan_hop_limit} {
        set hop [new_cell $::scan_hop_buffer scan_hop_${chain_index}_$count [inst_center $last_flop]]
        [$hop findITerm A] connect $previous
        set previous [new_net scan_hop_net_${chain_index}_$count]
        [$hop findITerm X] connect $previous
      }
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$flop findITerm Q] getNet]
      set previous_clock $clock
      set last_flop $flop
      incr count
    }
  }

  # The output port keeps its buffer, which drove it from a tie cell until now.
  set out_net [[$block findBTerm $out_port] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    if {$driver ne ""} {
      [$driver findITerm [[lindex [$out_net getITerms] 0] getMTerm]] disconnect
    }
    set driver [new_cell $::scan_port_buffer scan_out_buffer_$chain_index [port_location $out_port]]
    [$driver findITerm X] connect $out_net
  }
  set input [$driver findITerm A]
  set old [$input getNet]
  # A shared tie's net is kept as wired against repairs (flow/lib/ties.tcl), not against the stitch.
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $input disconnect
  $input connect $previous
  if {$old ne "NULL"} {
    remove_dangling_tie $old
  }
  puts [format "scan chain %d: %s -> %d flops, %d lockup latches -> %s" $chain_index $in_port $count $latches $out_port]
  puts [format "scan chain %d: longest hop %.1f um, between %s" $chain_index $longest_hop $longest_between]
  return [list $count $latches]
}

proc hop_length {from to} {
  lassign [inst_center $from] x0 y0
  lassign [inst_center $to] x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

proc remove_dangling_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# splits flops into chains of near-equal length by position along one axis
proc split_by_position {flops chains axis} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] [$flop getName] $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set size [expr {int(ceil([llength $sorted] / double($chains)))}]
  set parts {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set part {}
    foreach item [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lappend part [lindex $item 2]
    }
    lappend parts $part
  }
  return $parts
}

# SRAM read paths: capture registers at the pins, macro clocks ahead of them

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend flops [list $iterm $inst]
      }
    }
  }
  return $flops
}

proc matching_macros {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Global placement spreads the capture registers toward their loads, one of them 600 um from its pin at the top, and
# the read path then carries that wire behind the macro's 5 ns clock-to-output. Each goes just outside the halo in
# front of its pin, on whichever edge the pin lies, and the legalizer finds it a row there.
proc place_macro_captures {patterns halo} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set moved 0
  foreach macro [matching_macros $patterns] {
    set box [$macro getBBox]
    foreach pair [macro_capture_flops $macro] {
      lassign $pair pin flop
      lassign [box_center [$pin getBBox]] pin_x pin_y
      set flop_box [$flop getBBox]
      set width [expr {[$flop_box xMax] - [$flop_box xMin]}]
      set edges [list \
        [expr {$pin_y - [$box yMin]}] [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - [dbu $halo] - $row_height}]] \
        [expr {[$box yMax] - $pin_y}] [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + [dbu $halo]}]] \
        [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - [dbu $halo] - $width}] [expr {$pin_y - $row_height / 2}]] \
        [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + [dbu $halo]}] [expr {$pin_y - $row_height / 2}]]]
      set nearest ""
      foreach {distance place} $edges {
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          lassign $place x y
        }
      }
      $flop setLocation $x $y
      incr moved
    }
  }
  puts "macro captures: $moved registers placed at their pins"
}

# The tree builder counts a macro's own insertion and clocks the leaf that holds the macro early, its capture
# registers with it. The macro clock pins are therefore left off the tree while it is built, and each then joins the
# leaf of most of its capture registers.
proc detach_macro_clocks {patterns} {
  set detached {}
  foreach macro [matching_macros $patterns] {
    set iterm [$macro findITerm A_CLK]
    lappend detached [list $macro [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

proc attach_macro_clocks {detached} {
  foreach entry $detached {
    lassign $entry macro fallback
    set counts {}
    foreach pair [macro_capture_flops $macro] {
      set net [[[lindex $pair 1] findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict incr counts [$net getName]
      }
    }
    set leaf ""
    set most 0
    dict for {name count} $counts {
      if {$count > $most} {
        set leaf $name
        set most $count
      }
    }
    set net [expr {$leaf eq "" ? $fallback : [[ord::get_db_block] findNet $leaf]}]
    [$macro findITerm A_CLK] connect $net
  }
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "macro clocks: no arrival at [llength $pins] capture clock pins"
  }
  return [expr {$total / $count}]
}

# Each macro clock pin goes up its tree, a buffer level at a time, until it lies the lead ahead of its capture
# registers' mean arrival, and delay cells then take back what it overshot by more than the tolerance. The tree
# builder otherwise hangs the pin on a leaf like a register, and it came out up to 0.32 ns after its captures. The
# climb stops at the tree's root net.
proc lead_macro_clocks {patterns lead tolerance delay_master roots} {
  set block [ord::get_db_block]
  foreach macro [matching_macros $patterns] {
    set iterm [$macro findITerm A_CLK]
    set pin [get_pins [$macro getName]/A_CLK]
    set captures [lmap pair [macro_capture_flops $macro] {get_pins [[lindex $pair 1] getName]/CLK}]
    set climbed 0
    while 1 {
      estimate_parasitics -placement
      set ahead [expr {[mean_arrival $captures] - [get_property $pin arrival_max_rise]}]
      set net [$iterm getNet]
      if {$ahead >= $lead || [$net getName] in $roots} break
      set driver ""
      set loads 0
      foreach member [$net getITerms] {
        if {[$member isOutputSignal]} {
          set driver [$member getInst]
        } elseif {[$member isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
      set parent [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $parent
      if {$loads == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr climbed
    }
    set padded 0
    while {$ahead > $lead + $tolerance && $padded < 8} {
      set name [$macro getName]_clock_lead_$padded
      set cell [new_cell $delay_master $name [box_center [$iterm getBBox]]]
      set own [new_net ${name}_net]
      set upstream [$iterm getNet]
      $iterm disconnect
      $iterm connect $own
      [$cell findITerm A] connect $upstream
      [$cell findITerm X] connect $own
      incr padded
      estimate_parasitics -placement
      set ahead [expr {[mean_arrival $captures] - [get_property $pin arrival_max_rise]}]
    }
    puts [format "macro clocks: %s %.3f ns ahead of its %d captures, %d levels up, %d delay cells" \
      [get_full_name $pin] $ahead [llength $captures] $climbed $padded]
  }
  legalize
}

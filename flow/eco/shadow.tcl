source flow/lib/common.tcl

# shadow diagnostics on release 1.1's routed top
# The new registers come with their fan-in cones from the patched RTL's netlist (build/eco/cones.tcl). At a changed
# register the old cone stays and only the difference is added at its D pin. Old cells are locked whenever cells are
# legalized, so that only new cells move.
read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
propagate_clocks
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
source $::env(ECO_CONES)

set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
set old_count [dict size $old_cells]
puts "eco: start database has $old_count cells"

# registers of the old netlist by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  if {$cut > 0 && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc old_register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc q {name} {
  return [pin_net [old_register $name] Q]
}

# an input port's signal behind its port buffer, which hold repair may have made a delay cell
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      return [pin_net $inst X]
    }
  }
  error "eco: port $name has no port buffer"
}

# new cells and nets, with the database's escapes in their names
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

set eco_serial 0
set changed_nets [dict create]

proc touch {net} {
  dict set ::changed_nets [$net getName] 1
}

proc eco_net {{name ""}} {
  if {$name eq ""} {
    set name "eco_net_[incr ::eco_serial]"
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block [escaped $name]]
  touch $net
  return $net
}

proc eco_cell {master name pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  return $inst
}

# a gate with a new output net: gate MASTER OUTPUT_PIN {PIN NET ...}
proc gate {master output pins} {
  set out [eco_net]
  eco_cell $master "eco_[incr ::eco_serial]" [concat $pins [list $output $out]]
  return $out
}

# cut a register's D pin from its old cone and return the old cone's net
proc cut_d {name} {
  set iterm [[old_register $name] findITerm D]
  set net [$iterm getNet]
  touch $net
  $iterm disconnect
  return $net
}

proc drive_d {name net} {
  [[old_register $name] findITerm D] connect $net
  touch $net
}

# new registers and their cones
# Cone nets keep the new netlist's names behind a prefix, register outputs keep their own.
set cone_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf kind net instance pin
  if {$kind eq "port"} {
    dict set cone_nets $net [port_signal $net]
  } else {
    set found [$block findInst $instance]
    if {$found eq "NULL"} {
      error "eco: no register $instance in the start database"
    }
    dict set cone_nets $net [pin_net $found $pin]
  }
}
foreach entry $eco_registers {
  lassign $entry name instance q_net d_net neighbour
  dict set cone_nets $q_net [eco_net $q_net]
}

proc cone_net {name} {
  if {![dict exists $::cone_nets $name]} {
    dict set ::cone_nets $name [eco_net "eco_$name"]
  }
  return [dict get $::cone_nets $name]
}

set new_registers {}
foreach entry $eco_registers {
  lassign $entry name instance q_net d_net neighbour
  set reference [$block findInst $neighbour]
  set flop [eco_cell sg13g2_sdfrbpq_1 $instance [list \
    D [cone_net $d_net] Q [dict get $cone_nets $q_net] \
    RESET_B [pin_net $reference RESET_B] SCE [pin_net $reference SCE]]]
  lappend new_registers [list $name $flop $reference]
}
foreach cell $eco_cone_cells {
  lassign $cell name master pins
  set connections {}
  foreach {pin net} $pins {
    lappend connections $pin [cone_net $net]
  }
  eco_cell $master "eco_cone$name" $connections
}
puts "eco: [llength $new_registers] registers and [llength $eco_cone_cells] cone cells from the patched netlist"

proc new_q {name} {
  foreach entry $::eco_registers {
    if {[lindex $entry 0] eq $name} {
      return [dict get $::cone_nets [lindex $entry 2]]
    }
  }
  error "eco: $name is not a new register"
}

# core read data: SHADOW_FRAMES at word 12 and CTRL bit 2
set address {}
foreach bit {0 1 2 3 4 5} {
  lappend address [q "u_apb_slave.bus_address\[$bit\]"]
}
lassign $address a0 a1 a2 a3 a4 a5
set access [gate sg13g2_nor2b_1 Y [list A [q u_core_registers.bus_acknowledge] B_N [q u_core_registers.u_request_sync.q]]]
set read [gate sg13g2_nor2b_1 Y [list A [q u_apb_slave.bus_write] B_N $access]]
set word12 [gate sg13g2_and3_1 X [list A [gate sg13g2_nor4_1 Y [list A $a5 B $a4 C $a1 D $a0]] B $a3 C $a2]]
set word0 [gate sg13g2_and2_1 X [list A [gate sg13g2_nor4_1 Y [list A $a5 B $a4 C $a3 D $a2]] B [gate sg13g2_nor2_1 Y [list A $a1 B $a0]]]]
set read12 [gate sg13g2_and2_1 X [list A $read B $word12]]
set read0 [gate sg13g2_and2_1 X [list A $read B $word0]]
for {set bit 0} {$bit < 32} {incr bit} {
  set name "u_core_registers.bus_read_data\[$bit\]"
  set old [cut_d $name]
  if {$bit == 2} {
    set old [gate sg13g2_a21o_1 X [list A1 $read0 A2 [new_q u_core_registers.ctrl_hold] B1 $old]]
  }
  drive_d $name [gate sg13g2_a21o_1 X [list A1 $read12 A2 [new_q "u_core_registers.shadow_frames\[$bit\]"] B1 $old]]
}

# word 12 is no longer refused
set old [cut_d u_core_registers.bus_refused]
drive_d u_core_registers.bus_refused [gate sg13g2_and2_1 X [list A $old B [gate sg13g2_nand2_1 Y [list A $access B $word12]]]]

# the mismatch count stops while the frame count is full
set quads {}
for {set first 0} {$first < 32} {incr first 4} {
  set inputs {}
  foreach pin {A B C D} bit [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
    lappend inputs $pin [new_q "u_core_registers.shadow_frames\[$bit\]"]
  }
  lappend quads [gate sg13g2_nand4_1 Y $inputs]
}
set low [gate sg13g2_nor4_1 Y [list A [lindex $quads 0] B [lindex $quads 1] C [lindex $quads 2] D [lindex $quads 3]]]
set high [gate sg13g2_nor4_1 Y [list A [lindex $quads 4] B [lindex $quads 5] C [lindex $quads 6] D [lindex $quads 7]]]
set not_full [gate sg13g2_nand2_1 Y [list A $low B $high]]
set event [q u_remap_sequencer.mismatch_event]
set gated [eco_net]
set moved 0
foreach iterm [$event getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  $iterm disconnect
  $iterm connect $gated
  incr moved
}
touch $event
eco_cell sg13g2_and2_1 "eco_[incr eco_serial]" [list A $event B $not_full X $gated]
puts "eco: mismatch event gated at $moved loads"

# ID 0x43484E02 and word 12 forwarded by the APB side
# the registers are word-addressed, so byte-address bits 1:0 are not read
set paddr {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend paddr [port_signal "apb_paddr\[$bit\]"]
}
lassign $paddr p2 p3 p4 p5 p6 p7 p8 p9 p10 p11
set not_waiting [gate sg13g2_inv_1 Y [list A [q u_apb_slave.waiting]]]
set not_done [gate sg13g2_nand2_1 Y [list A [port_signal apb_penable] B [q u_apb_slave.apb_pready]]]
set start [gate sg13g2_and3_1 X [list A [port_signal apb_psel] B $not_done C $not_waiting]]
set id_word [gate sg13g2_and3_1 X [list \
  A [gate sg13g2_nor4_1 Y [list A $p11 B $p10 C $p9 D $p8]] \
  B [gate sg13g2_nor4_1 Y [list A $p7 B $p6 C $p5 D $p4]] \
  C [gate sg13g2_nor2_1 Y [list A $p3 B $p2]]]]
set id_read [gate sg13g2_and2_1 X [list A $start B $id_word]]
set old [cut_d "u_apb_slave.apb_prdata\[0\]"]
drive_d "u_apb_slave.apb_prdata\[0\]" [gate sg13g2_nor2b_1 Y [list A $id_read B_N $old]]
set old [cut_d "u_apb_slave.apb_prdata\[1\]"]
drive_d "u_apb_slave.apb_prdata\[1\]" [gate sg13g2_or2_1 X [list A $old B $id_read]]

set word12_apb [gate sg13g2_and3_1 X [list \
  A [gate sg13g2_nor4_1 Y [list A $p11 B $p10 C $p9 D $p7]] \
  B [gate sg13g2_nor3_1 Y [list A $p6 B $p3 C $p2]] \
  C [gate sg13g2_and3_1 X [list A $p8 B $p5 C $p4]]]]
set forward [gate sg13g2_and3_1 X [list A $start B $word12_apb C [q u_apb_slave.u_ready_sync.q]]]
set old [cut_d u_apb_slave.waiting]
drive_d u_apb_slave.waiting [gate sg13g2_or2_1 X [list A $old B $forward]]
foreach name {u_apb_slave.apb_pready u_apb_slave.apb_pslverr} {
  set old [cut_d $name]
  drive_d $name [gate sg13g2_nor2b_1 Y [list A $forward B_N $old]]
}

# a held rotation stays on its port at the compare boundary
set sequencer_hold [gate sg13g2_and2_1 X [list \
  A [gate sg13g2_and4_1 X [list A [new_q u_core_registers.ctrl_hold] B [q u_core_registers.ctrl_rotate] \
    C [q u_remap_sequencer.capture_boundary] D [q "u_remap_sequencer.state\[1\]"]]] \
  B [gate sg13g2_nor3_1 Y [list A [q "u_remap_sequencer.state\[2\]"] B [q "u_remap_sequencer.state\[0\]"] \
    C [q u_core_registers.remap_start]]]]]
foreach name {state[0] state[1] rotation_port[0] rotation_port[1] lane_port[0] lane_port[1] lane_port[2] lane_port[3]
    lane_port[4] lane_port[5] lane_port[6] lane_port[7]} {
  set name "u_remap_sequencer.$name"
  set old [cut_d $name]
  drive_d $name [gate sg13g2_mux2_1 X [list A0 $old A1 [q $name] S $sequencer_hold]]
}

# every new cell
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] cells added before placement"

# places
# The new registers of each module go as a block into the free room nearest the old register they resemble, where
# the fill shows room: the counter's carry chain runs through them, so they must stay close. Every other new cell
# then settles among the cells it connects to.
set tile [dbu 10.0]
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  set box [$inst getBBox]
  dict incr free $key [expr {[$box getDX] * [$box getDY] / 1000}]
}

# the centre of the nearest window of this many tiles a side with this much free area (in dbu squared / 1000)
proc free_spot {anchor side area} {
  lassign $anchor x0 y0
  set cx [expr {$x0 / $::tile}]
  set cy [expr {$y0 / $::tile}]
  set core [$::block getCoreArea]
  set low_x [expr {[$core xMin] / $::tile + 1}]
  set low_y [expr {[$core yMin] / $::tile + 1}]
  set high_x [expr {[$core xMax] / $::tile - $side - 1}]
  set high_y [expr {[$core yMax] / $::tile - $side - 1}]
  set best ""
  set best_distance 0
  for {set dx -60} {$dx <= 60} {incr dx} {
    for {set dy -60} {$dy <= 60} {incr dy} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$best ne "" && $distance >= $best_distance} continue
      if {$cx + $dx < $low_x || $cx + $dx > $high_x || $cy + $dy < $low_y || $cy + $dy > $high_y} continue
      set sum 0
      for {set i 0} {$i < $side} {incr i} {
        for {set j 0} {$j < $side} {incr j} {
          set key [list [expr {$cx + $dx + $i}] [expr {$cy + $dy + $j}]]
          if {[dict exists $::free $key]} {
            incr sum [dict get $::free $key]
          }
        }
      }
      if {$sum >= $area} {
        set best [list [expr {($cx + $dx) * $::tile + $side * $::tile / 2}] [expr {($cy + $dy) * $::tile + $side * $::tile / 2}]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free room near [microns $x0] [microns $y0]"
  }
  return $best
}

set places [dict create]
foreach module {u_core_registers u_remap_sequencer} {
  set group {}
  set area 0
  foreach entry $new_registers {
    lassign $entry name flop reference
    if {[string match $module.* $name]} {
      lappend group $flop
      set anchor_register $reference
      set box [$flop getBBox]
      incr area [expr {[$box getDX] * [$box getDY] / 1000}]
    }
  }
  # room for the registers and their cones, about four and a half times the registers' area, in a square window
  # whose tiles are nine tenths free at best
  set needed [expr {$area * 9 / 2}]
  set side [expr {max(2, int(ceil(sqrt(double($needed) / ($tile * $tile / 1000) / 0.9))))}]
  lassign [free_spot [inst_center $anchor_register] $side $needed] x y
  puts "eco: $module registers placed about [format %.1f [microns $x]] [format %.1f [microns $y]]"
  set columns [expr {int(ceil(sqrt([llength $group])))}]
  set pitch [expr {$side * $tile / ($columns + 1)}]
  set index 0
  foreach flop $group {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    dict set places [$flop getName] [list [expr {$x - $side * $tile / 2 + ($column + 1) * $pitch}] \
      [expr {$y - $side * $tile / 2 + ($row + 1) * $pitch}]]
    incr index
  }
}

set anchor [inst_center [old_register u_core_registers.mismatch_count\[0\]]]
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    dict set places [$inst getName] $anchor
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [$net getITerms]
      if {[llength $others] > 24} continue
      foreach other $others {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $places [$peer getName]]} {
          lassign [dict get $places [$peer getName]] x y
        } else {
          lassign [inst_center $peer] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
proc place_new_cells {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::old_cells [$inst getName]]} {
      lappend kept [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  legalize
  foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

remove_fillers
global_route -start_incremental
place_new_cells

# clocks: each new register on the nearest ungated leaf of the core tree with room, of about its neighbour's latency
estimate_parasitics -placement
proc clock_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] 1]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {none 0}
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return [list [clock_root [pin_net $driver CLK]] 0]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {none 0}
    }
    set net [pin_net $driver A]
  }
}

set leaves {}
foreach net [$block getNets] {
  set sinks 0
  set driver ""
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
      set sink $iterm
    }
  }
  if {$sinks == 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  lassign [clock_root $net] root ungated
  if {$root eq $core_clock_port && $ungated && $sinks < $clock_cluster_size} {
    lappend leaves [list $net [inst_center $driver] $sinks [clock_arrival $sink]]
  }
}
puts "eco: [llength $leaves] ungated leaves of $core_clock_port with room"

set leaf_report [open $reports/eco_clock_leaves.txt w]
foreach entry $new_registers {
  lassign $entry name flop reference
  lassign [inst_center $flop] x y
  set target [clock_arrival [$reference findITerm CLK]]
  set best -1
  set best_distance 0
  set index 0
  foreach leaf $leaves {
    lassign $leaf net place sinks arrival
    lassign $place leaf_x leaf_y
    # a picosecond of latency counts as two microns of distance
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + [dbu 2000.0] * abs($arrival - $target)}]
    if {$sinks < $clock_cluster_size && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "eco: no ungated leaf with room for $name"
  }
  lassign [lindex $leaves $best] net place sinks arrival
  [$flop findITerm CLK] connect $net
  touch $net
  lset leaves $best 2 [expr {$sinks + 1}]
  puts $leaf_report "$name [$net getName] [format %.3f $arrival] [format %.3f $target] [expr {$sinks + 1}]"
}
close $leaf_report

# scan: the new flops join the block's own chains between two neighbouring core flops, each new flop on the chain
# that is shortest at that point, so that the chains stay within a flop of each other
set lengths [dict create]
set chain_pairs [dict create]
foreach {chain pairs} $eco_chain_pairs {
  lassign $chain name length
  dict set lengths $name $length
  dict set chain_pairs $name $pairs
}
set quota [dict create]
foreach name [dict keys $lengths] {
  dict set quota $name 0
}
for {set index 0} {$index < [llength $new_registers]} {incr index} {
  set shortest ""
  foreach name [dict keys $lengths] {
    if {$shortest eq "" || [dict get $lengths $name] < [dict get $lengths $shortest]} {
      set shortest $name
    }
  }
  dict incr lengths $shortest
  dict incr quota $shortest
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# the chain's pair whose second flop lies nearest a point
proc nearest_pair {chain point} {
  lassign $point cx cy
  set best ""
  set best_distance 0
  foreach pair [dict get $::chain_pairs $chain] {
    lassign $pair from to
    # synchronizer stages keep their own neighbours
    if {[string match *sync* $from] || [string match *sync* $to]} continue
    set to_inst [$::block findInst $to]
    if {[$::block findInst $from] eq "NULL" || $to_inst eq "NULL"} {
      error "eco: chain $chain names $from or $to, which the start database lacks"
    }
    lassign [inst_center $to_inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $pair
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# each module's new flops go first to the chain that passes nearest to them
set assigned [dict create]
foreach module {u_remap_sequencer u_core_registers} {
  set group {}
  foreach entry $new_registers {
    if {[string match $module.* [lindex $entry 0]]} {
      lappend group [lindex $entry 1]
    }
  }
  set group [lsort -command {apply {{a b} {
    expr {[lindex [inst_center $a] 0] < [lindex [inst_center $b] 0] ? -1 : 1}
  }}} $group]
  set centre [centre_of $group]
  set ranked [lsort -real -index 1 [lmap chain [dict keys $quota] {
    list $chain [lindex [nearest_pair $chain $centre] 1]
  }]]
  foreach item $ranked {
    set chain [lindex $item 0]
    while {[dict get $quota $chain] > 0 && [llength $group]} {
      dict lappend assigned $chain [lindex $group 0]
      set group [lrange $group 1 end]
      dict incr quota $chain -1
    }
  }
}

set scan_report [open $reports/eco_scan.txt w]
dict for {chain group} $assigned {
  lassign [nearest_pair $chain [centre_of $group]] pair distance
  lassign $pair from to
  set to_inst [$block findInst $to]
  set scan_in [$to_inst findITerm SCD]
  set previous [$scan_in getNet]
  touch $previous
  $scan_in disconnect
  foreach inst $group {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
  }
  $scan_in connect $previous
  touch $previous
  puts $scan_report "$chain: [llength $group] flops between $from and $to, [format %.1f [microns $distance]] um from them,\
    [dict get $lengths $chain] flops in all"
  foreach inst $group {
    puts $scan_report "  [$inst getName]"
  }
}
close $scan_report
if {[dict size $assigned] == 0 || [llength [concat {*}[dict values $assigned]]] != [llength $new_registers]} {
  error "eco: not every new flop is on a chain"
}

# repair of the new paths alone: old cells and the old nets that the change left alone stay as they are
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# The new counter's carry chain came out 0.2 ns slower at sign-off than the estimate that a margin of 0.2 ns was set
# against, so the new paths are repaired with twice that.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -hold -setup_margin [expr {2 * $setup_margin}] -hold_margin $hold_margin
report_worst_slack -max
report_worst_slack -min
foreach object $held {
  $object setDoNotTouch 0
}
place_new_cells
global_route -end_incremental
check_placement -verbose

# routes of the nets whose pins changed
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $changed_nets] nets changed, $rerouted of them had wires"

filler_placement $filler_cells
global_connect
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "eco: $added cells added, fill aside"
save_stage final
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef

source flow/lib/common.tcl

# Every object is found by query, and everything is checked before the first change, so that a mismatch stops the
# script with nothing written.
foreach name {edited.odb edited.def changed_nets.txt mapping.tsv} {
  file delete -force $results/$name
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc stop_on_failures {} {
  if {$::failures} {
    puts "ECO stopped: $::failures mismatches against the mapping, nothing written"
    exit 1
  }
}

# odb keeps the brackets of a bus bit escaped in instance and net names
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "[escaped $name]\$" [$inst getName]] == 0 && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $name"
    return ""
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return [concat $found [$net getBTerms]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# the net at the root of a chain of buffers, and of inverters too if asked
proc root {net {inverters 0}} {
  set pattern [expr {$inverters ? {^sg13g2_(buf|inv)_} : {^sg13g2_buf_}}]
  for {set step 0} {$step < 20} {incr step} {
    set from [driver $net]
    if {$from eq "" || ![regexp $pattern [master_of $from]]} {
      return $net
    }
    set net [net_of [$from getInst] A]
  }
  return $net
}

# pins that form one product term with the given pin
array set partner {A1 A2 A2 A1 B1 B2 B2 B1 A B B A}

# the old read term of a read data bit: the input of the read gate in front of the register whose partner is the
# shared load enable and which has this gate as its single load
proc old_term {bit} {
  set reader [register "u_core_registers.bus_read_data\[$bit\]"]
  if {$reader eq ""} {
    return ""
  }
  set gate [driver [net_of $reader D]]
  if {$gate ne "" && [regexp {^sg13g2_inv_} [master_of $gate]]} {
    set gate [driver [net_of [$gate getInst] A]]
  }
  if {$gate eq "" || ![regexp {^sg13g2_a22oi_} [master_of $gate]]} {
    fail "bit $bit: no a22oi read gate in front of [$reader getName]"
    return ""
  }
  set gate [$gate getInst]
  set hold [net_of $reader Q]
  if {[net_of $gate B1] ne $hold && [net_of $gate B2] ne $hold} {
    fail "bit $bit: [$gate getName] does not hold the register's output on its B term"
    return ""
  }
  set terms {}
  foreach pin {A1 A2} {
    if {[llength [loads [net_of $gate $pin]]] == 1} {
      lappend terms [$gate findITerm $pin]
    }
  }
  if {[llength $terms] != 1} {
    fail "bit $bit: [llength $terms] inputs of the A term of [$gate getName] with a single load"
    return ""
  }
  return [list $reader [lindex $terms 0]]
}

# the decode of a read data bit's word: in the bit's read cone, the partner of the pin that the source register reaches
proc word_decode {bit source} {
  set reader [register "u_core_registers.bus_read_data\[$bit\]"]
  set origin [register $source]
  if {$reader eq "" || $origin eq ""} {
    return ""
  }
  set target [net_of $origin Q]
  set found {}
  set seen {}
  set frontier [list [net_of $reader D]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set from [driver $net]
      if {$from eq "" || [regexp {^sg13g2_s?df} [master_of $from]]} continue
      set gate [$from getInst]
      if {[$gate getName] in $seen} continue
      lappend seen [$gate getName]
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[root [$iterm getNet] 1] eq $target && [info exists ::partner($pin)]} {
          set other [$gate findITerm $::partner($pin)]
          if {$other ne "NULL" && [$other getNet] ne "NULL"} {
            lappend found [root [$other getNet]]
          }
        }
        lappend next [$iterm getNet]
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    fail "bit $bit: [llength $found] decode nets beside $source"
    return ""
  }
  return [lindex $found 0]
}

# the spares of a cluster, each checked unused: inputs on the cluster's tie nets, output open
proc spare {cluster kind} {
  set inst [[ord::get_db_block] findInst spare_${cluster}_$kind]
  if {$inst eq "NULL"} {
    fail "spare_${cluster}_$kind missing"
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set used [expr {[string match *diode* $kind] ? $net ne "NULL" : $net eq "NULL" || ![string match spare_${cluster}_lo_* [$net getName]]}]
    } elseif {[$iterm isOutputSignal]} {
      set used [expr {$net ne "NULL"}]
    } else {
      continue
    }
    if {$used} {
      fail "spare_${cluster}_$kind is already used: [pin_name $iterm] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      return ""
    }
  }
  return $inst
}

# whole clusters nearest to a cell, by Manhattan distance between the cell's centre and the cluster's box
proc nearest_clusters {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  array set extent {}
  foreach cell [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$cell getName] -> cluster]} continue
    set cell_box [$cell getBBox]
    if {![info exists extent($cluster)]} {
      set extent($cluster) [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    }
    lassign $extent($cluster) x0 y0 x1 y1
    set extent($cluster) [list [expr {min($x0, [$cell_box xMin])}] [expr {min($y0, [$cell_box yMin])}] \
      [expr {max($x1, [$cell_box xMax])}] [expr {max($y1, [$cell_box yMax])}]]
  }
  set distances {}
  foreach cluster [array names extent] {
    lassign $extent($cluster) x0 y0 x1 y1
    lappend distances [list $cluster [microns [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]]]
  }
  return [lsort -real -index 1 $distances]
}

proc expect_nearest {inst clusters} {
  set nearest [lrange [nearest_clusters $inst] 0 [expr {[llength $clusters] - 1}]]
  set names [lmap entry $nearest {lindex $entry 0}]
  puts [format "nearest clusters to %s: %s" [$inst getName] [join [lmap entry $nearest {format "%s at %.1f um" {*}$entry}] ", "]]
  if {$names ne $clusters} {
    fail "the clusters nearest to [$inst getName] are $names, not $clusters"
  }
}

# read terms, decode and port registers
lassign [old_term 13] reader_13 term_13
lassign [old_term 14] reader_14 term_14
set decode_4 [word_decode 4 "u_remap_sequencer.spare_lane\[0\]"]
set decode_5 [word_decode 5 "u_remap_sequencer.spare_lane\[1\]"]
if {$decode_4 ne $decode_5} {
  fail "STATUS bits 4 and 5 read through different decode nets"
}
set port_0 [register "u_remap_sequencer.rotation_port\[0\]"]
set port_1 [register "u_remap_sequencer.rotation_port\[1\]"]
stop_on_failures

set decode $decode_4
set decode_gate [driver $decode]
if {$decode_gate eq "" || ![regexp {^sg13g2_and2_} [master_of $decode_gate]]} {
  fail "the decode [$decode getName] is not driven by an and2"
}
foreach {bit term} [list 13 $term_13 14 $term_14] {
  set net [$term getNet]
  set from [driver $net]
  puts "bit $bit: read term [$net getName] from [pin_name $from] ([master_of $from]) on [pin_name $term]"
  if {[llength [loads $net]] != 1} {
    fail "bit $bit: the read term [$net getName] has [llength [loads $net]] loads"
  }
}
puts "decode of STATUS: [$decode getName] from [pin_name $decode_gate], [llength [loads $decode]] loads"
puts "port registers: [$port_0 getName], [$port_1 getName]"

# spares of the nearest clusters
expect_nearest $reader_13 {15}
expect_nearest $reader_14 {15}
expect_nearest $port_0 {03 04}
expect_nearest $port_1 {03 04}
set buf_0 [spare 03 buf]
set buf_1 [spare 04 buf]
set a21oi [spare 15 a21oi]
set inv_0 [spare 15 inv_0]
set inv_1 [spare 15 inv_1]
set nand2_0 [spare 15 nand2_0]
set nand2_1 [spare 15 nand2_1]
set diode_0 [spare 15 diode_0]
set diode_1 [spare 15 diode_1]

# revision bit 0 moves from the tielo of its pair to the tiehi
set revision_lo [$block findInst [escaped "$revision_code_cells.g_bit\[0\].u_lo"]]
set revision_hi [$block findInst [escaped "$revision_code_cells.g_bit\[0\].u_hi"]]
if {$revision_lo eq "NULL" || $revision_hi eq "NULL"} {
  fail "revision bit 0 has no pair of tie cells"
  stop_on_failures
}
set revision_net [net_of $revision_lo L_LO]
set revision_spare [net_of $revision_hi L_HI]
if {$revision_net eq "NULL" || [llength [loads $revision_net]] != 1} {
  fail "revision bit 0 is not read from its tielo alone"
} elseif {$revision_spare ne "NULL" && [llength [loads $revision_spare]] != 0} {
  fail "the tiehi of revision bit 0 already drives [llength [loads $revision_spare]] pins"
}
stop_on_failures

# the changes
set changed {}
proc touch {net} {
  if {[$net getName] ni $::changed} {
    lappend ::changed [$net getName]
  }
}

# Spares, ties and the revision code cells are dont_touch, which odb enforces on connections, so it is lifted
# around each change and set again.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $locked
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    puts "FAIL net $name exists"
    exit 1
  }
  $net setSigType SIGNAL
  return $net
}

set port_0_net [net_of $port_0 Q]
set port_1_net [net_of $port_1 Q]
set old_13 [$term_13 getNet]
set old_14 [$term_14 getNet]

# bit 13: status_13 = old_13 | decode & port_0, by a21oi and inverter
set eco_port_0 [new_net eco_rotation_port_0]
set eco_13_n [new_net eco_status_13_n]
set eco_13 [new_net eco_status_13]
connect $buf_0 A $port_0_net
connect $buf_0 X $eco_port_0
connect $a21oi A1 $decode
connect $a21oi A2 $eco_port_0
connect $a21oi B1 $old_13
connect $a21oi Y $eco_13_n
connect $inv_0 A $eco_13_n
connect $inv_0 Y $eco_13
connect $diode_0 A $eco_port_0
connect [$term_13 getInst] [[$term_13 getMTerm] getName] $eco_13

# bit 14: status_14 = nand(nand(decode, port_1), not old_14)
set eco_port_1 [new_net eco_rotation_port_1]
set eco_term_14_n [new_net eco_term_14_n]
set eco_old_14_n [new_net eco_old_14_n]
set eco_14 [new_net eco_status_14]
connect $buf_1 A $port_1_net
connect $buf_1 X $eco_port_1
connect $nand2_0 A $decode
connect $nand2_0 B $eco_port_1
connect $nand2_0 Y $eco_term_14_n
connect $inv_1 A $old_14
connect $inv_1 Y $eco_old_14_n
connect $nand2_1 A $eco_term_14_n
connect $nand2_1 B $eco_old_14_n
connect $nand2_1 Y $eco_14
connect $diode_1 A $eco_port_1
connect [$term_14 getInst] [[$term_14 getMTerm] getName] $eco_14

# revision bit 0: the two cells of the pair swap nets
if {$revision_spare eq "NULL"} {
  set revision_spare [new_net eco_revision_0_lo]
}
connect $revision_lo L_LO $revision_spare
connect $revision_hi L_HI $revision_net
foreach inst [list $revision_lo $revision_hi] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# tie nets keep their dont_touch
foreach name $changed {
  if {[string match spare_*_lo_* $name] || [string match spare_*_hi* $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# wires of every changed net go; the router draws them again
set wired 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  $net clearGuides
}

# the mapping as carried out, one row a pin
set rows {}
foreach inst [list $buf_0 $a21oi $inv_0 $diode_0 $buf_1 $nand2_0 $inv_1 $nand2_1 $diode_1 [$term_13 getInst] [$term_14 getInst] $revision_lo $revision_hi] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend rows [join [list [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    }
  }
}
set file [open $results/mapping.tsv w]
puts $file [join $rows \n]
close $file
set file [open $results/changed_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
puts "changed nets: [llength $changed], of which $wired had wires"

write_db $results/edited.odb
write_def $results/edited.def

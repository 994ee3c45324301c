# flops by the clock pin that their domain comes from
proc clock_source {net} {
  set net [clock_root_net $net]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      # past the buffers that a tree or a port may have put ahead of the mux
      foreach bterm [[clock_root_net [$input getNet]] getBTerms] {
        if {[$bterm getName] ne $::core_clock_port && [$bterm getName] ne "test_mode"} {
          return [$bterm getName]
        }
      }
    }
  }
  error "scan: no clock pin found behind [$net getName]"
}

set domains {}
foreach flop [scan_flops] {
  dict lappend domains [clock_source [[$flop findITerm CLK] getNet]] $flop
}
foreach {domain flops} $domains {
  puts "scan: [llength $flops] flops on $domain"
}

# The rx and APB domains head the chains and the core registers, split from west to east, fill them to equal length.
set chain_heads [list [list apb_pclk rx0_clk] [list rx1_clk] [list rx2_clk] {}]
set total [llength [scan_flops]]
set length [expr {int(ceil($total / 4.0))}]
set core_sizes {}
foreach heads $chain_heads {
  set used 0
  foreach domain $heads {
    incr used [llength [dict get $domains $domain]]
  }
  lappend core_sizes [expr {$length - $used}]
}
set core_flops [lsort -command {apply {{a b} {
  set difference [expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : [string compare [$a getName] [$b getName]])}
}}} [dict get $domains $core_clock_port]]

set start 0
foreach chain {0 1 2 3} heads $chain_heads size $core_sizes {
  set groups {}
  foreach domain $heads {
    lappend groups [end_off_synchronizer [scan_order [dict get $domains $domain] $scan_band]]
  }
  set core [lrange $core_flops $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]
  lappend groups [end_off_synchronizer [scan_order $core $scan_band]]
  stitch_chain $chain scan_in\[$chain\] scan_out\[$chain\] $groups
}
if {$start < [llength $core_flops]} {
  error "scan: [expr {[llength $core_flops] - $start}] core flops on no chain"
}

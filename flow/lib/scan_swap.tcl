proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_term [$block findBTerm $enable_port]
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> flop]} continue
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }
    if {![dict exists $links Q]} {
      dict set links Q [odb::dbNet_create $block ${name}_q]
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $links {
      [$scan findITerm $pin] connect $net
    }
    # Until the chains are stitched, SCD reads the flop's own Q, so that shift holds every register.
    [$scan findITerm SCD] connect [dict get $links Q]
    [$scan findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan swap: $swapped flops"
}

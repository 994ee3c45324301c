source flow/lib/common.tcl

# the spliced DEF becomes the ECO's database, netlist and DEF
read_kit
read_def $results/spliced.def
check_placement -verbose
check_antennas -report_file $reports/eco_antenna.rpt
save_stage final

# length and antenna ratios of every routed changed net
set file [open $results/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set block [ord::get_db_block]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts [format "net %-40s no wire, %d pins" $name [llength [$net getITerms]]]
    continue
  }
  puts [format "net %-40s %8.1f um, %d pins" $name [microns [$wire getLength]] [llength [$net getITerms]]]
  check_antennas -net $name -verbose
}

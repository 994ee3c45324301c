set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)
set_dont_use -quiet $::env(DONT_USE)

# design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# instances that synthesis keeps as written, cells and nets, such as kit cells that a metal-only change rewires
if {[info exists ::env(SYNTH_DONT_TOUCH)] && $::env(SYNTH_DONT_TOUCH) ne ""} {
  set_dont_touch $::env(SYNTH_DONT_TOUCH)
}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
# the inner stages guide the equivalence check
if {[info exists ::env(SYNTH_STAGES)]} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}
file mkdir $::env(SYNTH_REPORTS)
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 10 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist $::env(SYNTH_OUT)

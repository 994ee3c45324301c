# extraction of a routed DEF by the open tool, the extractor that sign-off reads
# The router's own extraction gives nets that run beside a lane's abstract about a quarter less capacitance
# (runs/C2 record), so the stages that match clock latency on the routed layout read this one.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

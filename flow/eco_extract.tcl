# Extracts a routed database and reports its slack for the ECO stage.
# ECO_DB names the database in the results folder, ECO_SPEF the SPEF to write.
# The database is never written here: a database written after extraction
# lost 15 M2 shapes from the GDS in run 011.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

puts [format "%s: setup %.1f ps, hold %.1f ps" $::env(ECO_DB) \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

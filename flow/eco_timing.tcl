source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# SCAN ENABLE
# The flow's SDC leaves scan_en free so that its tree is buffered and shift
# paths get hold repair, which also times it at the functional period. It
# switches only in shift, which sign-off times at 10 ns and which func holds at
# 0 by case analysis, so its paths take the shift period here (11 periods of
# clk, 4 of hclk). Without this, the clock gates' SE pins alone missed setup
# by up to 24 ps after global routing in run 011.
set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks hclk]
set_multicycle_path -hold 3 -from [get_ports scan_en] -to [get_clocks hclk]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted once and read for each corner, since a SPEF
# read without a corner leaves the fast corner's hold a few ps off.
proc read_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# No repair is made for now, and the routed database passes on unchanged. On
# run 011 the routing ECO (hold buffers) blew up in detailed routing, and
# threshold-voltage swaps for setup left 18 nets open, whether or not the
# global router was closed after them (runs/011-first-signoff.rst).
if {$setup_before < 0.0 || $hold_before < 0.0} {
  puts "ECO needed but not made: see runs/011-first-signoff.rst"
}

# The routed files pass on as they are. Extraction reorders the wires in the
# session, and a database written after it lost 15 M2 shapes from the GDS
# (sign-off's LVS, run 011).
file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc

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

# Only a real miss starts the ECO, which then repairs to the margins.
if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  puts "no ECO needed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# REPAIR
# Every instance's cell and place is noted first, so that only the nets of
# new, resized or moved cells lose their wires.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# ROUTING
# The routing layers are the floorplan's, kept in the database.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
puts [format "after ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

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
# Only threshold-voltage swaps, which keep each cell's footprint and pins, so
# the routing stands as the router left it. An ECO that adds buffers and
# reroutes their nets stopped in run 011 (runs/011-first-signoff.rst).
# The global router's callbacks follow every swap, and crash unless it holds
# the routing (seen in run 011), so it is started here and closed below.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence "vt_swap" -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose

# Hold: the register that launches each failing path moves to the next slower
# flavour (SL, L, R), where every one of its pins keeps 20 ps of setup slack.
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$next]
}

proc worst_hold {name direction} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
for {set round 0} {$round < 4} {incr round} {
  # Names first, since a swap invalidates the path ends.
  set starts {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_HOLD_MARGIN)] {
    set start [[get_property $path_end startpoint] instance]
    if {$start ne "NULL"} {
      dict set starts [get_full_name $start] 1
    }
  }
  set changed 0
  foreach name [dict keys $starts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $swapped $name]} {
      continue
    }
    set setup_slack 1e6
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $setup_slack} {
        set setup_slack $slack
      }
    }
    set master [slower_master [$inst getMaster]]
    if {$master eq "NULL" || $setup_slack < 20.0} {
      continue
    }
    # The swap stays only where the paths that the register launches gain
    # hold and its own inputs keep the margin: the flavours differ in clock
    # pin load and, at FF, not always in the expected direction.
    set old_master [$inst getMaster]
    set launch_before [worst_hold $name output]
    $inst swapMaster $master
    set launch_after [worst_hold $name output]
    set hold_slack [worst_hold $name input]
    if {$launch_after <= $launch_before || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
      $inst swapMaster $old_master
      dict set swapped $name kept
      continue
    }
    dict set swapped $name [$master getName]
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
dict for {name master} $swapped {
  if {$master eq "kept"} {
    dict unset swapped $name
  }
}
puts "ECO: [dict size $swapped] launching registers moved to a slower flavour for hold"
dict for {name master} $swapped {
  puts "  $name -> $master"
}
global_route -end_incremental

read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
puts [format "after ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

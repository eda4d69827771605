source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESPIN_DB)
set block [ord::get_db_block]

# PLAN
# The dry run resolves the gate-level changes on this database, chooses the
# spares and stops the session on any error, before anything is changed.
source [file join [file dirname [info script]] respin_dry_run.tcl]

# RECONNECTION
# Spares and their tie nets are dont_touch, which odb enforces on connect and
# disconnect. The flag is lifted for each pin and set again after it.
proc output_net {block instance gate} {
  set inst [$block findInst $instance]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    return $net
  }
  if {[$block findNet $gate] ne "NULL"} {
    error "respin: net $gate already exists, so the output of $instance cannot take that name"
  }
  set net [odb::dbNet_create $block $gate]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
  return $net
}

global_route -start_incremental

set touched [dict create]
set moved [dict create]
foreach connection $respin_connections {
  lassign $connection change instance pin target
  set inst [$block findInst $instance]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[lindex $target 0] eq "net"} {
    set net [$block findNet [lindex $target 1]]
  } else {
    set net [output_net $block {*}[lrange $target 1 2]]
  }
  if {$old eq "NULL"} {
    error "respin: $instance/$pin has no net in the base"
  }
  if {$old eq $net} {
    error "respin: $instance/$pin is already on [$net getName]"
  }

  set held [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $old setDoNotTouch [lindex $held 1]
  $net setDoNotTouch [lindex $held 2]

  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  dict incr moved $change
}

# GATE COUNTS
puts ""
foreach change [lsort [dict keys $respin_changes]] {
  set spares [dict get $respin_spares $change]
  set pins [expr {[dict exists $moved $change] ? [dict get $moved $change] : 0}]
  puts [format "respin change %s: %d spare cells of %d, %d pins reconnected" \
    $change [dict size $spares] $gate_limit $pins]
  dict for {gate instance} $spares {
    puts [format "  %-20s %s" $gate $instance]
  }
}
puts "respin: [dict size $touched] nets touched"

write_verilog $::env(RESULTS_DIR)/respin_connected.v -remove_cells [find_physical_only_masters]
set listing [open $::env(REPORTS_DIR)/respin_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

# WIRES
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "respin: wires taken off $destroyed nets"
global_route -end_incremental

if {[env_var_equals RESPIN_SKIP_ROUTE 1]} {
  write_db $::env(RESULTS_DIR)/respin_connected.odb
  puts "RESPIN_SKIP_ROUTE: detailed routing left out, database $::env(RESULTS_DIR)/respin_connected.odb"
  exit
}

# DETAILED ROUTING
# The router's arguments are the flow's own, as the timing ECO passes them.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend arguments -verbose 1 -drc_report_iter_step 5 \
  -output_drc $::env(REPORTS_DIR)/respin_drc.rpt

# The router can stop with DRT-1231 on a pin that lost its access points to a
# new wire, on a net that the respin did not touch. That net loses its wires
# too and the router runs again, at most twice. The error itself carries only
# its number, so the pins are read from the router's own lines.
set started [clock seconds]
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked {}
  set lines [concat [regexp -all -inline {No access point for (\S+)/([^/\s]+) } $log] \
               [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $log]]
  foreach {line instance pin} $lines {
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend blocked $net
    }
  }
  set blocked [lsort -unique $blocked]
  if {$message ne "DRT-1231" || $attempt >= 2 || [llength $blocked] == 0} {
    error "respin: detailed routing failed: $message"
  }
  puts "respin: routing stopped with $message, wires taken off [llength $blocked] more nets:\
    [join [lmap net $blocked {$net getName}] {, }]"
  global_route -start_incremental
  foreach net $blocked {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
puts "respin: detailed routing took [expr {[clock seconds] - $started}] s"

# The final report of the flow reads these two as its fill stage's output.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESPIN_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

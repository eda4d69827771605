# INPUTS
foreach name {HOLD_TASK HOLD_DB HOLD_OUT CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set task $::env(HOLD_TASK)
if {$task ni {strip trace endpoints repair}} {
  error "HOLD_TASK '$task' is none of strip, trace, endpoints, repair"
}
set inputs [list $::env(HOLD_DB)]
if {$task ne "strip"} {
  lappend inputs {*}$::env(HOLD_SDC)
}
if {[info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne "placement"} {
  lappend inputs $::env(HOLD_PARASITICS)
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    error "input file missing: $file"
  }
}
file delete $::env(HOLD_OUT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS
# Hold repair names its buffers hold<N>, and the ECO stage eco_hold_<N>.
proc is_hold_buffer {inst} {
  set name [$inst getName]
  return [expr {[regexp {^hold[0-9]+$} $name] || [string match eco_hold_* $name]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "hold buffer [$inst getName] has no input"
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "hold buffer [$inst getName] has no output"
}

# The pins past a hold buffer, through any further hold buffers
proc endpoints_of {inst} {
  set net [[buffer_output $inst] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend pins {*}[endpoints_of $load]
    } else {
      lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

# The pin ahead of a hold buffer, through any further hold buffers
proc launch_of {inst} {
  set net [[buffer_input $inst] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return ""
  }
  set source [$driver getInst]
  if {[is_hold_buffer $source]} {
    return [launch_of $source]
  }
  return "[$source getName]/[[$driver getMTerm] getName]"
}

proc clock_net_of {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return ""
  }
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}

# ENDPOINT CLASSES
# A shift link ends on a scan flop's SI pin. Crossing and synchronizer flops
# are known by their instances' names.
proc endpoint_class {pin launch} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return port
  }
  if {[string first / $launch] < 0} {
    return port
  }
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set pin_name [string range $pin [expr {$slash + 1}] end]
  if {[[$inst getMaster] isBlock]} {
    return memory
  }
  if {[regexp {u_(clk|hclk)_reset/} $pin]} {
    return reset_sync
  }
  if {[regexp {_sync/} $pin] || [regexp {^u_cdc/} $pin] && [clock_net_of $pin] ne "" && [clock_net_of $launch] ne "" &&
      [clock_root [clock_net_of $pin]] ne [clock_root [clock_net_of $launch]]} {
    return crossing
  }
  if {$pin_name eq "SI"} {
    set launch_clock [clock_net_of $launch]
    set capture_clock [clock_net_of $pin]
    if {$launch_clock ne "" && $launch_clock eq $capture_clock} {
      return scan_same_leaf
    }
    return scan_part_[parting_level $launch_clock $capture_clock]
  }
  if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isSequential]} {
    return functional
  }
  return logic_input
}

# Level of the tree at which two leaves' clock paths part (1 for leaves of
# one parent net), four for four or more
proc clock_ancestors {net_name} {
  set path [list $net_name]
  set net [$::block findNet $net_name]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend path [$net getName]
  }
  return $path
}

proc parting_level {launch_net capture_net} {
  set upper [clock_ancestors $launch_net]
  set lower [clock_ancestors $capture_net]
  set index 0
  foreach net $upper {
    set other [lsearch -exact $lower $net]
    if {$other >= 0} {
      return [expr {min(max($index, $other), 4)}]
    }
    incr index
  }
  return 4
}

# The clock net above buffers and gates, up to the port
proc clock_root {net_name} {
  set net [$::block findNet $net_name]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc hold_buffers {} {
  set buffers {}
  foreach inst [$::block getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# STRIP
# Each hold buffer is taken out and its loads joined to its input net, which
# gives the database as it stood before hold repair.
if {$task eq "strip"} {
  set removed 0
  set area 0.0
  foreach inst [hold_buffers] {
    set input_net [[buffer_input $inst] getNet]
    set output_net [[buffer_output $inst] getNet]
    set area [expr {$area + [cell_area $inst]}]
    if {[llength [$output_net getBTerms]] > 0} {
      if {[llength [$input_net getBTerms]] > 0} {
        error "hold buffer [$inst getName] joins two ports"
      }
      set keep $output_net
      set drop $input_net
    } else {
      set keep $input_net
      set drop $output_net
    }
    odb::dbInst_destroy $inst
    foreach iterm [$drop getITerms] {
      $iterm disconnect
      $iterm connect $keep
    }
    odb::dbNet_destroy $drop
    incr removed
  }
  write_db $::env(HOLD_OUT)
  puts [format "hold buffers removed: %d, %.1f um2" $removed $area]
  exit
}

# Port budgets are taken against the built tree. The clk period is named
# by the caller, since the flow's environment always carries the grade that
# it builds for.
if {![info exists ::env(HOLD_PERIOD_PS)] || $::env(HOLD_PERIOD_PS) eq ""} {
  error "HOLD_PERIOD_PS is not set"
}
set ::clock_tree_built 1
set ::CLK_PERIOD_PS $::env(HOLD_PERIOD_PS)
foreach sdc $::env(HOLD_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne "placement"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_PARASITICS)
  }
} else {
  estimate_parasitics -placement
}

# The timer's names drop the database's escapes.
proc db_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [get_full_name $pin]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# TRACE
# One row for each hold buffer and each pin that it protects; a buffer that
# protects several pins counts an equal share of its area at each.
proc trace_rows {buffers} {
  set rows {}
  foreach inst $buffers {
    set endpoints [lsort -unique [endpoints_of $inst]]
    set launch [launch_of $inst]
    # A buffer ahead of a fork also delays the logic on the other branch. The
    # register, memory or port pins that it protects carry its area, and a
    # gate input counts only where the buffer reaches nothing else.
    set classes [lmap endpoint $endpoints {endpoint_class $endpoint $launch}]
    set protected [llength [lsearch -all -not -exact $classes logic_input]]
    set share [expr {[cell_area $inst] / max(1, $protected > 0 ? $protected : [llength $endpoints])}]
    foreach endpoint $endpoints class $classes {
      set area [expr {$class eq "logic_input" && $protected > 0 ? 0.0 : $share}]
      lappend rows [list [$inst getName] [[$inst getMaster] getName] [format %.4f $area] $endpoint $class $launch]
    }
  }
  return $rows
}

proc write_rows {file header rows} {
  set channel [open $file w]
  puts $channel [join $header ,]
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
}

# Tree cells are the buffers and inverters that drive clock nets, clock
# gates left out.
proc area_summary {} {
  set counts {cells 0 hold 0 tree 0 memory 0 other 0}
  set areas {cells 0.0 hold 0.0 tree 0.0 memory 0.0 other 0.0}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [cell_area $inst]
    if {[$master isBlock]} {
      set kind memory
    } elseif {[is_hold_buffer $inst]} {
      set kind hold
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$master getType] ne "CORE_WELLTAP" &&
              [set output [buffer_output $inst]] ne "NULL" && [$output getNet] ne "NULL" &&
              [[$output getNet] getSigType] eq "CLOCK"} {
      set kind tree
    } else {
      set kind other
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind ne "memory"} {
      dict incr counts cells
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($::dbu * $::dbu)}]
  set rows {}
  foreach kind {cells hold tree memory other} {
    lappend rows [list $kind [dict get $counts $kind] [format %.2f [dict get $areas $kind]]]
  }
  lappend rows [list core 0 [format %.2f $core_area]]
  return $rows
}

# CLOCK CELLS
# Each cell of the clock network by class and by the clock port above it.
# The tree builder's dummy loads drive no net, so the tree row of the area
# summary (tree, delay and memory classes together) leaves them out, and its
# delay buffers sit inside the hierarchy as well as at the top.
set clock_classes {tree delay load memory gate gate_copy}

proc clock_class {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match ICG* $master]} {
    return [expr {[regexp {_copy_[0-9]+$} $name] ? "gate_copy" : "gate"}]
  }
  if {![regexp {^(BUF|INV|CKINV)} $master] || [is_hold_buffer $inst]} {
    return ""
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  if {[$output getNet] eq "NULL"} {
    return [expr {[[$input getNet] getSigType] eq "CLOCK" ? "load" : ""}]
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    return ""
  }
  if {[regexp {(^|/)delaybuf_[0-9]} $name]} {
    return delay
  }
  if {[regexp {^clkbuf_(clock_)?memory_} $name]} {
    return memory
  }
  return tree
}

proc clock_summary {} {
  set counts {}
  set areas {}
  foreach inst [$::block getInsts] {
    set class [clock_class $inst]
    if {$class eq ""} {
      continue
    }
    set input [$inst findITerm [expr {[string match gate* $class] ? "CLK" : "A"}]]
    set clock [expr {[$input getNet] eq "NULL" ? "" : [clock_root [[$input getNet] getName]]}]
    if {$clock eq ""} {
      error "clock cell [$inst getName] ($class) reaches no clock port"
    }
    set key [list $class $clock]
    dict incr counts $key
    if {![dict exists $areas $key]} {
      dict set areas $key 0.0
    }
    dict set areas $key [expr {[dict get $areas $key] + [cell_area $inst]}]
  }
  set rows {}
  foreach class $::clock_classes {
    foreach key [lsort [dict keys $counts [list $class *]]] {
      lappend rows [list $class [lindex $key 1] [dict get $counts $key] [format %.2f [dict get $areas $key]]]
    }
  }
  return $rows
}

if {$task eq "trace"} {
  set clock_rows [clock_summary]
  set rows [trace_rows [hold_buffers]]
  write_rows $::env(HOLD_OUT) {buffer master area_um2 endpoint class launch} $rows
  write_rows [file rootname $::env(HOLD_OUT)]_area.csv {kind count area_um2} [area_summary]
  write_rows [file rootname $::env(HOLD_OUT)]_clock.csv {class clock count area_um2} $clock_rows
  puts "hold buffers traced: [llength [hold_buffers]], rows [llength $rows]"
  exit
}


# ENDPOINTS
# Every endpoint short of the margin, with its worst hold path's slack and
# the nominal clock arrivals at its launching and capturing registers, read
# with the derates taken off once the paths are found.
if {$task eq "endpoints"} {
  set margin $::env(HOLD_MARGIN)
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    # The path's pins run from the endpoint back through the launching clock
    # tree to the clock port, and its times are in seconds. The launch is
    # the first register on the way back, or the input port where none is.
    set pins [[$path_end path] pins]
    set endpoint [get_full_name [lindex $pins 0]]
    set start [get_full_name [lindex $pins end]]
    foreach pin [lrange $pins 1 end] {
      if {[regexp {/(CLK|clk|rclk|wclk)$} [get_full_name $pin]] &&
          ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set start [get_full_name $pin]
        break
      }
    }
    lappend found [list $endpoint $start [sta::time_sta_ui [$path_end slack]]]
  }

  unset_timing_derate
  proc clock_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $arrival] ? $arrival : ""}]
  }
  set rows {}
  foreach entry $found {
    lassign $entry endpoint start slack
    set capture_pin [regsub {/[^/]+$} $endpoint /CLK]
    set endpoint_name [expr {[string first / $endpoint] < 0 ? $endpoint : [db_pin_name [get_pins $endpoint]]}]
    set launch_name [expr {[string first / $start] < 0 ? $start : [db_pin_name [get_pins $start]]}]
    set capture_arrival [expr {[string first / $endpoint] < 0 ? "" : [clock_arrival $capture_pin]}]
    set launch_arrival [expr {[string first / $start] < 0 ? "" : [clock_arrival $start]}]
    set skew [expr {$capture_arrival eq "" || $launch_arrival eq "" ? "" :
                    [format %.2f [expr {$capture_arrival - $launch_arrival}]]}]
    lappend rows [list $endpoint_name [endpoint_class $endpoint_name $launch_name] $launch_name [format %.2f $slack] \
                    $launch_arrival $capture_arrival $skew]
  }
  write_rows $::env(HOLD_OUT) {endpoint class launch slack_ps launch_clock_ps capture_clock_ps skew_ps} $rows
  puts "endpoints under $margin ps: [llength $rows]"
  exit
}

# REPAIR
# Hold repair as the clock-tree stage runs it, at the margin given, on the
# stripped database.
if {$task eq "repair"} {
  set before [llength [hold_buffers]]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  set added [lrange [hold_buffers] 0 end]
  set rows [trace_rows $added]
  write_rows $::env(HOLD_OUT) {buffer master area_um2 endpoint class launch} $rows
  set area 0.0
  foreach inst $added {
    set area [expr {$area + [cell_area $inst]}]
  }
  puts [format "hold margin %s ps: %d buffers added (%d before), %.1f um2, worst hold %.1f ps" \
          $::env(HOLD_MARGIN) [expr {[llength $added] - $before}] $before $area [sta::worst_slack -min]]
  exit
}

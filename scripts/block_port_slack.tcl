# INPUTS
foreach name {SOC_BLOCK_DB SOC_BLOCK_SPEF SOC_CONFIG SOC_BLOCK_REPORT SOC_PERIOD_PS CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner a session, not '$::env(CORNERS)'"
}
foreach file [list $::env(SOC_BLOCK_DB) $::env(SOC_BLOCK_SPEF) $::env(SOC_CONFIG)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "block port slack: missing or empty file $file"
  }
}
file delete $::env(SOC_BLOCK_REPORT)

set sdc_files {}
set allowed [dict create]
set mode_vars [dict create]
foreach record [split [exec python3 $::env(PROJECT_DIR)/scripts/soc_budgets.py $::env(SOC_CONFIG) func] \n] {
  switch -- [lindex $record 0] {
    sdc { set sdc_files [lindex $record 1] }
    var { dict set mode_vars [lindex $record 1] [lindex $record 2] }
    unread_input - constant_output {
      foreach name [lindex $record 1] { dict set allowed $name 1 }
    }
  }
}
if {[llength $sdc_files] == 0} {
  error "block port slack: no func constraints in $::env(SOC_CONFIG)"
}
# The clk period is the configuration's own, as the sign-off reads it, and
# must be the grade that the caller asked for.
if {![dict exists $mode_vars CLK_PERIOD_PS] || [dict get $mode_vars CLK_PERIOD_PS] != $::env(SOC_PERIOD_PS)} {
  error "block port slack: $::env(SOC_CONFIG) does not set CLK_PERIOD_PS to $::env(SOC_PERIOD_PS) in func"
}

# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SOC_BLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The mode is read as the sign-off reads it, with the built tree, so the port
# budgets count from the register nearest the mean arrival. The SPEF is read
# again after the constraints, because their loads on the ports are timed
# wrongly until it is.
read_spef $::env(SOC_BLOCK_SPEF)
set ::clock_tree_built 1
dict for {name value} $mode_vars {
  set ::$name $value
}
foreach sdc $sdc_files {
  read_sdc $::env(PROJECT_DIR)/$sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SOC_BLOCK_SPEF)

source $::env(PROJECT_DIR)/scripts/port_groups.tcl

# PORT GROUPS
set held {scan_en test_mode}
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[[0-9]+\]$} $name "" bus
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in {clk hclk} || $name in $held || [dict exists $allowed $name] || [dict exists $allowed $bus]} {
    continue
  }
  dict lappend groups [port_group $name $direction] $name
}

# WORST SLACK
# An input group takes every path from its ports, the same-cycle path
# through the block included. An output group takes the paths from the
# block's registers alone, since a path from an input port is counted with
# that input.
proc worst_path {check from_ports to_ports} {
  set kind [dict get {setup max hold min} $check]
  set found {}
  if {[llength $from_ports] > 0} {
    set paths [find_timing_paths -from $from_ports -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $to_ports -path_delay $kind -group_path_count 1000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint]
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {[llength $to_ports] > 0 && [string first / $start] < 0} {
      continue
    }
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set port [get_full_name [get_property $path [expr {[llength $from_ports] > 0 ? "startpoint" : "endpoint"}]]]
      set found [list $slack $port]
    }
  }
  return $found
}

set corner_name [dict get {slow SS fast FF} $::env(CORNERS)]
set lines {}
foreach group [lsort [dict keys $groups]] {
  set ports [get_ports [dict get $groups $group]]
  set figures {}
  foreach check {setup hold} {
    if {[lindex $group 1] eq "in"} {
      set worst [worst_path $check $ports {}]
    } else {
      set worst [worst_path $check {} $ports]
    }
    if {$worst eq ""} {
      lappend figures $check - -
    } else {
      lappend figures $check [format %.1f [lindex $worst 0]] [lindex $worst 1]
    }
  }
  lappend lines [list $group [llength [dict get $groups $group]] {*}$figures]
}

# REPORT
set file [open $::env(SOC_BLOCK_REPORT) w]
puts $file "# block $::env(SOC_BLOCK_DB) with $::env(SOC_BLOCK_SPEF), func at $corner_name, clk at $::env(SOC_PERIOD_PS) ps, [join $sdc_files { and }]"
puts $file [join $lines \n]
close $file
puts "block port slack at $corner_name:"
puts [join $lines \n]

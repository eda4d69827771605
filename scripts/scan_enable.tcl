# INPUTS
foreach name {SCAN_DB SCAN_SDC SCAN_PARASITICS SCAN_REPORT CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ni {slow fast}} {
  error "one corner a session, slow or fast, not '$::env(CORNERS)'"
}
set corner_name [dict get {slow SS fast FF} $::env(CORNERS)]
set inputs [list $::env(SCAN_DB) $::env(SCAN_SDC)]
if {$::env(SCAN_PARASITICS) ne "placement"} {
  lappend inputs $::env(SCAN_PARASITICS)
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    error "input file missing: $file"
  }
}
file delete $::env(SCAN_REPORT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_DB)

# The port budgets count from the mean clock arrival once the tree is built,
# as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# SCAN_PARASITICS=placement estimates the wires, for a database that is not
# routed yet.
if {$::env(SCAN_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SCAN_PARASITICS)
}

# TEST ENABLE PINS
# Every SE pin of a scan flop or a clock gate, and which of them a timed path
# from the scan enable reaches.
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend enables "[$inst getName]/SE"
  }
}
if {[llength $enables] == 0} {
  error "no SE pin in $::env(SCAN_DB)"
}

set lines [list "scan enable paths, shift mode, $corner_name, $::env(SCAN_SDC) on $::env(SCAN_DB)"]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
               -group_path_count [expr {2 * [llength $enables]}] -endpoint_path_count 1]
  set reached [dict create]
  set worst {}
  foreach path $paths {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set reached $pin 1
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  set missing [lmap pin $enables { expr {[dict exists $reached $pin] ? [continue] : $pin} }]
  if {$worst eq ""} {
    lappend lines "$check: no timed path from scan_en"
  } else {
    lappend lines [format "%s: %d of %d SE pins timed, worst slack %+.2f ps at %s" \
                     $check [expr {[llength $enables] - [llength $missing]}] [llength $enables] {*}$worst]
  }
  foreach pin [lrange $missing 0 9] {
    lappend lines "  not timed: $pin"
  }
  set failed($check) [expr {$worst eq "" || [llength $missing] > 0}]
}

set stream [open $::env(SCAN_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$failed(setup) || $failed(hold)} {
  error "scan enable: an SE pin without a timed path from scan_en"
}

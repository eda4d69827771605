# Slack of the scoreboard's grant loop on a routed database, one corner a
# session: the worst setup and hold path from the loop's state (the done
# bits and the head descriptor's mask, match and valid) to the scoreboard's
# registers and its head clock gate, as flow/place_report.tcl groups it
# after placement. Respin change (a) changes the clear term inside this
# loop, so the figure is taken on both revisions, with the worst paths into
# the registers whose next state the change rewires. A measurement for the
# README, not a sign-off check: the sign-off's slack check covers every
# path, this one included. With GRANT_SETUP_BAR set, the loop's setup slack
# at SS must reach it, as the 100 ps kept for change (a).

# INPUTS
foreach name {GRANT_DB GRANT_SDC GRANT_PARASITICS GRANT_REPORT GRANT_PERIOD_PS CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner a session, not '$::env(CORNERS)'"
}
set corner_name [dict get {slow SS fast FF} $::env(CORNERS)]
foreach file [concat [list $::env(GRANT_DB) $::env(GRANT_PARASITICS)] $::env(GRANT_SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "input file missing: $file"
  }
}
file delete $::env(GRANT_REPORT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRANT_DB)
# The budgets of the mode's constraints count from the built tree. The clk
# period is the grade's, named by the caller, since the flow's environment
# always carries the grade that it builds for.
set ::clock_tree_built 1
set ::CLK_PERIOD_PS $::env(GRANT_PERIOD_PS)
foreach sdc $::env(GRANT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(GRANT_PARASITICS)

# THE LOOP
proc registers_matching {patterns} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend found $cell
      }
    }
  }
  return $found
}
set starts [registers_matching {u_scoreboard/done* u_scoreboard/head_mask* u_scoreboard/head_match* u_scoreboard/head_valid*}]
set ends [concat [registers_matching u_scoreboard/*] [get_pins -quiet u_scoreboard/u_head_gate/*/ENA]]
if {[llength $starts] == 0 || [llength $ends] == 0} {
  error "grant loop: [llength $starts] start and [llength $ends] end registers found"
}

set clk_period [get_property [get_clocks clk] period]
if {abs($clk_period - $::env(GRANT_PERIOD_PS)) > 0.01} {
  error "grant loop: clk has a period of $clk_period ps, not the $::env(GRANT_PERIOD_PS) ps asked for"
}
set lines [list "Grant loop at $corner_name ($::env(CORNERS) corner alone), clk at $::env(GRANT_PERIOD_PS) ps, the SDC's derates kept" \
  "database: $::env(GRANT_DB)" "parasitics: $::env(GRANT_PARASITICS)" "constraints: $::env(GRANT_SDC)" \
  "[llength $starts] start registers, [llength $ends] end points" ""]
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -from $starts -to $ends -group_path_count 1]
  if {[llength $paths] != 1} {
    error "grant loop: no $kind path found"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  if {![string is double -strict $slack]} {
    error "grant loop: $kind slack unreadable: $slack"
  }
  set loop_slack($kind) $slack
  lappend lines [format "%-5s slack %8.1f ps  %s -> %s" [dict get {max setup min hold} $kind] $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Change (a) rewires the next state of free_pending, whose outputs also
# form slot_free: the worst setup and hold into those registers from anywhere.
set freed [registers_matching {u_scoreboard/free_pending* u_scoreboard/slot_free*}]
if {[llength $freed] == 0} {
  error "grant loop: no free_pending or slot_free register found"
}
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -to $freed -group_path_count 1]
  if {[llength $paths] != 1} {
    error "grant loop: no $kind path into free_pending and slot_free"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  lappend lines [format "%-5s slack %8.1f ps  %s -> %s  (into free_pending and slot_free, [llength $freed] registers)" \
    [dict get {max setup min hold} $kind] $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# BAR FOR CHANGE (A)
set below 0
if {[info exists ::env(GRANT_SETUP_BAR)] && $::env(GRANT_SETUP_BAR) ne ""} {
  if {$::env(CORNERS) ne "slow"} {
    error "grant loop: the setup bar is judged at SS, not at $corner_name"
  }
  set bar $::env(GRANT_SETUP_BAR)
  set below [expr {$loop_slack(max) < $bar}]
  lappend lines "" [format "GRANT LOOP %s: setup slack %.1f ps at SS with clk at %s ps, bar %s ps kept for respin change (a)" \
    [expr {$below ? "FAIL" : "PASS"}] $loop_slack(max) $::env(GRANT_PERIOD_PS) $bar]
}

set out [open $::env(GRANT_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$below} {
  error "grant loop: setup slack below the bar, $::env(GRANT_REPORT)"
}

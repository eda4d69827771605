# The worst setup (or hold) path to every endpoint within SETUP_PATHS_SLACK_MAX
# ps of a miss, one corner a session, as OpenSTA's JSON path report, for
# scripts/setup_groups.py. A measurement, not a sign-off check.

# INPUTS
foreach name {SETUP_PATHS_DB SETUP_PATHS_SDC SETUP_PATHS_PARASITICS SETUP_PATHS_OUT SETUP_PATHS_DELAY SETUP_PATHS_SLACK_MAX CORNERS CLK_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner a session, not '$::env(CORNERS)'"
}
file delete $::env(SETUP_PATHS_OUT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SETUP_PATHS_DB)
set ::clock_tree_built 1
foreach sdc $::env(SETUP_PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(SETUP_PATHS_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SETUP_PATHS_PARASITICS)
}

# PATHS
report_checks -path_delay $::env(SETUP_PATHS_DELAY) -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SETUP_PATHS_SLACK_MAX) -fields {slew} -format json > $::env(SETUP_PATHS_OUT).part
file rename -force $::env(SETUP_PATHS_OUT).part $::env(SETUP_PATHS_OUT)

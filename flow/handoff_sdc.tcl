source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree, so
# the mode's constraints are read with the tree marked as built. The file
# written from them names the register that each budget counts from, and
# needs neither the name lookup nor the sign-off helper that the source reads.
# With both corners loaded, that register is the one nearest the mean at
# either corner.
# The func constraints are written once for each speed grade, at the clk
# period that the caller names, and their file carries it in its name.
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set suffix ""
if {$mode eq "func"} {
  if {![info exists ::env(HANDOFF_PERIOD_PS)] || $::env(HANDOFF_PERIOD_PS) eq ""} {
    error "HANDOFF_PERIOD_PS is not set"
  }
  set ::CLK_PERIOD_PS $::env(HANDOFF_PERIOD_PS)
  set suffix _$::env(HANDOFF_PERIOD_PS)
}
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
# A revision's own constraints (the respin's crossing into its flag flop)
# follow the mode's and are written into the same file.
foreach extra [split [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : ""}]] {
  if {$extra ne ""} { read_sdc $::env(PROJECT_DIR)/$extra }
}

if {$mode eq "func" && abs([get_property [get_clocks clk] period] - $::env(HANDOFF_PERIOD_PS)) > 0.01} {
  error "handoff: clk has a period of [get_property [get_clocks clk] period] ps, not $::env(HANDOFF_PERIOD_PS)"
}
set written $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_$mode$suffix.sdc
write_sdc -no_timestamp $written
puts "handoff: $written"

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set corner $::env(CORNERS)
set view [dict get {slow ss fast ff} $corner]
set stem $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)

# CONSTRAINTS
# The views come from the func constraints without their driving cells.
# write_timing_model folds the driver of each input, the clock port's too,
# into every arc (25 ps on ASAP7), and the SoC's timer adds its own driver on
# top, which would make hold at the top look better than it is.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
# A revision's own constraints (the respin's crossing into its flag flop)
# follow the mode's.
foreach extra [split [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : ""}]] {
  if {$extra ne ""} { read_sdc $::env(PROJECT_DIR)/$extra }
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# CLOCK LATENCY
# The arcs count from the clock ports, so they carry the tree's insertion
# delay, which the log gives for the integration notes.
foreach clock {clk hclk} {
  puts [format "handoff: mean latency of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

# VIEWS
# The make target runs one corner a session, since with both loaded the fast
# view takes the slow corner's clock-to-output.
set liberty ${stem}_$view.lib
write_timing_model -scene $corner -library_name $::env(HANDOFF_NAME)_$view -cell_name $::env(DESIGN_NAME) $liberty

# SUPPLY PINS
# write_timing_model lists VDD and VSS as signal inputs, which a top-level
# netlist without supply ports would leave undriven. They are written again
# as supply pins at the library's own voltage.
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);\n} $text -> voltage]} {
  error "handoff: $liberty has no nom_voltage"
}
foreach {pin type level} [list VSS primary_ground 0.0 VDD primary_power $voltage] {
  set written "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set supply "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"
  if {[regsub $written $text $supply text] != 1} {
    error "handoff: $liberty has no signal pin $pin to turn into a supply pin"
  }
  regsub {\n  nom_voltage\s*: [0-9.]+;\n} $text "&  voltage_map ($pin, $level);\n" text
}

# AREA
# The model's area is the sum of its cells', about half the outline. A SoC's
# synthesis counts the block at its outline, so the outline is written.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "%.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $outline;\n" text] != 1} {
  error "handoff: $liberty has no cell area"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "handoff: $liberty"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
  puts "handoff: $stem.lef"
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set corner $::env(CORNERS)
set view [dict get {slow ss fast ff} $corner]
set stem $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)

# CONSTRAINTS
# The views come from the func constraints without their driving cells, at
# the clk period that the caller names (HANDOFF_PERIOD_PS). Every arc counts
# from the clock pin and every check window from the period, so one view
# serves both speed grades, and make soc-views times it at each.
# write_timing_model folds the driver of each input, the clock port's too,
# into every arc (25 ps on ASAP7), and the SoC's timer adds its own driver on
# top, which would make hold at the top look better than it is. The drivers,
# loads and derates are kept aside to time the input checks as the block
# does, below.
rename set_driving_cell sdc_set_driving_cell
rename set_timing_derate sdc_set_timing_derate
rename set_load sdc_set_load
set input_drivers {}
set derates {}
set port_loads [dict create]
proc set_load {args} {
  foreach port [lindex $args end] {
    dict set ::port_loads [get_full_name $port] [lindex $args end-1]
  }
  sdc_set_load {*}$args
}
proc set_driving_cell {args} {
  lappend ::input_drivers $args
}
proc set_timing_derate {args} {
  lappend ::derates $args
  sdc_set_timing_derate {*}$args
}
if {![info exists ::env(HANDOFF_PERIOD_PS)] || $::env(HANDOFF_PERIOD_PS) eq ""} {
  error "HANDOFF_PERIOD_PS is not set"
}
set ::CLK_PERIOD_PS $::env(HANDOFF_PERIOD_PS)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
# A revision's own constraints (the respin's crossing into its flag flop)
# follow the mode's.
foreach extra [split [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : ""}]] {
  if {$extra ne ""} { read_sdc $::env(PROJECT_DIR)/$extra }
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
rename set_load {}
rename sdc_set_load set_load

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# CLOCK LATENCY
# The arcs count from the clock ports, so they carry the tree's insertion
# delay. The mean arrival at the registers, where the port budgets count
# from, goes into a file beside the view, since Liberty has no attribute
# for it.
set arrivals ${stem}_${view}_clocks.txt
set file [open $arrivals w]
puts $file "clock mean_arrival_ps"
foreach clock {clk hclk} {
  set mean [mean_clock_arrival $clock]
  dict set means $clock $mean
  puts $file [format "%s %.1f" $clock $mean]
  puts [format "handoff: mean latency of %s at %s: %.1f ps" $clock $corner $mean]
}
close $file
puts "handoff: $arrivals"

# VIEWS
# The make target runs one corner a session, since with both loaded the fast
# view takes the slow corner's clock-to-output.
set liberty ${stem}_$view.lib
write_timing_model -scene $corner -library_name $::env(HANDOFF_NAME)_$view -cell_name $::env(DESIGN_NAME) $liberty

set file [open $liberty]
set text [read $file]
close $file

# CHECK ARCS AS THE BLOCK TIMES THEM
# write_timing_model times the arcs without derates or input drivers, from
# the clock pin, and the SoC's timer derates no setup or hold arc. The block
# itself times an input with 5% OCV and a driver on every port, the clock
# ports included, from the register that its budgets count from, and no
# reconvergence credit applies between that register and the capturing one.
# Each input's setup and hold arc is therefore written again so that an
# outside register at the mean arrival of the file above, the port at its
# budget, gets the block's own worst slack for that edge of the input.
set model [dict create]
set outputs [dict create]
set output_tables [dict create]
set check ""
set table ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set check [expr {[regexp {^(setup|hold)_rising$} $type -> found] ? $found : $type eq "rising_edge" ? "output" : ""}]
    set table ""
    if {$check eq "output"} {
      dict set outputs $pin $related 1
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$check eq "output" && $table ne "" && [regexp {^\s*index_1\("([^"]+)"\);$} $line -> loads]} {
    dict set output_tables [list $pin $related $table] loads [split $loads ,]
  } elseif {$check eq "output" && $table ne "" && [regexp {^\s*values\("([^"]+)"\);$} $line -> values]} {
    dict set output_tables [list $pin $related $table] values [split $values ,]
  } elseif {$check in {setup hold} && [regexp {^\s*values\("([-0-9.eE+]+)"\);$} $line -> value]} {
    dict set model [list $pin $related $check $edge] $value
  }
}

# Worst slack of each input edge at each clock over the paths that end at a
# register or memory rather than at an output, with the arrival at the port
# before its driver and at the first pin that the port drives
proc input_paths {model} {
  set found [dict create]
  foreach key [dict keys $model] {
    lassign $key pin related check edge
    set kind [dict get {setup max hold min} $check]
    foreach path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $kind -group_path_count 20 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      if {[string first / [get_full_name [get_property $path endpoint]]] < 0 || $clock eq "" || $clock eq "NULL"} {
        continue
      }
      if {[get_name $clock] ne $related} {
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
        set points [get_property $path points]
        dict set found $key [list $slack [get_property [lindex $points 0] arrival] [get_property [lindex $points 1] arrival]]
      }
    }
    if {![dict exists $found $key]} {
      error "handoff: no $check path from the $edge of $pin to a register on $related"
    }
  }
  return $found
}

# Earliest arrival of each output edge from the block's registers, leaving
# out a same-cycle path from an input
proc output_arrivals {outputs} {
  set found [dict create]
  dict for {pin clocks} $outputs {
    foreach related [dict keys $clocks] {
      foreach edge {rise fall} {
        set key [list $pin $related $edge min]
        foreach path [find_timing_paths -${edge}_to [get_ports $pin] -path_delay min -group_path_count 20 \
          -endpoint_path_count 5 -unique_paths_to_endpoint] {
          set clock [get_property $path startpoint_clock]
          if {[string first / [get_full_name [get_property $path startpoint]]] < 0 || $clock eq "" || $clock eq "NULL"} {
            continue
          }
          if {[get_name $clock] ne $related} {
            continue
          }
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          if {![dict exists $found $key] || $arrival < [dict get $found $key]} {
            dict set found $key $arrival
          }
        }
        if {![dict exists $found $key]} {
          error "handoff: no path from a register on $related to the $edge of $pin"
        }
      }
    }
  }
  return $found
}

# Nominal, as the model was timed
unset_timing_derate
set nominal [input_paths $model]

# As the block times them
foreach derate $derates {
  set_timing_derate {*}$derate
}
foreach driver $input_drivers {
  set_driving_cell {*}$driver
}
set block [input_paths $model]
if {$corner eq "fast"} {
  set block_outputs [output_arrivals $outputs]
}

# The register that each clock's budgets count from, at this corner, and
# its early and late clock arrival
set references [dict create]
foreach clock {clk hclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  set vertex [lindex [$reference vertices] 0]
  foreach kind {max min} {
    set arrivals {}
    set paths [$vertex path_iterator rise $kind]
    while {[$paths has_next]} {
      lappend arrivals [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
    if {[llength $arrivals] == 0} {
      error "handoff: no clock arrival at $clock's reference register [get_full_name $reference]"
    }
    dict set references $clock $kind [tcl::mathfunc::$kind {*}$arrivals]
  }
  puts [format "handoff: %s budgets count from %s, %.1f ps early and %.1f ps late" $clock \
    [get_full_name $reference] [dict get $references $clock min] [dict get $references $clock max]]
}

# The SoC's timer adds its own driver at the port, so the block's is taken
# out. For setup that is the block's, into the routed port net. For hold it
# is the larger of that and the driver as a timer without the block's
# parasitics sees it, into the pin's whole capacitance and the port's load
# (its delay there less its delay into no load, with the SoC's 5% early),
# which is about 3.5 ps slower at FF into 5 fF.
set capacitances [dict create]
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
    dict set capacitances $pin $capacitance
    set pin ""
  }
}

# One driving cell for every input, and its two delay tables from the
# corner's library
set driver_cells [lsort -unique [lmap driver $input_drivers {lindex $driver [expr {[lsearch $driver -lib_cell] + 1}]}]]
if {[llength $driver_cells] != 1} {
  error "handoff: input driving cells '$driver_cells', not one"
}
set driver_tables [dict create]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  set channel [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $channel
  }
  set library_text [read $channel]
  close $channel
  set start [string first "cell ($driver_cells)" $library_text]
  if {$start < 0} {
    continue
  }
  foreach edge {rise fall} {
    set pattern [format {cell_%s \([^)]*\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);} $edge]
    if {![regexp -start $start $pattern $library_text -> slews loads values]} {
      error "handoff: no cell_$edge table of $driver_cells in $library"
    }
    set rows [lmap row [regexp -all -inline {"[^"]+"} $values] {split [string trim $row \"] ,}]
    dict set driver_tables $edge [list [split $slews ,] [split $loads ,] $rows]
  }
  break
}
if {[dict size $driver_tables] != 2} {
  error "handoff: no library of the $corner corner has $driver_cells"
}

# Straight line through two points, beyond them too
proc line_at {x x1 y1 x2 y2} {
  return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
}
# Delay of the driver at no input slew into a load, from its first two rows
proc driver_delay {table load} {
  lassign $table slews loads rows
  set at {}
  foreach row [lrange $rows 0 1] {
    set index 0
    while {$index < [llength $loads] - 2 && $load > [lindex $loads $index+1]} {
      incr index
    }
    lappend at [line_at $load [lindex $loads $index] [lindex $row $index] [lindex $loads $index+1] [lindex $row $index+1]]
  }
  return [line_at 0.0 [lindex $slews 0] [lindex $at 0] [lindex $slews 1] [lindex $at 1]]
}

# The model's arc, the nominal slack and the port's arrival give the time
# from the launch to the check for setup (the period less uncertainty), and
# the hold uncertainty, one value for each clock. The resets, bounded by a
# maximum delay that ignores the clock tree, give another and take the
# clock's.
set windows [dict create]
dict for {key value} $model {
  lassign $key pin related check edge
  lassign [dict get $nominal $key] slack arrival
  set window [expr {$check eq "setup" ? $value + $slack + $arrival : $arrival - $slack - $value}]
  dict lappend windows [list $related $check] [format %.1f $window]
}
dict for {pair values} $windows {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict set windows $pair $common
  puts [format "handoff: %s %s window %.1f ps on %d of %d arcs" {*}$pair $common [dict get $counts $common] [llength $values]]
}

# The driver is the arrival at the first pin that the port drives, less
# the nominal wire to it.
set arcs [dict create]
dict for {key value} $model {
  lassign $key pin related check edge
  lassign [dict get $block $key] slack arrival first
  lassign [dict get $nominal $key] - nominal_arrival nominal_first
  set driver [expr {($first - $arrival) - ($nominal_first - $nominal_arrival)}]
  if {$check eq "hold"} {
    set table [dict get $driver_tables $edge]
    set load [expr {[dict get $capacitances $pin] + ([dict exists $port_loads $pin] ? [dict get $port_loads $pin] : 0.0)}]
    set driver [expr {max($driver, 0.95 * ([driver_delay $table $load] - [driver_delay $table 0.0]))}]
  }
  set window [dict get $windows [list $related $check]]
  set mean [dict get $means $related]
  if {$check eq "setup"} {
    dict set arcs $key [expr {$window - $slack - $arrival - $driver + [dict get $references $related max] - $mean}]
  } else {
    dict set arcs $key [expr {$arrival + $driver - $slack - $window + $mean - [dict get $references $related min]}]
  }
}

# CLOCK TO OUTPUT AT FF
# One table serves an output's setup and hold, and the model writes it from
# the latest nominal path, so at FF an output's hold read up to 57 ps better
# than the block's. The block times that hold from its earliest path with
# 5% OCV against the early arrival at its reference register, since the
# timer takes a reference pin's arrival of the same kind as the path. In the
# FF view, which the SoC times hold with, each table is lowered where the
# SoC's 5% early on its value at the port's load would leave the output
# later than that. The SS view keeps the model's tables, since setup is
# timed with it, and the SoC's own derate reaches them.
set shifts [dict create]
if {$corner eq "fast"} {
  dict for {pin clocks} $outputs {
    foreach related [dict keys $clocks] {
      foreach edge {rise fall} {
        set earliest [expr {[dict get $block_outputs [list $pin $related $edge min]] \
          - [dict get $references $related min] + [dict get $means $related]}]
        set table [dict get $output_tables [list $pin $related $edge]]
        set load [expr {[dict get $capacitances $pin] + ([dict exists $port_loads $pin] ? [dict get $port_loads $pin] : 0.0)}]
        set loads [dict get $table loads]
        set index 0
        while {$index < [llength $loads] - 2 && $load > [lindex $loads $index+1]} {
          incr index
        }
        set delay [line_at $load [lindex $loads $index] [lindex [dict get $table values] $index] \
          [lindex $loads $index+1] [lindex [dict get $table values] $index+1]]
        set shift [expr {min(0.0, $earliest / 0.95 - $delay)}]
        dict set shifts [list $pin $related $edge] $shift
      }
    }
  }
}

set lines {}
set changes {}
set output_changes {}
set table ""
set check ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set check [expr {[regexp {^(setup|hold)_rising$} $type -> found] ? $found : $type eq "rising_edge" ? "output" : ""}]
    set table ""
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table $edge
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$check eq "output" && $table ne "" && [dict exists $shifts [list $pin $related $table]] \
      && [regexp {^(\s*values\(")([-0-9.eE+, ]+)("\);)$} $line -> head values tail]} {
    set shift [dict get $shifts [list $pin $related $table]]
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail
    lappend output_changes $shift
  } elseif {$check in {setup hold} && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
    set arc [dict get $arcs [list $pin $related $check $edge]]
    lappend changes [expr {$arc - $value}]
    set line [format "%s%.5f%s" $head $arc $tail]
  }
  lappend lines $line
}
set text [join $lines \n]
set changes [lsort -real $changes]
puts [format "handoff: %d check arcs written as the block times them, %+.1f to %+.1f ps from the model" \
  [llength $changes] [lindex $changes 0] [lindex $changes end]]
if {$corner eq "fast"} {
  set output_changes [lsort -real $output_changes]
  puts [format "handoff: %d clock-to-output tables, %d lowered, by up to %.1f ps" [llength $output_changes] \
    [llength [lsearch -all -exact -real -not $output_changes 0.0]] [expr {-[lindex $output_changes 0]}]]
}

# SUPPLY PINS
# write_timing_model lists VDD and VSS as signal inputs, which a top-level
# netlist without supply ports would leave undriven. They are written again
# as supply pins at the library's own voltage.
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

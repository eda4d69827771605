# INPUTS
foreach name {SOC_HANDOFF SOC_REVISION SOC_CONFIG SOC_PERIOD_PS SOC_BLOCK_REPORT SOC_WORK SOC_REPORT CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "one corner a session, not '$::env(CORNERS)'"
}
set timing_corner $::env(CORNERS)
set view [dict get {slow ss fast ff} $timing_corner]
set revision $::env(SOC_REVISION)
set liberty $::env(SOC_HANDOFF)/${revision}_$view.lib
set lef $::env(SOC_HANDOFF)/$revision.lef
set netlist $::env(SOC_HANDOFF)/$revision.v
set arrival_file $::env(SOC_HANDOFF)/${revision}_${view}_clocks.txt
set grade_period $::env(SOC_PERIOD_PS)
set constraints $::env(SOC_HANDOFF)/${revision}_func_$grade_period.sdc
foreach file [list $liberty $lef $netlist $arrival_file $constraints $::env(SOC_CONFIG) $::env(SOC_BLOCK_REPORT)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "soc views: missing or empty file $file"
  }
}
file mkdir $::env(SOC_WORK)
file delete $::env(SOC_REPORT)

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# BUDGETS
# The grade's limits give the clocks and port budgets, and the grade's func
# constraints as handed off give the resets' input delays.
set clocks [dict create]
set budgets {}
set drivers {}
set loads {}
set allowed [dict create]
set resets {}
set records [exec python3 $::env(PROJECT_DIR)/scripts/soc_budgets.py $::env(SOC_CONFIG) func $constraints]
foreach record [split $records \n] {
  switch -- [lindex $record 0] {
    clock { dict set clocks [lindex $record 1] [lrange $record 2 end] }
    budget { lappend budgets [lrange $record 1 end] }
    driver { lappend drivers [lrange $record 1 end] }
    load { lappend loads [lrange $record 1 end] }
    reset { set resets [lindex $record 1] }
    sdc - var {}
    unread_input - constant_output {
      foreach name [lindex $record 1] {
        dict set allowed $name [lindex $record 0]
      }
    }
    default { error "soc views: unread budget line '$record'" }
  }
}

if {![dict exists $clocks clk] || [lindex [dict get $clocks clk] 0] != $grade_period} {
  error "soc views: the limits of $::env(SOC_CONFIG) do not give clk a period of $grade_period ps"
}
foreach reset $resets {
  if {[lsearch -exact -index 0 $budgets [list $reset]] < 0} {
    error "soc views: no input delay of $reset in $constraints"
  }
}

# A bus matches by its name as well as by its bits. The first entry that
# matches counts, in the order of the limits file.
proc matches {patterns port} {
  regsub {\[[0-9]+\]$} $port "" bus
  foreach pattern $patterns {
    if {[string match $pattern $port] || [string match $pattern $bus]} {
      return 1
    }
  }
  return 0
}

proc first_match {records port} {
  foreach record $records {
    if {[matches [lindex $record 0] $port]} {
      return [lrange $record 1 end]
    }
  }
  return {}
}

proc port_budget {port direction} {
  foreach record $::budgets {
    lassign $record patterns record_direction low high unit
    if {$record_direction eq $direction && [matches $patterns $port]} {
      return [list $low $high $unit]
    }
  }
  return {}
}

source $::env(PROJECT_DIR)/scripts/port_groups.tcl

# MEAN ARRIVALS
# The block's mean clock arrival at its registers, beside the view
set means [dict create]
set file [open $arrival_file]
set heading [gets $file]
while {[gets $file text] >= 0} {
  if {![regexp {^(\w+) (-?[0-9.]+)$} $text -> clock mean]} {
    error "soc views: unread line '$text' in $arrival_file"
  }
  dict set means $clock $mean
}
close $file
if {$heading ne "clock mean_arrival_ps"} {
  error "soc views: $arrival_file does not begin with its heading"
}
foreach clock [dict keys $clocks] {
  if {![dict exists $means $clock]} {
    error "soc views: no mean arrival of $clock in $arrival_file"
  }
}

# BLOCK SLACK
# Each port group's worst setup and hold slack in the block itself
set block_slack [dict create]
set file [open $::env(SOC_BLOCK_REPORT)]
while {[gets $file text] >= 0} {
  if {[string match "#*" $text]} {
    continue
  }
  if {[llength $text] != 8 || [lindex $text 2] ne "setup" || [lindex $text 5] ne "hold"} {
    error "soc views: unread line '$text' in $::env(SOC_BLOCK_REPORT)"
  }
  lassign $text group count - setup setup_port - hold hold_port
  dict set block_slack $group [dict create setup [list $setup $setup_port] hold [list $hold $hold_port]]
}
close $file
if {[dict size $block_slack] == 0} {
  error "soc views: no port group in $::env(SOC_BLOCK_REPORT)"
}

# BLOCK PORTS
# The hand-off netlist declares every port before its first wire.
set declarations {}
set ports [dict create]
set file [open $netlist]
while {[gets $file text] >= 0} {
  if {[regexp {^\s*module\s+([A-Za-z_]\w*)} $text -> cell_name]} {
    continue
  }
  if {[regexp {^\s*(wire|endmodule)\M} $text]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $text -> direction high low name]} {
    continue
  }
  lappend declarations [list $direction $name $high $low]
  if {$high eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $file
if {![info exists cell_name] || [dict size $ports] == 0} {
  error "soc views: no module ports in $netlist"
}
foreach clock [dict keys $clocks] {
  if {![dict exists $ports $clock]} {
    error "soc views: clock $clock is not a port of $cell_name in $netlist"
  }
}

# LIBERTY PINS
# The timer fills in a bus bit that has no pin group of its own, so the pin
# groups are read from the text.
set file [open $liberty]
set text [read $file]
close $file
if {![regexp [format {\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{} $cell_name] $text]} {
  error "soc views: $liberty has no cell $cell_name"
}
# The view must be of its corner: nominal voltage and temperature as the
# corner's standard cell library gives them.
set cell_library [lindex $::env([string toupper $timing_corner]_LIB_FILES) 0]
set channel [open $cell_library rb]
if {[string match *.gz $cell_library]} {
  zlib push gunzip $channel
}
set header [read $channel 100000]
close $channel
foreach quantity {voltage temperature} {
  if {![regexp "nom_$quantity\\s*:\\s*(\[-0-9.\]+)" $header -> wanted]} {
    error "soc views: $cell_library has no nom_$quantity"
  }
  if {![regexp "nom_$quantity\\s*:\\s*(\[-0-9.\]+)" $text -> found]} {
    error "soc views: $liberty has no nom_$quantity"
  }
  if {$found != $wanted} {
    fail "Liberty: nom_$quantity $found, the $timing_corner corner's $wanted"
  }
}
if {![regexp {\n\s*area\s*:\s*([0-9.]+)\s*;} $text -> liberty_area]} {
  error "soc views: $liberty has no cell area"
}

set starts [regexp -all -indices -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text]
set liberty_pins [dict create]
set clock_tree [dict create]
for {set index 0} {$index < [llength $starts]} {incr index 2} {
  lassign [lindex $starts $index] from
  lassign [lindex $starts $index+1] name_from name_to
  set to [expr {$index + 2 < [llength $starts] ? [lindex $starts $index+2 0] - 1 : [string length $text] - 1}]
  set name [string range $text $name_from $name_to]
  set group [string range $text $from $to]
  if {![regexp {direction\s*:\s*(\w+)\s*;} $group -> direction]} {
    error "soc views: pin $name of $liberty has no direction"
  }
  dict set liberty_pins $name $direction
  foreach arc [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $group] {
    set body [string range $group [lindex $arc 1] end]
    if {[regexp {^[^\}]*timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"} $body -> bound value]} {
      dict set clock_tree $name $bound $value
    }
  }
}

foreach port [dict keys $ports] {
  if {![dict exists $liberty_pins $port]} {
    fail "Liberty: no pin $port"
  } elseif {[dict get $liberty_pins $port] ne [dict get $ports $port]} {
    fail "Liberty: pin $port is an [dict get $liberty_pins $port], the netlist's an [dict get $ports $port]"
  }
}
foreach pin [dict keys $liberty_pins] {
  if {![dict exists $ports $pin]} {
    fail "Liberty: pin $pin is not a port of the netlist"
  }
}
foreach clock [dict keys $clocks] {
  if {![dict exists $clock_tree $clock min] || ![dict exists $clock_tree $clock max]} {
    error "soc views: clock pin $clock of $liberty has no min and max clock tree path"
  }
}

# LEF PINS
# Every port is a pin with shapes on the edge that the interface gives it:
# west luma and chroma on the west edge, east on the east edge, the rest on
# the south edge.
read_lef $::env(TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
  error "soc views: $lef has no macro $cell_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  if {[llength [$mterm getMPins]] == 0 || [[$mterm getBBox] dx] == 0} {
    fail "LEF: pin $name has no shape"
    continue
  }
  set box [$mterm getBBox]
  set distances [dict create \
    west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
    south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set wanted [expr {[string match rec_* $name] ? "west" : [string match dbf_* $name] ? "east" : "south"}]
  if {$edge ne $wanted} {
    fail "LEF: pin $name is on the $edge edge, not the $wanted"
  }
}
foreach port [dict keys $ports] {
  if {![dict exists $lef_pins $port]} {
    fail "LEF: no pin $port"
  } elseif {[dict get $lef_pins $port] ne [dict get $ports $port]} {
    fail "LEF: pin $port is an [dict get $lef_pins $port], the netlist's an [dict get $ports $port]"
  }
}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $ports $pin]} {
    fail "LEF: pin $pin is not a port of the netlist"
  }
}
if {abs($width * $height - $liberty_area) > 0.01} {
  fail [format "Liberty: cell area %.3f um2, the LEF outline %.3f um2" $liberty_area [expr {$width * $height}]]
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "LEF: supply pins [lsort $supplies], not VDD and VSS"
}

# LIBRARIES
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_liberty -corner $timing_corner $liberty
if {[llength [get_lib_cells -quiet */$cell_name]] != 1} {
  error "soc views: the timer found no single cell $cell_name in $liberty"
}

# TOP NETLIST
# Two blocks, one for each decoder core, share the core and fabric clocks.
# Every other pin of core N is the top port coreN_PIN.
set cores {core0 core1}
set top cclm_pair
set top_ports [dict keys $clocks]
set body {}
foreach core $cores {
  set connections {}
  foreach declaration $declarations {
    lassign $declaration direction name high low
    set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
    if {[dict exists $clocks $name]} {
      lappend connections ".$name\($name\)"
      continue
    }
    lappend top_ports ${core}_$name
    lappend body "  $direction $range${core}_$name;"
    lappend connections ".$name\(${core}_$name\)"
  }
  lappend instances "  $cell_name u_$core (\n    [join $connections ",\n    "]);"
}
set top_netlist $::env(SOC_WORK)/${revision}_${view}_$grade_period.v
set file [open $top_netlist w]
puts $file "module $top ([join $top_ports {, }]);"
foreach clock [dict keys $clocks] {
  puts $file "  input $clock;"
}
puts $file [join $body \n]
puts $file [join $instances \n]
puts $file "endmodule"
close $file

read_verilog $top_netlist
link_design $top
foreach core $cores {
  set instance [[ord::get_db_block] findInst u_$core]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $cell_name} {
    error "soc views: instance u_$core of $cell_name missing after linking"
  }
}

# CLOCKS
# Each clock is propagated and reaches the blocks' clock pins at time 0. An
# ideal clock would make the timer take the view's clock tree path out of its
# arcs. The registers beside the blocks are a virtual clock, reached at the
# block's mean arrival, where the port budgets count from.
set offsets [dict create]
set clock_groups {}
foreach clock [dict keys $clocks] {
  lassign [dict get $clocks $clock] period hold setup
  set offset [dict get $means $clock]
  dict set offsets $clock $offset
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  create_clock -name soc_$clock -period $period
  set_clock_latency $offset [get_clocks soc_$clock]
  set_clock_uncertainty -setup $setup [get_clocks [list $clock soc_$clock]]
  set_clock_uncertainty -hold $hold [get_clocks [list $clock soc_$clock]]
  lappend clock_groups -group [list $clock soc_$clock]
}
set_clock_groups -asynchronous {*}$clock_groups

# MODE
# Functional mode holds the scan enable and the test mode low.
set held {scan_en test_mode}
foreach core $cores {
  foreach port $held {
    set_case_analysis 0 [get_ports ${core}_$port]
  }
}

# DERATES
# The sign-off's 5% on every delay, the block's arcs as any cell's
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS, DRIVERS AND LOADS
set port_budgets [dict create]
foreach port [dict keys $ports] {
  if {[dict exists $clocks $port]} {
    continue
  }
  set direction [dict get $ports $port]
  set clock [port_clock $port]
  set budget [port_budget $port $direction]
  if {$budget ne ""} {
    lassign $budget low high unit
    if {$unit eq "pct"} {
      set period [lindex [dict get $clocks $clock] 0]
      set low [expr {$low * $period / 100.0}]
      set high [expr {$high * $period / 100.0}]
    }
    dict set port_budgets $port [list $clock $low $high]
  }
  set driver [first_match $drivers $port]
  set load [first_match $loads $port]
  foreach core $cores {
    set top_port [get_ports ${core}_$port]
    if {$budget ne "" && $direction eq "input"} {
      set_input_delay -clock soc_$clock -max $high $top_port
      set_input_delay -clock soc_$clock -min $low $top_port
    } elseif {$budget ne ""} {
      set_output_delay -clock soc_$clock -max $high $top_port
      set_output_delay -clock soc_$clock -min $low $top_port
    }
    if {$driver ne "" && $direction eq "input"} {
      set_driving_cell -lib_cell [lindex $driver 0] $top_port
    }
    if {$load ne ""} {
      set_load [lindex $load 0] $top_port
    }
  }
}

# PORT TIMING
# Each input's worst setup and hold path to the view's check at its pin and
# through the block to an output, and each output's from its clock. Groups
# keep the worst of each figure with its port.
set groups [dict create]
set through [dict create]
proc keep {key value port {least 1}} {
  upvar 1 record record
  if {![dict exists $record $key] || ($least ? $value < [lindex [dict get $record $key] 0] : $value > [lindex [dict get $record $key] 0])} {
    dict set record $key [list $value $port]
  }
}

# The timer frees its paths at the next search, so each one is read at once:
# slack, arrival at the end, the endpoint's name without the core's prefix,
# and the time spent inside the block.
proc worst_paths {core args} {
  set found {}
  foreach path [find_timing_paths {*}$args] {
    set arrivals [lmap point [get_property $path points] {
      if {![string match u_$core/* [get_full_name [get_property $point pin]]]} {
        continue
      }
      get_property $point arrival
    }]
    lappend found [dict create slack [get_property $path slack] \
      arrival [get_property [lindex [get_property $path points] end] arrival] \
      endpoint [string map [list ${core}_ {}] [get_full_name [get_property $path endpoint]]] \
      inside [expr {[llength $arrivals] > 1 ? [lindex $arrivals end] - [lindex $arrivals 0] : 0}]]
  }
  return $found
}

foreach port [lsort -dictionary [dict keys $ports]] {
  if {[dict exists $clocks $port]} {
    continue
  }
  regsub {\[[0-9]+\]$} $port "" bus
  set direction [dict get $ports $port]
  set group [port_group $port $direction]
  if {[string match "other *" $group]} {
    fail "$port: in no port group of the interface"
    continue
  }
  set without_arcs [expr {$port in $held || [dict exists $allowed $port] || [dict exists $allowed $bus]}]
  foreach core $cores {
    set record [expr {[dict exists $groups $group $core] ? [dict get $groups $group $core] : {ports 0 idle 0}}]
    dict incr record ports
    if {$without_arcs} {
      dict incr record idle
      dict set groups $group $core $record
      continue
    }
    if {![dict exists $port_budgets $port]} {
      fail "$core $port: no budget in the limits"
      dict set groups $group $core $record
      continue
    }
    lassign [dict get $port_budgets $port] clock
    set top_port [get_ports ${core}_$port]
    foreach kind {max min} {
      set check [dict get {max setup min hold} $kind]
      if {$direction eq "input"} {
        set paths [worst_paths $core -from $top_port -to [get_pins u_$core/$port] -path_delay $kind]
        set through_paths [worst_paths $core -from $top_port -to [all_outputs] -path_delay $kind]
      } else {
        set paths [worst_paths $core -from [get_clocks $clock] -to $top_port -path_delay $kind]
        set through_paths {}
      }

      # A reset is released through its synchronizer with no hold check.
      if {[llength $paths] == 0 && !($kind eq "min" && $port in $resets)} {
        fail "$core $port: no $check arc"
      }
      foreach path [concat $paths $through_paths] {
        keep ${check}_slack [dict get $path slack] $port
        if {[dict get $path slack] < 0} {
          fail [format "%s %s: %s slack %.1f ps against its budget" $core $port $check [dict get $path slack]]
        }
      }

      # The view's check, and its clock to output, against the clock at the
      # block's pin, which is at 0
      lassign [dict get $clocks $clock] period hold_uncertainty setup_uncertainty
      foreach path $paths {
        dict with path {}
        if {$direction eq "output"} {
          keep ${kind}_clock_to_output $arrival $port [expr {$kind eq "min"}]
          if {$arrival <= 0} {
            fail [format "%s %s: clock to output %.1f ps" $core $port $arrival]
          }
        } elseif {$kind eq "max"} {
          keep setup_at_pin [expr {$period - $setup_uncertainty - ($arrival + $slack)}] $port 0
        } else {
          keep hold_at_pin [expr {$arrival - $slack - $hold_uncertainty}] $port 0
        }
      }

      foreach path $through_paths {
        dict with path {}
        dict set through "$core $port to $endpoint" $kind [format "%.1f ps (%s slack %.1f)" $inside $check $slack]
      }
    }
    dict set groups $group $core $record
  }
}

# VIEW AGAINST BLOCK
# Setup is compared at SS and hold at FF. A view may read a group worse than
# the block, but never more than 1 ps better.
set compared [expr {$timing_corner eq "slow" ? "setup" : "hold"}]
set comparison {}
foreach group [lsort [lsort -unique [concat [dict keys $groups] [dict keys $block_slack]]]] {
  set view_worst {}
  if {[dict exists $groups $group]} {
    foreach core $cores {
      set record [dict get $groups $group $core]
      if {[dict exists $record ${compared}_slack] && ($view_worst eq "" || [lindex [dict get $record ${compared}_slack] 0] < [lindex $view_worst 0])} {
        set view_worst [dict get $record ${compared}_slack]
      }
    }
  }
  set block_worst {}
  if {[dict exists $block_slack $group] && [lindex [dict get $block_slack $group $compared] 0] ne "-"} {
    set block_worst [dict get $block_slack $group $compared]
  }
  if {$view_worst eq "" && $block_worst eq ""} {
    continue
  }
  if {$view_worst eq "" || $block_worst eq ""} {
    fail "$group: $compared slack in [expr {$view_worst eq "" ? "the block" : "the views"}] alone"
    lappend comparison [list $group $view_worst $block_worst - -]
    continue
  }
  set difference [expr {[lindex $view_worst 0] - [lindex $block_worst 0]}]
  set verdict [expr {$difference > 1.0 ? "better" : "ok"}]
  if {$verdict eq "better"} {
    fail [format "%s: the views read %s slack %.1f ps, %.1f ps better than the block's %.1f ps" \
      $group $compared [lindex $view_worst 0] $difference [lindex $block_worst 0]]
  }
  lappend comparison [list $group $view_worst $block_worst $difference $verdict]
}

# REPORT
set corner_name [dict get {slow SS fast FF} $timing_corner]
set lines [list "SoC views of $revision at $corner_name with clk at $grade_period ps ([file tail $::env(SOC_CONFIG)]), two instances (u_core0, u_core1), this corner alone" \
  "views: $liberty, $lef" "ports: $netlist" "constraints: $constraints" "top: $top_netlist" \
  [format "pins: %d ports in the netlist, %d Liberty pins, %d LEF signal pins and %s; block %.3f x %.3f um" \
    [dict size $ports] [dict size $liberty_pins] [dict size $lef_pins] [join [lsort $supplies] { and }] $width $height]]
foreach clock [dict keys $clocks] {
  lassign [dict get $clocks $clock] period hold_uncertainty setup_uncertainty
  lappend lines [format "%s: %g ps, uncertainty %g ps setup and %g ps hold; view clock tree path %.1f to %.1f ps; soc_%s (the registers beside the blocks) at the block's mean arrival %.1f ps" \
    $clock $period $setup_uncertainty $hold_uncertainty [dict get $clock_tree $clock min] [dict get $clock_tree $clock max] $clock [dict get $offsets $clock]]
}
lappend lines "mean arrivals: $arrival_file" "block: $::env(SOC_BLOCK_REPORT)" \
  "clocks propagated, at 0 at the blocks' clock pins; derates 0.95 early and 1.05 late on every delay, the view's arcs included" \
  "setup and hold at the pin and clock to output against the clock at the block's pin; ports with no arc are unread, constant or held by the mode" ""

proc budget_text {group} {
  set texts {}
  dict for {port budget} $::port_budgets {
    if {[port_group $port [dict get $::ports $port]] eq $group} {
      lappend texts [format "%s %g to %g" {*}$budget]
    }
  }
  return [join [lsort -unique $texts] ", "]
}
proc figure {record key} {
  return [expr {[dict exists $record $key] ? [list [format %.1f [lindex [dict get $record $key] 0]] [lindex [dict get $record $key] 1]] : {- -}}]
}
foreach {direction heading} {in {setup at pin} out {clock to output}} {
  lappend lines [format "%-11s %-5s %5s %6s  %-31s %8s %-21s %8s %-21s %-26s %-26s" \
    "[dict get {in inputs out outputs} $direction]" core ports no-arc "budget (ps)" setup "worst port" hold "worst port" \
    [dict get {in "setup at pin" out "clock to output max"} $direction] [dict get {in "hold at pin" out "clock to output min"} $direction]]
  foreach group [lsort [dict keys $groups "* $direction"]] {
    foreach core $cores {
      set record [dict get $groups $group $core]
      set keys [dict get {in {setup_at_pin hold_at_pin} out {max_clock_to_output min_clock_to_output}} $direction]
      lappend lines [format "%-11s %-5s %5d %6d  %-31s %8s %-21s %8s %-21s %-26s %-26s" [lindex $group 0] $core \
        [dict get $record ports] [dict get $record idle] [budget_text $group] \
        {*}[figure $record setup_slack] {*}[figure $record hold_slack] \
        [join [figure $record [lindex $keys 0]]] [join [figure $record [lindex $keys 1]]]]
    }
  }
  lappend lines ""
}
lappend lines [format "%-16s %8s %-21s %8s %-21s %10s %s" "$compared, $corner_name" views "worst port" block "worst port" difference verdict]
foreach row $comparison {
  lassign $row group view_worst block_worst difference verdict
  set view_text [expr {$view_worst eq "" ? {- -} : [list [format %.1f [lindex $view_worst 0]] [lindex $view_worst 1]]}]
  set block_text [expr {$block_worst eq "" ? {- -} : [list [format %.1f [lindex $block_worst 0]] [lindex $block_worst 1]]}]
  lappend lines [format "%-16s %8s %-21s %8s %-21s %10s %s" $group {*}$view_text {*}$block_text \
    [expr {$difference eq "-" ? "-" : [format %+.1f $difference]}] $verdict]
}
lappend lines ""
dict for {pair figures} $through {
  lappend lines "same cycle, $pair through the block: [join [lmap kind {max min} {expr {[dict exists $figures $kind] ? "$kind [dict get $figures $kind]" : [continue]}}] {, }]"
}
lappend lines ""
if {[llength $failures] > 0} {
  lappend lines {*}[lmap failure $failures {string cat "FAIL " $failure}]
  lappend lines "SOC VIEWS FAIL: $revision at $corner_name with clk at $grade_period ps, [llength $failures] failures"
} else {
  lappend lines "SOC VIEWS PASS: $revision at $corner_name with clk at $grade_period ps"
}
set file [open $::env(SOC_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures] > 0} {
  error "soc views: [llength $failures] failures, $::env(SOC_REPORT)"
}

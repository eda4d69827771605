# INPUTS
foreach name {CLOCK_DB CLOCK_SDC CLOCK_PARASITICS CLOCK_REPORT CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# Each session loads one corner, because with two loaded a clock's latency
# mixes them.
if {[llength $::env(CORNERS)] != 1} {
  error "one corner a session, not '$::env(CORNERS)'"
}
set corner_name [dict get {slow SS typical TT fast FF} $::env(CORNERS)]

set inputs [list $::env(CLOCK_DB) $::env(CLOCK_SDC)]
if {$::env(CLOCK_PARASITICS) ni {placement global_routing}} {
  lappend inputs $::env(CLOCK_PARASITICS)
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    error "input file missing: $file"
  }
}
file delete $::env(CLOCK_REPORT)

# Clock edges are judged at TT, where the limit applies.
if {$corner_name eq "TT"} {
  if {![info exists ::env(CLOCK_EDGE_LIMIT)] || ![string is double -strict $::env(CLOCK_EDGE_LIMIT)]} {
    error "CLOCK_EDGE_LIMIT (ps) is not set to a number"
  }
  set edge_limit $::env(CLOCK_EDGE_LIMIT)
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The flow defines no typical corner, so the platform's TT views are read
# here, with the memories' own views, which serve every corner.
if {$corner_name eq "TT"} {
  define_corners typical
  foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {![file isfile $file]} {
      error "Liberty file missing: $file"
    }
    read_liberty -corner typical $file
  }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set block [ord::get_db_block]

# Delays are nominal, so the SDC's derates are taken off.
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
# Placement estimates serve only before routing. The tree is routed on M5
# and above, so its wires are estimated on M5, as in the flow. The clocks
# must be propagated first: the estimate leaves the nets of an ideal clock
# without wires. The global-routing estimate takes the guides that the
# database carries.
if {$::env(CLOCK_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(CLOCK_PARASITICS) eq "global_routing"} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  if {$guided == 0} {
    error "$::env(CLOCK_DB) carries no global routing guides"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $::env(CLOCK_PARASITICS)
}

# SINKS
# Sinks are the clock pins of edge-triggered flops, the memories left out.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# The clock edge leaves the port at 0. The SDC's driving cell delays it into
# the port's net, and that delay stays in the figures, as in every timing
# report of the block. The report gives it as the arrival on the port's net.
proc port_net_arrival {net} {
  set earliest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "no clock arrival on net [$net getName]"
  }
  return $earliest
}

# SUBTREES
# A flop belongs to the clock gate nearest above it. The copies of a gate
# and the gates of one generate loop are taken together (indices as [*]).
set subtree_names {}
proc subtree_of {net} {
  global subtree_names
  set key [$net getName]
  if {![dict exists $subtree_names $key]} {
    set name ungated
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set name [regsub -all {\\?\[[0-9]+\\?\]} [regsub {/u_icg(_copy_[0-9]+)?$} [$inst getName] {}] {[*]}]
      } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
        set name [subtree_of [[$inst findITerm A] getNet]]
      }
    }
    dict set subtree_names $key $name
  }
  return [dict get $subtree_names $key]
}

# INSERTION DELAY
set rows {}
set subtrees {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_ports -quiet [get_full_name [lindex $sources 0]]] eq ""} {
    error "$name: its source is not one port"
  }
  set port [get_ports [get_full_name [lindex $sources 0]]]
  set port_net [[$block findBTerm [get_full_name $port]] getNet]

  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    error "$name: no flop clock pins"
  }

  # A flop on the port's own net means that the clock has no tree.
  set untreed 0
  foreach pin $sinks {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $port_net} {
      incr untreed
    }
  }
  if {$untreed > 0} {
    error "$name: $untreed of [llength $sinks] flop clock pins hang on the port's own net, so the clock has no tree"
  }

  set delays {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "$name: no clock arrival at [get_full_name $pin]"
    }
    lappend delays $arrival
    dict lappend subtrees [list $name [subtree_of [[sta::sta_to_db_pin $pin] getNet]]] $arrival
  }
  set delays [lsort -real $delays]
  set total 0.0
  foreach delay $delays {
    set total [expr {$total + $delay}]
  }
  dict set rows $name [list [llength $sinks] [lindex $delays 0] [expr {$total / [llength $delays]}] \
    [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}] [port_net_arrival $port_net]]
}

# LOCAL SKEW
# report_clock_skew gives the worst pair over the timed paths of each clock.
# It counts a clock gate's enable check as a capture, and this OpenSTA has
# no option that leaves the gates out, so the worst pair can end at a gate's
# clock pin, which sits high in the tree. Each section gives the source and
# target latency, the uncertainty and the CRPR credit. The local skew is the
# latency difference less the credit, without the uncertainty.
set local {}
foreach check {setup hold} {
  sta::redirect_string_begin
  set failed [catch {report_clock_skew -$check -digits 1} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_clock_skew -$check: $message"
  }
  set name ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set source ""
      set target ""
      set credit ""
    } elseif {[regexp {^\s*(-?[0-9.]+) source latency (\S+)} $line -> value pin]} {
      set source [list $value $pin]
    } elseif {[regexp {^\s*(-?[0-9.]+) target latency (\S+)} $line -> value pin]} {
      set target [list $value $pin]
    } elseif {[regexp {^\s*(-?[0-9.]+) CRPR$} $line -> value]} {
      set credit $value
    } elseif {[regexp "^\\s*-?\[0-9.\]+ $check skew\$" $line] && $name ne ""} {
      if {$source eq "" || $target eq "" || $credit eq ""} {
        error "report_clock_skew -$check, clock $name: section without latencies or CRPR:\n$text"
      }
      dict set local $name $check [list [expr {[lindex $source 0] + [lindex $target 0] + $credit}] \
        [lindex $source 1] [lindex $target 1]]
      set name ""
    }
  }
}

foreach name [dict keys $rows] {
  foreach check {setup hold} {
    if {![dict exists $local $name $check]} {
      error "report_clock_skew -$check has no section for clock $name"
    }
  }
}

# CLOCK EDGES
# The slowest transition, rising or falling, at every clock pin of both
# clocks, by class of pin. Spare flops are told by their group's name.
set edge_classes {flop {flops} gate {clock gates and copies (CLK)} memory {memory clock pins} spare {spare flops}}
set edges {}
proc add_edge {class iterm} {
  global edges
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[$iterm getNet] eq "NULL"} {
    error "clock pin $name is not connected"
  }
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0} {
    error "no clock edge at $name"
  }
  dict lappend edges $class [list $slew $name [[$iterm getNet] getName]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        add_edge memory $iterm
      }
    }
  } elseif {[string match ICG* [$master getName]]} {
    add_edge gate [$inst findITerm CLK]
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  add_edge [expr {[regexp {^spare_[0-9]+_[0-9]+_flop$} [$inst getName]] ? "spare" : "flop"}] $iterm
}

set edge_failures {}
foreach class [dict keys $edge_classes] {
  if {![dict exists $edges $class]} {
    error "no clock pins of class '[dict get $edge_classes $class]'"
  }
  set sorted [lsort -real -decreasing -index 0 [dict get $edges $class]]
  dict set edges $class $sorted
  if {[info exists edge_limit] && [lindex $sorted 0 0] > $edge_limit} {
    lappend edge_failures [format "%s: %.1f ps at %s" [dict get $edge_classes $class] [lindex $sorted 0 0] [lindex $sorted 0 1]]
  }
}

# REPORT
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock insertion delay and skew at $corner_name (ps), $::env(CORNERS) corner alone, no derates"
puts $report "database: $::env(CLOCK_DB)"
puts $report "parasitics: $::env(CLOCK_PARASITICS)"
puts $report "constraints: $::env(CLOCK_SDC)"
puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s %8s %10s %10s %9s" \
  clock sinks minimum mean maximum skew "local (s)" "local (h)" "port net"]
dict for {name row} $rows {
  lassign $row count minimum mean maximum skew port
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %9.1f" $name $count \
    $minimum $mean $maximum $skew [lindex [dict get $local $name setup] 0] [lindex [dict get $local $name hold] 0] $port]
}
puts $report ""
puts $report "Insertion delay is the late arrival of the rising edge at each flop clock pin, from the edge at"
puts $report "the clock port, with the SDC's driving cell at the port (its share is the arrival on the port"
puts $report "net, in the last column). Skew is the maximum less the minimum. Local skew is the worst pair of"
puts $report "registers that a timed path joins (report_clock_skew, clock gates included), source latency"
puts $report "less target latency less the CRPR credit, for setup (s) and hold (h):"
dict for {name checks} $local {
  dict for {check entry} $checks {
    puts $report [format "  %-10s %-5s %s -> %s" $name $check [lindex $entry 1] [lindex $entry 2]]
  }
}
puts $report ""
puts $report "Subtrees, by the clock gate nearest above each flop:"
puts $report [format "  %-10s %-56s %6s %8s %8s %8s %8s" clock subtree sinks minimum mean maximum skew]
set table {}
dict for {key delays} $subtrees {
  set delays [lsort -real $delays]
  lappend table [list {*}$key [llength $delays] [lindex $delays 0] \
    [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [lindex $delays end]]
}
foreach entry [lsort -index 0 [lsort -integer -decreasing -index 2 $table]] {
  lassign $entry name subtree count minimum mean maximum
  puts $report [format "  %-10s %-56s %6d %8.1f %8.1f %8.1f %8.1f" $name $subtree $count \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]
}
puts $report ""
puts $report "Slowest clock edge by class of pin, the later of rise and fall at the pin ([expr {[info exists edge_limit] ? "limit $edge_limit ps" : "no limit at $corner_name"}]):"
puts $report [format "  %-30s %6s %8s %8s %6s  %s" class pins mean worst over "worst pin (net)"]
dict for {class title} $edge_classes {
  set sorted [dict get $edges $class]
  set slews [lmap entry $sorted {lindex $entry 0}]
  set over [expr {[info exists edge_limit] ? [llength [lmap slew $slews {expr {$slew > $edge_limit ? 1 : [continue]}}]] : "-"}]
  lassign [lindex $sorted 0] slew name net
  puts $report [format "  %-30s %6d %8.1f %8.1f %6s  %s (%s)" $title [llength $sorted] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] $slew $over $name $net]
}
if {[info exists edge_limit]} {
  puts $report ""
  if {[llength $edge_failures] > 0} {
    puts $report "CLOCK EDGE CHECK FAILED at $corner_name, limit $edge_limit ps"
    foreach failure $edge_failures {
      puts $report "  $failure"
    }
  } else {
    puts $report "CLOCK EDGE CHECK PASSED at $corner_name, limit $edge_limit ps"
  }
}
close $report

set report [open $::env(CLOCK_REPORT)]
puts [read $report]
close $report

if {[llength $edge_failures] > 0} {
  error "clock edges over $edge_limit ps at $corner_name: [join $edge_failures {; }]"
}

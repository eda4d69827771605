set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK PINS
# Each memory clock pin joins the leaf net of the nearest flop that hangs on
# the same root net without a clock gate, so it is clocked with its
# neighbours.
proc leaf_of_root {block root_name} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    set root $net
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver NULL
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    if {[$root getName] eq $root_name && $net ne $root} {
      lappend leaves [list [$inst getLocation] $net]
    }
  }
  return $leaves
}

set leaves_by_root {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_of_root $block $root_name]
  }
  set leaves [dict get $leaves_by_root $root_name]
  if {[llength $leaves] == 0} {
    error "no leaf net of $root_name for $inst_name/$pin_name"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf location net
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its flop" $inst_name $pin_name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# CONSTRAINTS WITH THE TREE
# Port budgets are taken against the built tree's mean arrival, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
estimate_parasitics -placement

# SETUP AND HOLD
# Both corners are loaded, so hold is repaired at SS and FF together. The
# memories' 50 ps hold at their inputs comes from their Liberty views.
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

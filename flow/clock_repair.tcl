set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORY CLOCK PINS
# Each memory gets a clock buffer of its own, first on the parent net of the
# leaf of the nearest flop that hangs on the same root net without a clock
# gate. A memory clock pin loads as much as 50 flops (25 fF). Run 011 hung the
# pins on that leaf itself, which then slowed the edge at every flop of the
# leaf (112 ps at SS on run 012's first tree, against 60 ps at TT in the
# specification); a leaf-size buffer beside the memory was 55 ps late and
# gave the two-pin memories a 71 ps edge. So the buffer is a strong one
# (BUFx12f, BUFx16f for two pins). Half-way from the parent net's driver it
# clocked the memories up to 100 ps after the flops that launch into them, as
# the hold check at FF sees it (run 012), so flow/memory_clock.tcl then moves
# each buffer up the tree and near its memory, once the constraints are read
# again below.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pins of each memory, with their root net
set memories {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend memories $inst_name [list $pin_name $root_name]
}

set leaves_by_root {}
set ::memory_clock_buffers {}
set index 0
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_of_root $block $root_name]
  }
  set leaves [dict get $leaves_by_root $root_name]
  if {[llength $leaves] == 0} {
    error "no leaf net of $root_name for $inst_name"
  }
  set first [$inst findITerm [lindex $pins 0 0]]
  lassign [$first getAvgXY] found pin_x pin_y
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

  set leaf_driver [net_driver $best]
  if {$leaf_driver eq "NULL"} {
    error "leaf net [$best getName] has no driver"
  }
  set leaf_buffer [$leaf_driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer_master [$db findMaster [expr {[llength $pins] > 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }

  set parent_driver [net_driver $parent]
  if {$parent_driver eq "NULL"} {
    error "parent net [$parent getName] has no driver"
  }
  $buffer setPlacementStatus PLACED
  set clock_iterms [lmap pin $pins {$inst findITerm [lindex $pin 0]}]
  lappend ::memory_clock_buffers [list $buffer $inst $clock_iterms $best]
  puts [format "%s: %d clock pins on %s (leaf %s), %.1f um from its flop" \
    $inst_name [llength $pins] [$buffer getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}

# CONSTRAINTS WITH THE TREE
# Port budgets are taken against the built tree's mean arrival, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
estimate_parasitics -placement

# MEMORY CLOCK BUFFER LEVEL (flow/memory_clock.tcl)
source $::env(PROJECT_DIR)/flow/memory_clock.tcl
place_memory_clock_buffers $block $::memory_clock_buffers 20 45

# SCAN CHAINS BY LEAF (flow/scan_restitch.tcl)
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl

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

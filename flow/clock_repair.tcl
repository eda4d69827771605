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

# WIDE LEAVES
# The tree builder stops dividing a gated branch at 15 sinks a region, so a
# clock gate whose flops lie apart drives them over one wide leaf. In run 020
# seven such leaves in the neighbour context, up to 85 um across, gave 23
# flops a clock edge of up to 78 ps at TT (60 allowed). A leaf whose driver
# and sinks span more than 40 um is cut into groups of at most 25 um, each
# behind a buffer at its centre, before hold and setup are repaired. The
# tree's dummy loads (clkload) go with the flops near them.
proc sink_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_sinks {sinks span} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $span} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
            [split_sinks [lrange $sorted $half end] $span]]
}

set leaf_limit [expr {round(40.0 * $dbu)}]
set group_span [expr {round(25.0 * $dbu)}]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set wide_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y]
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} {
      lappend sinks [list $iterm $x $y]
      continue
    }
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    lappend sinks [list $iterm $x $y]
  }
  if {$leaf && $driver ne "NULL" && [llength $sinks] > 1 &&
      [sink_span [concat [list $driver] $sinks]] > $leaf_limit} {
    lappend wide_leaves [list $net $sinks]
  }
}
set leaf_buffers 0
foreach entry $wide_leaves {
  lassign $entry net sinks
  # A leaf driven by a buffer is cut by copies of that buffer on the same
  # parent net, so that its sinks keep the tree's depth. Run 025 put a BUFx4
  # behind the leaf's buffer instead: the 23 port registers behind such
  # buffers on clk_regs then arrived up to 54.8 ps after the mean at SS, 45.5
  # allowed. Another driver (a clock gate) keeps a BUFx4 level per group.
  set driver [net_driver $net]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  set parent NULL
  if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set parent [[$driver_inst findITerm A] getNet]
  }
  set groups [split_sinks $sinks $group_span]
  if {$parent ne "NULL"} {
    # The group nearest the driver stays on it.
    lassign [$driver getAvgXY] found driver_x driver_y
    set nearest 0
    set best -1
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set distance [expr {abs($sum_x / [llength $group] - $driver_x) + abs($sum_y / [llength $group] - $driver_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    # The driver moves to the centre of its own group, as each copy sits at
    # the centre of its group: run 026 left it where the tree had put it,
    # and a leaf whose sinks lie together but far from their driver (one
    # group) kept its long wire and a 66.8 ps clock edge at TT.
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $groups $nearest] {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set count [llength [lindex $groups $nearest]]
    $driver_inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $driver_inst setPlacementStatus PLACED
    set groups [lreplace $groups $nearest $nearest]
    set master [$driver_inst getMaster]
  } else {
    set master $leaf_master
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master clkbuf_wide_leaf_$leaf_buffers]
    set group_net [odb::dbNet_create $block clknet_wide_leaf_$leaf_buffers]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect [expr {$parent ne "NULL" ? $parent : $net}]
    [$buffer findITerm Y] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
  puts "Wide clock leaf [$net getName]: [llength $sinks] sinks, span [expr {[sink_span $sinks] / double($dbu)}] um,\
    [expr {$parent ne "NULL" ? "copies of [[$driver_inst getMaster] getName]" : "BUFx4 behind [$driver_inst getName]"}]"
}
puts "Wide clock leaves: [llength $wide_leaves], cut behind $leaf_buffers buffers"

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

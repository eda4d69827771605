set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUPS
# Every clk flop hangs on a group driver at the centre of its group: a clock
# gate for gated flops, a buffer for ungated ones, so that gated and ungated
# flops see the same number of levels. A gate whose flops make more than one
# group gets a copy for each further group, on the same enable and test
# enable. Groups hold about 20 flops within 38 um (half the perimeter).
set group_size 20
set group_span [expr {round(38.0 * $dbu)}]
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx5_ASAP7_75t_L]

proc plan_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve across the longer side, in proportion to the groups that each half
# will hold, until a group holds at most half as many again as the size and
# fits the span. Groups under three fifths of the size are not cut again,
# since a driver cannot be made slow enough for a few flops.
proc plan_split {sinks size span} {
  set count [llength $sinks]
  if {$count < $size * 3 / 5 || ($count <= $size * 3 / 2 && [plan_span $sinks] <= $span)} {
    return [list $sinks]
  }
  set groups [expr {max(2, round($count / double($size)))}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [plan_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
            [plan_split [lrange $sorted $cut end] $size $span]]
}

proc plan_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc plan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      error "clock net [$net getName] drives [[$iterm getInst] getName], which is no flop"
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc plan_place {inst location} {
  lassign $location x y
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc plan_buffer {master name location input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  plan_place $buffer $location
  return $buffer
}

set port_net [[$block findBTerm clk] getNet]
set gates {}
set ungated {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend ungated [list $iterm $x $y]
  } else {
    error "clk port net drives [$inst getName], neither a clock gate nor a flop"
  }
}

# Each entry: driver, its clock input
set drivers {}

# CLOCK GATES
set copies 0
foreach gate $gates {
  set gate_name [$gate getName]
  set gate_net [[$gate findITerm GCLK] getNet]
  set groups [plan_split [plan_sinks $gate_net] $group_size $group_span]

  # The group nearest the gate keeps it, so that its enable wire stays short.
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set nearest 0
  set best -1
  set index 0
  foreach group $groups {
    lassign [plan_centre $group] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  set index 0
  foreach group $groups {
    if {$index == $nearest} {
      set driver $gate
      $driver swapMaster $gate_master
    } else {
      set driver [odb::dbInst_create $block $gate_master ${gate_name}_copy_$index]
      set net [odb::dbNet_create $block [$gate_net getName]_copy_$index]
      $net setSigType CLOCK
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$driver findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    plan_place $driver [plan_centre $group]
    set clock [$driver findITerm CLK]
    $clock disconnect
    lappend drivers [list $driver $clock]
    incr index
  }
}

# UNGATED FLOPS
set buffers 0
foreach group [plan_split $ungated $group_size $group_span] {
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_clock_group_$buffers]
  set net [odb::dbNet_create $block clknet_clock_group_$buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  plan_place $buffer [plan_centre $group]
  lappend drivers [list $buffer [$buffer findITerm A]]
  incr buffers
}

# MEMORY CLOCKS
# Each memory gets a buffer of its own beside the edge that carries its
# clock pins. It hangs one level above the taps, as shown below.
set memory_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne [$port_net getName]} {
    error "memory clock pin $inst_name/$pin_name came off $net_name, not the clk port net"
  }
  dict lappend memory_pins $inst_name $pin_name
}
set memory_master [$db findMaster BUFx4_ASAP7_75t_L]
set memory_drivers {}
dict for {inst_name pins} $memory_pins {
  set index [llength $memory_drivers]
  set inst [$block findInst $inst_name]
  set buffer [odb::dbInst_create $block $memory_master clkbuf_clock_memory_$index]
  set net [odb::dbNet_create $block clknet_clock_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set points {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  lassign [plan_centre $points] x y
  set box [$inst getBBox]
  set gap [expr {round(2.0 * $dbu) + [$memory_master getWidth] / 2}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  plan_place $buffer [list $x $y]
  lappend memory_drivers $buffer
}

# TREE
# Three levels from a root at the drivers' centre, four-way at levels 1 and 2
# and eight-way at level 3: each buffer's drivers are cut in two across the
# longer side of their box, then each part again, into shares of equal
# count, and each branch buffer sits at the centre of its share. The 128
# taps each take about one 128th of the group drivers, 6 or 7, so that their
# loads match. With 64 taps of 14 drivers, the taps with most DC clock gates
# (86 fF of clock pins) and the widest taps (47 um) gave clock gate inputs
# 78.2 ps at TT on the global-routing estimate, against 60 allowed, and
# 69.1 ps routed (run 041).
proc plan_centroid {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [[lindex $entry 1] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

proc plan_halves {entries} {
  set points [lmap entry $entries {list $entry {*}[lrange [[lindex $entry 1] getAvgXY] 1 2]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $across $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set tree_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::plan_count {1 0 2 0 3 0}
proc plan_branch {entries level input_net master} {
  set index [dict get $::plan_count $level]
  dict incr ::plan_count $level
  set buffer [plan_buffer $master clkbuf_clock_${level}_$index [plan_centroid $entries] $input_net]
  set net [[$buffer findITerm Y] getNet]
  if {$level == 3} {
    foreach entry $entries {
      [lindex $entry 1] connect $net
    }
    return
  }
  foreach share [plan_shares $entries [expr {$level == 2 ? 3 : 2}]] {
    if {[llength $share] > 0} {
      plan_branch $share [expr {$level + 1}] $net $master
    }
  }
}

# Shares of equal count, by halving the given number of times
proc plan_shares {entries cuts} {
  set shares [list $entries]
  for {set cut 0} {$cut < $cuts} {incr cut} {
    set shares [concat {*}[lmap share $shares {expr {[llength $share] > 1 ? [plan_halves $share] : [list $share]}}]]
  }
  return $shares
}

set root [plan_buffer [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_clock_root [plan_centroid $drivers] $port_net]
set root_net [[$root findITerm Y] getNet]
foreach half [plan_halves $drivers] {
  foreach share [plan_halves $half] {
    plan_branch $share 1 $root_net $tree_master
  }
}
# A memory buffer on a tap, even at BUFx16f, reached its pins 40 to 58 ps
# after its input, later than the flops' group drivers (45 ps), so each
# memory buffer takes the input net of the tap nearest to it instead.
set taps [lmap inst [$block getInsts] {expr {[string match clkbuf_clock_3_* [$inst getName]] ? $inst : [continue]}}]
foreach driver $memory_drivers {
  lassign [$driver getLocation] x y
  set best -1
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $tap
    }
  }
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
}

puts [format "Clock plan: %d clock gates and %d copies, %d group buffers for %d ungated flops, %d memory buffers, root at (%.1f, %.1f) um" \
  [llength $gates] $copies $buffers [llength $ungated] [llength $memory_drivers] \
  [expr {[lindex [$root getLocation] 0] / double($dbu)}] [expr {[lindex [$root getLocation] 1] / double($dbu)}]]

# SIZES
# Each level is sized from the flops up, at SS on placement parasitics: the
# group drivers to the same delay from clock input to flops, then the taps,
# branches and first level each to the same delay from their input to the
# group drivers' outputs below them. The cells are legalized first, and the
# clock is propagated before the estimate, which leaves the nets of an ideal
# clock without wires.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc plan_arrival {iterm} {
  set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc plan_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc plan_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The group drivers below a tree buffer, by their outputs
proc plan_outputs {inst} {
  set outputs {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf_clock_\[0-9\]* [$load getName]]} {
      set outputs [concat $outputs [plan_outputs $load]]
    } elseif {![string match clkload* [$load getName]] && ![string match clkbuf_clock_memory_* [$load getName]]} {
      lappend outputs [expr {[string match ICG* [[$load getMaster] getName]] ? [$load findITerm GCLK] : [$load findITerm Y]}]
    }
  }
  return $outputs
}

proc plan_flop_pins {output} {
  return [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A cell swap drops the estimated wires of its nets, so each size is tried
# on every cell of a level at once, with a fresh estimate, and each cell then
# takes the size that comes closest to the level's median at the middle size.
proc plan_choose {insts sizes middle measure {target ""}} {
  set db [ord::get_db]
  set results {}
  foreach index [lsearch -all [lindex $sizes 0] *] {
    foreach inst $insts family_sizes $sizes {
      $inst swapMaster [$db findMaster [lindex $family_sizes $index]]
    }
    estimate_parasitics -placement
    lappend results [lmap inst $insts {{*}$measure $inst}]
  }
  if {$target eq ""} {
    set target [plan_median [lindex $results $middle]]
  }
  set index 0
  foreach inst $insts family_sizes $sizes {
    set best 0
    foreach size [lsearch -all $family_sizes *] {
      set error [expr {abs([lindex $results $size $index] - $target)}]
      if {$error < abs([lindex $results $best $index] - $target) - 0.5} {
        set best $size
      }
    }
    $inst swapMaster [$db findMaster [lindex $family_sizes $best]]
    incr index
  }
  estimate_parasitics -placement
  return $target
}

# Group drivers: delay from the clock input to the mean flop arrival, to the
# median at ICGx4 and BUFx4f. ICGx1 and BUFx2 are left out: at 20 flops they
# gave a 57 ps edge at TT (60 allowed). The DC clock gates take 2.4 times the
# area of ICGx5 and serve only groups that ICGx5 cannot drive in time.
proc plan_output {driver} {
  return [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
}
proc plan_stage {driver} {
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
  return [expr {[plan_mean [lmap pin [plan_flop_pins [plan_output $driver]] {plan_arrival $pin}]] - [plan_arrival $input]}]
}
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set buffer_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set driver_insts [lmap entry $drivers {expr {[lindex $entry 0] in $memory_drivers ? [continue] : [lindex $entry 0]}}]
set driver_sizes [lmap inst $driver_insts {expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_sizes : $buffer_sizes}}]
set target [plan_choose $driver_insts $driver_sizes 2 plan_stage]
puts [format "Group drivers sized to %.1f ps from clock input to flops" $target]

# Memory buffers: from the taps' input to the memory pins, to the taps'
# delay to the flops less the advance. The memories need 50 ps of hold at
# their inputs, and their read data leaves 218 ps after the clock at SS for
# the sort and the multiplies, so an early clock helps both, at the cost of
# write setup, of which there is plenty. A size whose edge at the pins is
# slower than 45 ps (SS, estimate) is ruled out by a large penalty.
proc plan_memory_slew {driver} {
  return [tcl::mathfunc::max {*}[lmap pin [plan_flop_pins [$driver findITerm Y]] {
    get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max}]]
}
proc plan_memory_stage {driver} {
  return [expr {[tcl::mathfunc::max {*}[lmap pin [plan_flop_pins [$driver findITerm Y]] {plan_arrival $pin}]] -
                [plan_arrival [$driver findITerm A]]}]
}
proc plan_memory_cost {driver} {
  return [expr {[plan_memory_stage $driver] + ([plan_memory_slew $driver] > 45.0 ? 1000.0 : 0.0)}]
}
proc plan_memory_sizes {memory_drivers driver_insts tap_target} {
  set advance 20.0
  set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set tail [plan_mean [lmap driver $driver_insts {
    expr {[plan_mean [lmap pin [plan_flop_pins [plan_output $driver]] {plan_arrival $pin}]] - [plan_arrival [plan_output $driver]]}}]]
  set target [expr {$tap_target + $tail - $advance}]
  plan_choose $memory_drivers [lrepeat [llength $memory_drivers] $sizes] 1 plan_memory_cost $target
  foreach driver $memory_drivers {
    set slew [plan_memory_slew $driver]
    puts [format "%s: %s on %s, %d clock pins, %.1f ps from its input (target %.1f), slew %.1f ps (SS, estimate)" \
      [$driver getName] [[$driver getMaster] getName] [[[$driver findITerm A] getNet] getName] \
      [llength [plan_flop_pins [$driver findITerm Y]]] [plan_memory_stage $driver] $target $slew]
    if {$slew > 45.0} {
      error "[$driver getName] gives its memory a clock edge of $slew ps at SS"
    }
  }
}

# Tree buffers: delay from the buffer's input to the mean arrival at the
# outputs of the group drivers below it
set tree_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc plan_latency {inst} {
  return [expr {[plan_mean [lmap pin [plan_outputs $inst] {plan_arrival $pin}]] - [plan_arrival [$inst findITerm A]]}]
}
foreach level {3 2 1} {
  set level_insts [lmap inst [$block getInsts] {expr {[string match clkbuf_clock_${level}_* [$inst getName]] ? $inst : [continue]}}]
  set level_target [plan_choose $level_insts [lrepeat [llength $level_insts] $tree_sizes] 3 plan_latency]
  puts [format "Tree level %d sized to %.1f ps from its input to the group drivers' outputs" $level $level_target]
  if {$level == 3} {
    plan_memory_sizes $memory_drivers $driver_insts $level_target
  }
}

set arrivals {}
foreach driver $driver_insts {
  foreach pin [plan_flop_pins [plan_output $driver]] {
    lappend arrivals [plan_arrival $pin]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "Clock plan: %d flops, clock arrival %.1f to %.1f ps (SS, placement parasitics, before the tree stage)" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
foreach driver $memory_drivers {
  foreach pin [plan_flop_pins [$driver findITerm Y]] {
    puts [format "Clock plan: %s/%s at %.1f ps (SS, placement parasitics)" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [plan_arrival $pin]]
  }
}

# TRUNK RULE
# The nets from the port to the group drivers carry no flop and are routed
# at double spacing on M3 to M7. M1 and M2 stay at the default rule: M2
# carries a supply rail every row, 27 nm from a trunk wire between them,
# and the router left 111 trunk shapes on M2 closer than double spacing,
# 87 of them to the rails (run 037, trial 4).
create_ndr -name CLOCK_TRUNK -spacing {M3:M7 *2}
set trunk_rule [$block findNonDefaultRule CLOCK_TRUNK]
if {$trunk_rule eq "NULL"} {
  error "no CLOCK_TRUNK rule after create_ndr"
}
set trunk_nets 0
foreach net [$block getNets] {
  if {$net eq $port_net || [regexp {^clknet_clock_(root|[123]_[0-9]+)$} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Clock plan: $trunk_nets trunk nets on CLOCK_TRUNK"

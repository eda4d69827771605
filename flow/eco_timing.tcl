# ECO on the routed database: buffers on nets over the slew limit,
# threshold-voltage swaps for setup, delay cells for hold, then a routing ECO
# for the new and the sized cells. The slack comes from
# the extracted SPEF that flow/eco_extract.tcl wrote of the same database;
# this session never extracts, since a database written after extraction lost
# M2 shapes from the GDS in run 011.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc capture_report {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# After a batch of swapMaster calls the incremental search kept stale
# required times: worst_slack read -1,204.1 ps (the arrival itself) where
# report_checks gave +26.7 ps (run 020). Each judgement starts from a full
# search.
proc worst_setup {} {
  sta::arrivals_invalid
  return [sta::worst_slack -max]
}

proc slack_line {label} {
  set setup [worst_setup]
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label $setup [sta::worst_slack -min]]
}
slack_line "routed"
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Cells on the worst paths, one path an end point: each as its database
# instance and the STA pin of the output that the path leaves it by.
proc path_cells {min_max count slack_max} {
  set cells {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $slack_max] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend cells [list $inst $pin]
      }
    }
  }
  return $cells
}

# SLEW
# A net whose loads see more than ECO_SLEW_LIMIT of transition on the
# extracted wires is split: its loads, sorted along the longer side of their
# box, go in runs of at most ECO_SLEW_FANOUT to new buffers placed at each
# run's centre, and the driver keeps only the buffers. Placement's estimate
# had met the limit on run 044's one such net (138 loads over 20 um of M2
# and M3 behind a BUFx24), where the sign-off read 348 ps at SS and 389 ps
# at FF against 320. A net with fewer loads than a run, or a clock net, is
# not split and is listed, for the sign-off to judge.
# The split comes ahead of the setup and hold steps, so that they judge the
# new buffers' delay; its nets have no extracted wires in this session.
set ::slew_cells {}
set ::slew_nets {}
proc split_slew_nets {block} {
  set limit $::env(ECO_SLEW_LIMIT)
  set fanout $::env(ECO_SLEW_FANOUT)
  set master [[ord::get_db] findMaster $::env(ECO_SLEW_MASTER)]
  if {$master eq "NULL"} {
    error "ECO: no master $::env(ECO_SLEW_MASTER)"
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "ECO: pin $name is not in the timing graph"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      lappend found [list $net $worst]
    }
  }
  puts "Nets with a load over $limit ps of transition: [llength $found]"
  set index 0
  foreach entry $found {
    lassign $entry net worst
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $iterm $x $y]
      }
    }
    set clock [expr {[llength $driver] == 1 && [regexp {^(clkbuf|clkload|cts)} \
                       [file tail [[[lindex $driver 0] getInst] getName]]]}]
    if {[llength $driver] != 1 || [llength [$net getBTerms]] > 0 || $clock ||
        [llength $loads] <= $fanout} {
      puts [format "Slew left on %s: %.1f ps, %d loads, %d drivers, %d ports" [$net getName] \
              $worst [llength $loads] [llength $driver] [llength [$net getBTerms]]]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set runs [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set size [expr {([llength $loads] + $runs - 1) / $runs}]
    lappend ::slew_nets $net
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set run [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]]] / [llength $run])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $run {lindex $load 2}]]] / [llength $run])}]
      set buffer [odb::dbInst_create $block $master eco_slew_$index]
      set new_net [odb::dbNet_create $block eco_slew_net_$index]
      foreach load $run {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend ::slew_cells $buffer
      lappend ::slew_nets $new_net
      incr index
    }
    puts [format "Slew split %s: %.1f ps, %d loads to %d buffers" [$net getName] $worst \
            [llength $loads] $runs]
  }
  puts "Slew buffers: $index"
}
split_slew_nets $block
if {[llength $::slew_cells] > 0} {
  slack_line "after the slew split (its nets without extracted wires)"
}

# SETUP
# A cell on a path short of the margin takes the SLVT flavour of its master,
# which has the same layout (only the implant layers differ), so no wire
# moves. Registers, clock-tree cells, spares and do-not-touch cells stay, as
# does a cell whose outputs have less than 10 ps of hold slack.
set swaps 0
for {set round 0} {$round < 10 && [worst_setup] < $setup_margin} {incr round} {
  set changed 0
  foreach cell [path_cells max 200 $setup_margin] {
    lassign $cell inst output
    set name [$inst getName]
    if {[$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isSequential] || [$master isBlock] || [string match spare_* $name] ||
        [regexp {^(clkbuf|clkload|cts)} [file tail $name]] ||
        ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
      continue
    }
    set faster [$db findMaster ${stem}SL]
    set hold_slack [get_property $output slack_min]
    if {$faster eq "NULL" || ($hold_slack ne "INF" && $hold_slack < 10.0)} {
      continue
    }
    $inst swapMaster $faster
    incr swaps
    incr changed
  }
  slack_line "setup round $round, $changed swaps"
  if {$changed == 0} {
    break
  }
}
puts "Setup swaps: $swaps"

# HOLD
# An end point short of the hold margin gets a delay cell in front of its pin,
# where its setup slack leaves room for one.
# The end pins are read off before any other query, since a slack query can
# free the path ends that find_timing_paths returned (it crashed so).
set delay_cells {}
set hold_pins [lmap path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                                -endpoint_path_count 1 -slack_max $hold_margin] {
  [$path_end vertex] pin
}]
foreach pin $hold_pins {
  set setup_slack [get_property $pin slack_max]
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    puts "Hold end point [get_full_name $pin] left alone: a port"
  } elseif {$setup_slack ne "INF" && $setup_slack < 60.0} {
    puts "Hold end point [get_full_name $pin] left alone: setup slack $setup_slack ps"
  } else {
    lappend delay_cells $pin
  }
}

# SIZING
# Where swaps leave setup short, a cell on a failing path takes a stronger
# master of its own function and flavour (NAND2x1 to NAND2x2, say), if that
# raises the end point's slack without costing hold. A new size changes the
# footprint, so these cells go through the routing ECO below.
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stronger_masters {db master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> family vt]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {$candidate eq $master || [dont_use $name] ||
          ![regexp "^[string map {. \\.} $family]x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name] ||
          [$candidate getWidth] <= [$master getWidth] ||
          [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      lappend found [list [$candidate getWidth] $candidate]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set resized {}
set hold_floor [expr {min($hold_before, 0.0)}]
set need_sizing [expr {[worst_setup] < $setup_margin}]
if {$need_sizing || [llength $delay_cells] > 0 || [llength $::slew_cells] > 0} {
  global_route -start_incremental
}
for {set round 0} {$round < 4 && [worst_setup] < $setup_margin} {incr round} {
  set changed 0
  set failing [lmap path_end [find_timing_paths -path_delay max -group_path_count 20 \
                                -endpoint_path_count 1 -slack_max $setup_margin] {
    list [[$path_end vertex] pin] [[$path_end path] pins]
  }]
  foreach entry $failing {
    lassign $entry end_pin path_pins
    foreach pin $path_pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] ||
          [string match spare_* [$inst getName]] ||
          [regexp {^(clkbuf|clkload|cts)} [file tail [$inst getName]]]} {
        continue
      }
      set best $master
      set best_slack [get_property $end_pin slack_max]
      foreach candidate [stronger_masters $db $master] {
        $inst swapMaster $candidate
        set slack [get_property $end_pin slack_max]
        if {$slack > $best_slack + 0.5 && [sta::worst_slack -min] >= $hold_floor} {
          set best $candidate
          set best_slack $slack
        }
      }
      $inst swapMaster $best
      if {$best ne $master} {
        puts [format "Sized %s: %s to %s, end point %.1f ps" [$inst getName] \
          [$master getName] [$best getName] $best_slack]
        if {$inst ni $resized} {
          lappend resized $inst
        }
        incr changed
      }
    }
  }
  slack_line "sizing round $round, $changed cells"
  if {$changed == 0} {
    break
  }
}
puts "Cells sized: [llength $resized]"

# ROUTING ECO
# Fill comes out only in a window around each new or resized cell, and every
# other placed cell is locked, so that legalisation moves only those cells and
# the rest of the layout keeps its place and its wires.
# The legaliser's reach (8 um, 2 um) stays inside the window.
set fill_window_x 10.0
set fill_window_y 2.16

proc fill_around {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  set dx [expr {round($::fill_window_x * $dbu)}]
  set dy [expr {round($::fill_window_y * $dbu)}]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $dx && [$box xMin] < $x + $dx &&
        [$box yMax] > $y - $dy && [$box yMin] < $y + $dy} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc routing_eco {block delay_cells resized} {
  # The delay cells are made in the database directly: insert_buffer stops
  # with EST-0104 while the global router is in incremental mode.
  set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set index 0
  set eco_cells [concat $resized $::slew_cells]
  set nets $::slew_nets
  foreach pin $delay_cells {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master eco_hold_$index]
    set new_net [odb::dbNet_create $block eco_hold_net_$index]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend nets $net $new_net
    lappend eco_cells $buffer
    incr index
  }
  puts "Hold delay cells: $index"
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net $::trunk_neighbours {
    lappend nets $net
  }

  # FILL OUT
  set windows {}
  set fill_removed 0
  foreach inst $eco_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend windows [list $inst $x $y]
    incr fill_removed [fill_around $block $x $y]
  }
  puts "Fill cells taken out: $fill_removed, in [llength $windows] windows"

  # LEGALISATION
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {8 2}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # A cell that legalisation took out of its window would overlap fill.
  set dbu [$block getDbUnitsPerMicron]
  foreach window $windows {
    lassign $window inst x y
    set box [$inst getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > $::fill_window_x * $dbu ||
        abs(([$box yMin] + [$box yMax]) / 2 - $y) > $::fill_window_y * $dbu} {
      error "ECO: [$inst getName] left its fill window in legalisation"
    }
  }

  # FILL BACK
  # Only the windows are empty, so only they are filled. This is the last
  # session that places cells: the routed wires are written into its
  # database afterwards (make eco).
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # WIRES
  set touched [lsort -unique $nets]
  set destroyed 0
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Wires taken off for the ECO: $destroyed of [llength $touched] nets"

  global_route -end_incremental

  # NETS THAT LOST THEIR WIRES
  # The incremental global route takes the wires off every net of a cell
  # whose master changed while it ran, the sizing's trials that went back
  # included (run 044: 128 nets left open), so every signal net without wires
  # now is routed with the ECO's.
  set lost 0
  set listed [dict create]
  foreach net $touched {
    dict set listed [$net getName] 1
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![dict exists $listed [$net getName]]} {
      lappend touched $net
      incr lost
    }
  }
  puts "Nets without wires after the incremental global route, routed with the ECO's: $lost"

  set listing [open $::env(REPORTS_DIR)/5_4_eco_nets.txt w]
  foreach net $touched {
    puts $listing [$net getName]
  }
  close $listing
  return [llength $touched]
}

# ROUTING
# With new or sized cells, the session ends with the database before detailed
# routing (5_4_eco_connected) and the list of nets to route, in place of the
# ECO's database. make eco routes only those nets, as the respin routes its
# own, with every other net held, and writes their wires into that database
# as 5_4_eco.odb. Routed in this session, they took the router over the whole
# block again (run 013: 403 violations at 30% of the first iteration after
# 15 minutes, 25 GB).
# The held wires over a new cell left its pins enough access in run 034; a
# pin without access stops the router with DRT-1231, and the stage with it.
# Routing again every net with M1 or M2 wiring over the new cells as well
# (163 more nets there) took twice as long and left same-net spacing markers
# on three of them.
# TRUNK NEIGHBOURS
# The router keeps the trunk's double spacing along wires but measured it
# short at one corner in run 041 (34.1 nm on M3 against 36), so the nets that
# scripts/trunk_spacing.py finds closer than the rule on the routed database
# are routed again with the ECO's nets, held away from the trunk by the
# blockages of the held session.
set ::trunk_neighbours {}
set listing [open $::env(ECO_TRUNK_NETS)]
foreach name [split [string trim [read $listing]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: trunk neighbour $name is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    error "ECO: supply or special net $name lies closer to the clock trunk than its rule"
  }
  lappend ::trunk_neighbours $net
}
close $listing
puts "Nets closer to the clock trunk than its rule: [llength $::trunk_neighbours]"

# ROUTER MARKERS
# Detailed routing can end with a marker that its last iterations did not
# clear (run 042: one M4 end-of-line keep-out between two signal nets, held
# for 50 iterations). The signal nets of each marker are routed again here
# with the ECO's nets.
set marked 0
set listing [open $::env(ECO_ROUTER_NETS)]
foreach name [split [string trim [read $listing]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name of a router marker is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $::trunk_neighbours} {
    continue
  }
  lappend ::trunk_neighbours $net
  incr marked
}
close $listing
puts "Nets at the router's markers: $marked"

# A sizing round that changed nothing has still tried masters in the
# incremental global route, so it goes through the routing ECO as well.
set routed 0
if {[llength $delay_cells] > 0 || [llength $resized] > 0 || [llength $::slew_cells] > 0 ||
    [llength $::trunk_neighbours] > 0 || $need_sizing} {
  set routed [routing_eco $block $delay_cells $resized]
}
if {$routed > 0} {
  slack_line "before the routing (new and sized nets without wires)"
  write_db $::env(RESULTS_DIR)/5_4_eco_connected.odb
  write_def $::env(RESULTS_DIR)/5_4_eco_connected.def
} else {
  slack_line "after the ECO (new and sized nets without extracted parasitics)"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# MEMORY CLOCK BUFFER LEVEL
# Each memory's clock buffer goes 85% of the way from a clock net's driver to
# the memory, so that its output wire is short and the edge at the memory
# sharp. The net is chosen among the clock nets above the leaf of the
# memory's nearest flop: all buffers are tried on the net one level up, then
# two, and so on (one parasitic estimate a level, so the load that the
# buffers add to shared nets is in the figures), and each memory keeps the
# level whose clock arrival at SS comes closest to a set advance on the earliest
# flop that launches into it. The memories need 50 ps of hold at their inputs
# and give their data 218 ps after the clock, so an early memory clock costs
# write setup, of which there is plenty, and helps both hold at the memory
# inputs and setup on the read paths.

proc memory_clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock nets above a leaf net, nearest first, as far as buffers go.
proc memory_clock_ancestors {leaf_net levels} {
  set chain {}
  set net $leaf_net
  for {set level 0} {$level < $levels} {incr level} {
    set driver [memory_clock_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend chain $net
  }
  return $chain
}

proc memory_clock_sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Worst clock arrival (ps, SS) and slew over a memory's clock pins.
proc memory_clock_measure {iterms} {
  set arrival 0.0
  set slew 0.0
  foreach iterm $iterms {
    set pin [memory_clock_sta_pin $iterm]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $arrival $slew]
}

# Earliest clock arrival (SS) at a flop that launches into the memory's
# inputs, the clock pins excepted.
proc memory_clock_launch {inst clock_iterms} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ni $clock_iterms &&
        [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [memory_clock_sta_pin $iterm]
    }
  }
  set earliest ""
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# memories: list of {buffer memory_inst clock_iterms leaf_net}
proc place_memory_clock_buffers {block memories advance slew_limit} {
  set core [$block getCoreArea]
  set chains {}
  set targets {}
  set depth 0
  foreach entry $memories {
    lassign $entry buffer inst iterms leaf
    set chain [memory_clock_ancestors $leaf 5]
    lappend chains $chain
    set depth [expr {max($depth, [llength $chain])}]
    set launch [memory_clock_launch $inst $iterms]
    if {$launch eq ""} {
      error "no launching flop found for [$inst getName]"
    }
    lappend targets [expr {$launch - $advance}]
  }
  set best [lrepeat [llength $memories] {}]
  for {set level 0} {$level < $depth} {incr level} {
    set index 0
    foreach entry $memories chain $chains {
      lassign $entry buffer inst iterms leaf
      set net [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
      memory_clock_hang $core $buffer $net [lindex $iterms 0]
      incr index
    }
    estimate_parasitics -placement
    set index 0
    foreach entry $memories chain $chains target $targets {
      lassign $entry buffer inst iterms leaf
      set net [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
      lassign [memory_clock_measure $iterms] arrival slew
      set cost [expr {abs($arrival - $target) + ($slew > $slew_limit ? 1000.0 : 0.0)}]
      puts [format "  %s level %d (%s): arrival %.1f ps, target %.1f ps, slew %.1f ps" \
        [$buffer getName] [expr {$level + 1}] [$net getName] $arrival $target $slew]
      set previous [lindex $best $index]
      if {$previous eq "" || $cost < [lindex $previous 0]} {
        lset best $index [list $cost $net [expr {$level + 1}] $arrival $slew]
      }
      incr index
    }
  }
  foreach entry $memories choice $best target $targets {
    lassign $entry buffer inst iterms leaf
    lassign $choice cost net level arrival slew
    memory_clock_hang $core $buffer $net [lindex $iterms 0]
    puts [format "%s: %s on %s, level %d, clock arrival %.1f ps for %.1f ps (earliest launch less the advance), slew %.1f ps (SS, estimate)" \
      [$inst getName] [$buffer getName] [$net getName] $level $arrival $target $slew]
  }
  estimate_parasitics -placement
}

proc memory_clock_hang {core buffer net pin_iterm} {
  set master [$buffer getMaster]
  set input [$buffer findITerm A]
  set driver [memory_clock_net_driver $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$pin_iterm getAvgXY] found pin_x pin_y
  set x [expr {int($driver_x + 0.85 * ($pin_x - $driver_x))}]
  set y [expr {int($driver_y + 0.85 * ($pin_y - $driver_y))}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $buffer setLocation $x $y
}

# The respin script sources this file on the database that it has read.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(RESPIN_DB)
}
source $::env(RESPIN_CHANGES)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set gate_limit 30
set errors {}

# CONFIGURATION VARIABLES
# RESPIN_VARS holds the [vars] of the respin's sign-off configuration as
# NAME=VALUE words, for the gates that take a named spare.
set configured [dict create]
foreach word [expr {[info exists ::env(RESPIN_VARS)] ? $::env(RESPIN_VARS) : ""}] {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $word -> key value]} {
    puts "ERROR RESPIN_VARS: '$word' is not NAME=VALUE"
    lappend errors "RESPIN_VARS $word"
    continue
  }
  dict set configured $key $value
}

# Each connection is {change instance pin target}, the target being
# {net NAME} or {output INSTANCE GATE}, the Y of a spare gate or the QN of a
# spare flop that serves GATE.
set respin_connections {}
set respin_spares [dict create]

# SPARE CELLS FOR EACH FUNCTION
# Each entry maps the function's inputs, by position, to the pins of one spare
# kind. Inputs a function leaves over stay on the group's tie nets, so that
# only V1 and above change. A port's first gate is a port_inv, an inverter
# cell proper, since the sign-off asks for a buffer or an inverter at each
# port that switches.
set implementations {
  inv   {{inv {A 0}} {nand2 {A 0 B high}} {xor2 {A 0 B high}} {nor2 {A 0 B low}}}
  port_inv {{inv {A 0}}}
  nor2  {{nor2 {A 0 B 1}} {aoi21 {A1 0 A2 high B 1}}}
  nand2 {{nand2 {A 0 B 1}}}
  or2   {{ao22 {A1 0 A2 high B1 1 B2 high}}}
  aoi21 {{aoi21 {A1 0 A2 1 B 2}}}
  ao22  {{ao22 {A1 0 A2 1 B1 2 B2 3}}}
  flop  {{flop {D 0}}}
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  return $points
}

proc net_reach {net point} {
  set best 1e9
  foreach other [net_points $net] {
    set best [expr {min($best, [distance $point $other])}]
  }
  return $best
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

proc inverting {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# SIGNAL CLASSES
# A signal is every net joined to it by buffers and inverters, each with its
# polarity against the named net (0 same, 1 inverted). The forward class
# follows only the loads, so that it holds what the named net feeds.
proc signal_class {net {forward 0}} {
  set class [dict create [$net getName] [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0 && [dict size $class] < 400} {
    set queue [lassign $queue item]
    lassign $item current polarity
    set steps {}
    set source [driver $current]
    if {!$forward && $source ne "NULL" && [repeater [$source getInst]]} {
      foreach iterm [[$source getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend steps [list [$iterm getNet] [expr {$polarity ^ [inverting [$source getInst]]}]]
        }
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend steps [list [$out getNet] [expr {$polarity ^ [inverting $inst]}]]
          }
        }
      }
    }
    foreach step $steps {
      lassign $step next next_polarity
      if {![dict exists $class [$next getName]]} {
        dict set class [$next getName] [list $next $next_polarity]
        lappend queue $step
      }
    }
  }
  return $class
}

proc class_sinks {class} {
  set sinks {}
  dict for {name entry} $class {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![repeater [$iterm getInst]] && [[$iterm getMTerm] getName] ni {SI SE}} {
        lappend sinks [list $iterm $polarity]
      }
    }
  }
  return $sinks
}

# The net of the class with the wanted polarity that comes nearest to point.
proc nearest_in_class {class polarity point} {
  set best ""
  set best_distance 1e9
  dict for {name entry} $class {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set reach [net_reach $net $point]
    if {$reach < $best_distance} {
      set best_distance $reach
      set best $net
    }
  }
  return [list $best $best_distance]
}

proc find_by_prefix {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

# A base signal: {net polarity} or an error text.
proc base_signal {text} {
  set polarity [expr {[string index $text 0] eq "!"}]
  set text [string trimleft $text !]
  set block [ord::get_db_block]
  if {[string match net:* $text]} {
    set net [$block findNet [string range $text 4 end]]
    if {$net eq "NULL"} {
      return "net [string range $text 4 end] is not in the database"
    }
    return [list $net $polarity]
  }
  if {[string match pin:* $text]} {
    set split [string last : $text]
    set prefix [string range $text 4 [expr {$split - 1}]]
    set pin [string range $text [expr {$split + 1}] end]
    set found [find_by_prefix $prefix]
    if {[llength $found] != 1} {
      return "[llength $found] instances begin with $prefix"
    }
    set iterm [[lindex $found 0] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return "[[lindex $found 0] getName]/$pin has no net"
    }
    return [list [$iterm getNet] $polarity]
  }
  return "$text is not a base signal"
}

proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# FREE SPARES
# A spare gate is free while its output drives nothing, a spare flop while its
# D pin is still on the group's tie net.
set free {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_(nand2|nor2|inv|ao22|xor2|aoi21|flop)$} [$inst getName] -> group kind]} {
    continue
  }
  incr spare_count
  if {$kind eq "flop"} {
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || ![string match spare_*_low [$d getName]]} {
      continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
  } else {
    set out [$inst findITerm Y]
    if {[$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
      continue
    }
    set domain ""
  }
  lappend free [list $inst $group $kind $domain [center $inst]]
}
set summary {}
foreach entry $free {
  set key "[lindex $entry 2][expr {[lindex $entry 3] ne "" ? " [lindex $entry 3]" : ""}]"
  dict incr summary $key
}
puts "database $::env(RESPIN_DB)"
puts "spare cells: $spare_count, free: [llength $free] ([join [lmap {key count} $summary {format "%s %d" $key $count}] ", "])"

# CHANGES
foreach change [lsort [dict keys $respin_changes]] {
  set spec [dict get $respin_changes $change]
  set gates [dict get $spec gates]
  set lines {}
  set change_errors {}
  set reconnected 0

  # PIN SWAPS
  foreach swap [dict get $spec swaps] {
    lassign $swap from to
    set from_net [$block findNet $from]
    set to_net [$block findNet $to]
    if {$from_net eq "NULL" || $to_net eq "NULL"} {
      lappend change_errors "swap $from to $to: [expr {$from_net eq "NULL" ? $from : $to}] is not in the database"
      continue
    }
    set to_class [signal_class $to_net]
    set sinks [class_sinks [signal_class $from_net 1]]
    if {[llength $sinks] == 0} {
      lappend change_errors "swap $from to $to: nothing reads $from"
    }
    foreach sink $sinks {
      lassign $sink iterm polarity
      set inst [$iterm getInst]
      lassign [nearest_in_class $to_class $polarity [center $inst]] net reach
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq ""} {
        lappend change_errors "$pin: no net carries [expr {$polarity ? "!" : ""}]$to"
        continue
      }
      lappend lines [format "  reconnect %s (%s): %s -> %s, %.1f um" $pin [[$inst getMaster] getName] \
        [[$iterm getNet] getName] [$net getName] $reach]
      lappend respin_connections [list $change [$inst getName] [[$iterm getMTerm] getName] [list net [$net getName]]]
      incr reconnected
    }
  }

  # ANCHORS
  # A gate is placed against the existing logic it joins: the drivers of its
  # base inputs and the pins it takes over. Signals with more than eight loads
  # (resets) are left out, a flop is placed beside the register it names, and
  # a gate that joins only new gates takes their anchors.
  set anchors [dict create]
  set inputs [dict create]
  foreach gate $gates {
    lassign $gate name function connections domain beside
    dict set anchors $name {}
    dict set inputs $name $connections
    if {$beside ne ""} {
      set found [find_by_prefix $beside]
      if {[llength $found] != 1} {
        lappend change_errors "$name: [llength $found] instances begin with $beside"
      } else {
        dict lappend anchors $name [center [lindex $found 0]]
      }
      continue
    }
    foreach connection $connections {
      if {[string match gate:* $connection] || $connection in {high low}} {
        continue
      }
      set resolved [base_signal $connection]
      if {[llength $resolved] != 2} {
        lappend change_errors "$name: $resolved"
        continue
      }
      set net [lindex $resolved 0]
      if {[llength [class_sinks [signal_class $net]]] > 8} {
        continue
      }
      set source [driver $net]
      if {$source ne "NULL"} {
        dict lappend anchors $name [center [$source getInst]]
      }
      if {[llength [$net getBTerms]] > 0} {
        dict lappend anchors $name [lindex [net_points $net] end]
      }
    }
  }
  foreach pin [dict get $spec pins] {
    lassign $pin prefix pin_name from to
    set found [find_by_prefix $prefix]
    if {[llength $found] != 1} {
      lappend change_errors "[llength $found] instances begin with $prefix"
      continue
    }
    if {[string match gate:* $to]} {
      dict lappend anchors [string range $to 5 end] [center [lindex $found 0]]
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach gate $gates {
      set name [lindex $gate 0]
      if {[llength [dict get $anchors $name]] > 0} {
        continue
      }
      set borrowed {}
      foreach other $gates {
        set other_name [lindex $other 0]
        if {"gate:$other_name" in [dict get $inputs $name] || "gate:$name" in [lindex $other 2]} {
          lappend borrowed {*}[dict get $anchors $other_name]
        }
      }
      dict set anchors $name $borrowed
    }
  }

  # SPARE CHOICE
  # Gates that name a configuration variable take that spare first. The others
  # follow, those with the fewest spare kinds first, each the nearest free spare.
  set order [lsort -integer -index 0 [lmap gate $gates {
    list [expr {[lindex $gate 5] ne "" ? 0 : [llength [dict get $implementations [lindex $gate 1]]]}] $gate
  }]]
  set chosen [dict create]
  set flops 0
  foreach item $order {
    set gate [lindex $item 1]
    lassign $gate name function connections domain beside variable
    if {![dict exists $implementations $function]} {
      lappend change_errors "$name: no spare serves $function"
      continue
    }
    set points [dict get $anchors $name]
    if {[llength $points] == 0} {
      lappend change_errors "$name: joins no existing logic"
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / [llength $points]}]
      set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set best ""
    set best_distance 1e9
    foreach implementation [dict get $implementations $function] {
      lassign $implementation kind pins
      set index 0
      foreach entry $free {
        lassign $entry inst group spare_kind spare_domain location
        if {$spare_kind eq $kind && ($kind ne "flop" || $spare_domain eq $domain)} {
          set reach [distance $location [list $x $y]]
          if {$reach < $best_distance} {
            set best_distance $reach
            set best [list $index $entry $pins]
          }
        }
        incr index
      }
    }

    # A named spare must exist, serve the function, be free and, for a flop,
    # be clocked from the gate's clock. The nearest free spare is only reported.
    if {$variable ne ""} {
      if {$best eq ""} {
        set nearest "no free spare serves it"
      } else {
        set nearest [format "the nearest free spare is %s, %.1f um from its logic" [[lindex $best 1 0] getName] $best_distance]
      }
      set wanted [expr {[dict exists $configured $variable] ? [dict get $configured $variable] : ""}]
      set kinds [lmap implementation [dict get $implementations $function] {lindex $implementation 0}]
      set index [lsearch -exact [lmap entry $free {[lindex $entry 0] getName}] $wanted]
      set best ""
      set problem ""
      if {$wanted eq ""} {
        set problem "the respin's configuration sets no $variable"
      } elseif {[$block findInst $wanted] eq "NULL"} {
        set problem "$variable names $wanted, which is not in the database"
      } elseif {![regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+)$} $wanted -> kind] || $kind ni $kinds} {
        set problem "$variable names $wanted, which is no spare for $function"
      } elseif {$index < 0} {
        set problem "$variable names $wanted, which is already used"
      } elseif {$kind eq "flop" && [lindex $free $index 3] ne $domain} {
        set clock [expr {[lindex $free $index 3] ne "" ? [lindex $free $index 3] : "no clock port"}]
        set problem "$variable names $wanted, which is clocked from $clock, not $domain"
      } else {
        set entry [lindex $free $index]
        set pins [lindex [lsearch -inline -exact -index 0 [dict get $implementations $function] $kind] 1]
        set best [list $index $entry $pins]
        set best_distance [distance [lindex $entry 4] [list $x $y]]
        lappend lines "  spare of $name from $variable: $wanted ($nearest)"
      }
      if {$problem ne ""} {
        lappend change_errors "$name: $problem ($nearest)"
        continue
      }
    }

    if {$best eq ""} {
      lappend change_errors "$name: no free spare for $function[expr {$domain ne "" ? " on $domain" : ""}]"
      continue
    }
    lassign $best index entry pins
    set free [lreplace $free $index $index]
    dict set chosen $name [list $entry $pins $best_distance [list $x $y]]
    if {$function eq "flop"} {
      incr flops
    }
  }

  # GATE CONNECTIONS
  foreach gate $gates {
    lassign $gate name function connections domain
    if {![dict exists $chosen $name]} {
      continue
    }
    lassign [dict get $chosen $name] entry pins reach point
    lassign $entry inst group kind spare_domain location
    lappend lines [format "  gate %-18s %-5s %s %-22s %-18s at (%.1f, %.1f), %.1f um from its logic at (%.1f, %.1f)" \
      $name $function [expr {$domain ne "" ? $domain : "    "}] [$inst getName] [[$inst getMaster] getName] \
      {*}$location $reach {*}$point]
    foreach {pin source} $pins {
      if {$source in {high low}} {
        set text "${group}_$source"
        set held [[$inst findITerm $pin] getNet]
        if {[$block findNet $text] eq "NULL"} {
          lappend change_errors "$name: tie net $text is not in the database"
        } elseif {$held ne "NULL" && [$held getName] eq $text} {
          lappend lines [format "    %-3s <- %s (tie, unchanged)" $pin $text]
        } else {
          lappend lines [format "    %-3s <- %s (tie)" $pin $text]
          lappend respin_connections [list $change [$inst getName] $pin [list net $text]]
          incr reconnected
        }
        continue
      }
      set connection [lindex $connections $source]
      if {$connection in {high low}} {
        set text "${group}_$connection"
        set held [[$inst findITerm $pin] getNet]
        if {[$block findNet $text] eq "NULL"} {
          lappend change_errors "$name: tie net $text is not in the database"
        } elseif {$held ne "NULL" && [$held getName] eq $text} {
          lappend lines [format "    %-3s <- %s (tie, unchanged)" $pin $text]
        } else {
          lappend lines [format "    %-3s <- %s (tie)" $pin $text]
          lappend respin_connections [list $change [$inst getName] $pin [list net $text]]
          incr reconnected
        }
      } elseif {[string match gate:* $connection]} {
        set other [string range $connection 5 end]
        if {![dict exists $chosen $other]} {
          lappend change_errors "$name: $connection has no spare"
          continue
        }
        set other_inst [lindex [dict get $chosen $other] 0 0]
        lappend lines [format "    %-3s <- %s/%s (%s), %.1f um" $pin [$other_inst getName] \
          [expr {[string match *flop [$other_inst getName]] ? "QN" : "Y"}] $other [distance $location [center $other_inst]]]
        lappend respin_connections [list $change [$inst getName] $pin [list output [$other_inst getName] $other]]
        incr reconnected
      } else {
        set resolved [base_signal $connection]
        if {[llength $resolved] != 2} {
          continue
        }
        lassign $resolved net polarity
        lassign [nearest_in_class [signal_class $net] $polarity $location] carrier carrier_reach
        if {$carrier eq ""} {
          lappend change_errors "$name: no net carries $connection"
          continue
        }
        lappend lines [format "    %-3s <- %s (%s), %.1f um" $pin [$carrier getName] $connection $carrier_reach]
        lappend respin_connections [list $change [$inst getName] $pin [list net [$carrier getName]]]
        incr reconnected
      }
    }
  }

  # PINS TAKEN OVER
  foreach pin [dict get $spec pins] {
    lassign $pin prefix pin_name from to
    set found [find_by_prefix $prefix]
    if {[llength $found] != 1} {
      continue
    }
    set inst [lindex $found 0]
    set iterm [$inst findITerm $pin_name]
    set held [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set expected [base_signal $from]
    if {[llength $expected] != 2} {
      lappend change_errors "[$inst getName]/$pin_name: $expected"
      continue
    }
    if {$held ne [[lindex $expected 0] getName]} {
      lappend change_errors "[$inst getName]/$pin_name holds '$held', not [[lindex $expected 0] getName]"
      continue
    }
    set other [string range $to 5 end]
    if {![dict exists $chosen $other]} {
      lappend change_errors "[$inst getName]/$pin_name: $to has no spare"
      continue
    }
    set other_inst [lindex [dict get $chosen $other] 0 0]
    lappend lines [format "  reconnect %s/%s (%s): %s -> %s/Y (%s), %.1f um" [$inst getName] $pin_name \
      [[$inst getMaster] getName] $held [$other_inst getName] $other [distance [center $inst] [center $other_inst]]]
    lappend respin_connections [list $change [$inst getName] $pin_name [list output [$other_inst getName] $other]]
    incr reconnected
  }

  set cells [dict size $chosen]
  dict set respin_spares $change [dict map {name choice} $chosen {[lindex $choice 0 0] getName}]
  set logic [expr {$cells - $flops}]
  if {[llength $gates] > $gate_limit} {
    lappend change_errors "[llength $gates] gates, more than $gate_limit"
  }
  puts ""
  puts "change $change: [dict get $spec title]"
  puts "  $logic gates and $flops flops from spares ($cells of $gate_limit), $reconnected pin connections"
  foreach line $lines {
    puts $line
  }
  foreach text $change_errors {
    puts "  ERROR $text"
  }
  lappend errors {*}$change_errors
}

puts ""
if {[llength $errors] > 0} {
  puts "RESPIN DRY RUN FAIL: [llength $errors] errors"
  exit 1
}
puts "RESPIN DRY RUN PASS: every net found, every gate on a free spare"

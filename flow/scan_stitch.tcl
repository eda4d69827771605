set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend flops $port [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock_net]
}

# CHAIN ORDER
# A chain runs up the west half of its strip and back down the east half, so
# that it starts and ends near the scan pins on the south edge. The half is
# cut into bands 10 um high, and within a band the flops of one clock net
# (one clock gate, or the ungated root) follow each other, so that most shift
# paths join flops on one branch of the tree. Between branches the skew
# reached 60 ps at FF, and every such link needs hold buffers.
set ::band_height [expr {10 * [$block getDbUnitsPerMicron]}]

proc half_order {flops direction} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $::band_height}] $flop
  }
  set order {}
  foreach band [lsort -integer $direction [dict keys $bands]] {
    set groups {}
    foreach flop [dict get $bands $band] {
      dict lappend groups [lindex $flop 3] $flop
    }
    set ranked {}
    dict for {clock_net members} $groups {
      set sum 0
      foreach flop $members {
        incr sum [lindex $flop 1]
      }
      lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }
    foreach group [lsort -integer -index 0 $ranked] {
      foreach flop [lsort -integer $direction -index 2 [lindex $group 1]] {
        lappend order [lindex $flop 0]
      }
    }
  }
  return $order
}

proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set up [half_order [lrange $flops 0 [expr {$half - 1}]] -increasing]
  set down [half_order [lrange $flops $half end] -decreasing]
  return [concat $up $down]
}

set chains [list [strip_order [dict get $flops hclk]]]

# The clk flops are cut into seven strips of equal count, west to east.
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set length [expr {([llength $core_flops] + 6) / 7}]
for {set chain 1} {$chain <= 7} {incr chain} {
  set first [expr {($chain - 1) * $length}]
  lappend chains [strip_order [lrange $core_flops $first [expr {$first + $length - 1}]]]
}

# A chain must not end on a synchronizer's first stage, whose output may go
# metastable, so such a flop trades places with the one before it.
set ordered {}
foreach chain $chains {
  if {[string match *sync/stage1* [lindex $chain end]] && [llength $chain] > 1} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  lappend ordered $chain
}
set chains $ordered

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# PORT BUFFERS
# The flow buffers ports before global placement, when the scan ports are
# still unread or tied, so run 011 left six of them without a buffer. Each
# scan port gets one here, beside its pin, and detailed placement legalises
# it. Input: port -> buffer -> chain; output: chain -> buffer -> port.
# The port keeps a net of its own name. The netlist writer names a port's net
# after the port, so a net of that name behind the buffer would be joined to
# the port (run 020's fighting drivers on the scan ports).
set core [$block getCoreArea]
proc place_at_port {block bterm inst core} {
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc buffer_port {block name core} {
  set db [ord::get_db]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set clean [string map {[ _ ] {}} $name]
  set named [$block findNet $name]
  if {$named ne "NULL" && ![$named rename ${clean}_chain]} {
    error "scan port $name: its net [$named getName] could not be renamed"
  }
  set port_net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${clean}_buffer]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  place_at_port $block $bterm $buffer $core
  return $buffer
}

set index 0
set port_buffers 0
foreach chain $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  buffer_port $block "scan_in\[$index\]" $core
  incr port_buffers
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out leaves its tie cell for the last flop of the chain
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  buffer_port $block "scan_out\[$index\]" $core
  incr port_buffers

  puts "Scan chain $index: [llength $chain] flops"
  incr index
}

puts "Scan port buffers: $port_buffers"

# SUPPLIES
# Buffers that timing-driven placement added have no supply connections yet.
global_connect

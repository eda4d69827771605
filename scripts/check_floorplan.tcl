read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# OUTLINE AND UTILIZATION
# Utilization counts cells, taps and memories over the core.
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.6) > 0.05} {
  fail [format "outline ratio %.3f, not 1.6 +- 0.05 with the long side west to east" $ratio]
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]

# The target of 53% is a ceiling for the routed design, with a band of 4
# points below it. At global placement the tree, the spares and the repair
# buffers are still to come, and they added 1.2 points in run 041 (50.27%
# there, 51.45% routed) and 1.3 in run 042 at 833 ps (50.45%, 51.7%), so
# the band moves down by 1.3 points. Run 011's 2.8 came from a design that
# missed timing by far.
# CHECK_UTILIZATION_CEILING can lower the ceiling, never raise it, to see the
# check fail on a database that meets it.
set ceiling 53.0
if {[info exists ::env(CHECK_UTILIZATION_CEILING)] && $::env(CHECK_UTILIZATION_CEILING) ne ""} {
  set lowered $::env(CHECK_UTILIZATION_CEILING)
  if {![string is double -strict $lowered] || $lowered > $ceiling} {
    error "CHECK_UTILIZATION_CEILING is $lowered, where a ceiling of at most $ceiling was expected"
  }
  set ceiling $lowered
}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  set ceiling [expr {$ceiling - 1.3}]
}
if {$utilization > $ceiling || $utilization < $ceiling - 4.0} {
  fail [format "utilization %.2f%%, not within %.1f to %.1f" $utilization [expr {$ceiling - 4.0}] $ceiling]
}

# THRESHOLD VOLTAGES
# At most 35% of the logic cells are SLVT. Taps, fill and decap don't count.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
if {$logic_cells == 0} {
  fail "no logic cells"
} elseif {$slvt_share > 35.0} {
  fail [format "SLVT is %.1f%% of the logic cells, over 35" $slvt_share]
}

# MEMORIES
# Halos of 4 um hold no cell. A memory lies flush with the core edge or leaves
# at least 14 um of rows beyond its halo. Its pins, all on its west edge
# before mirroring, face rows of logic rather than the core edge.
set halo 4.0

# Global placement leaves cells unlegalized, so at that stage only the fixed
# cells (taps) are held out of the halos. Detailed placement legalizes the rest.
set settled {PLACED FIRM LOCKED COVER}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  set settled {FIRM LOCKED COVER}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} {
    fail "$name is turned to $orientation, so its pins leave the M4 tracks"
  }

  set gaps [list \
    west [um [expr {[$box xMin] - [$core xMin]}]] \
    east [um [expr {[$core xMax] - [$box xMax]}]] \
    south [um [expr {[$box yMin] - [$core yMin]}]] \
    north [um [expr {[$core yMax] - [$box yMax]}]]]
  foreach {side gap} $gaps {
    if {$gap > 0.1 && $gap < $halo + 14.0} {
      fail [format "%s leaves %.2f um to the %s core edge" $name $gap $side]
    }
  }
  set pin_side [expr {$orientation eq "R0" ? "west" : "east"}]
  if {[dict get $gaps $pin_side] <= 0.1} {
    fail "$name faces its pins to the $pin_side core edge"
  }

  set reach [expr {int($halo * $dbu) - 1}]
  set keep_lx [expr {[$box xMin] - $reach}]
  set keep_ly [expr {[$box yMin] - $reach}]
  set keep_ux [expr {[$box xMax] + $reach}]
  set keep_uy [expr {[$box yMax] + $reach}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni $settled} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $keep_ux && $keep_lx < [$cell xMax] && [$cell yMin] < $keep_uy && $keep_ly < [$cell yMax]} {
      fail "[$inst getName] lies in the halo of $name"
    }
  }

  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set second [$other getBBox]
    set dx [expr {max([$second xMin] - [$box xMax], [$box xMin] - [$second xMax])}]
    set dy [expr {max([$second yMin] - [$box yMax], [$box yMin] - [$second yMax])}]
    if {[um [expr {max($dx, $dy)}]] < 2 * $halo} {
      fail "$name and [$other getName] stand back to back"
    }
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] memories instead of 10"
}

# PIN SIDES
# rec_ on the west edge, dbf_ on the east edge, everything else on the south edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match rec_* $name]} {
    set side west
  } elseif {[string match dbf_* $name]} {
    set side east
  } else {
    set side south
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set found [dict create \
      west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $found $side]} {
      fail "pin $name is not on the $side edge"
    }
  }
}

# ROUTING LAYERS
# Signals route on M2 to M7, and pins use those layers only.
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
set allowed {M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}

# A wire's path may start on an M1 pin under its first via. Only two points in
# a row on one layer (a segment) or a patch count as routing on that layer.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set after_point 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer ""
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$after_point} {
        set layer [[$decoder getLayer] getName]
      }
      set after_point 1
    } else {
      if {$op == $::odb::dbWireDecoder_RECT} {
        set layer [[$decoder getLayer] getName]
      }
      set after_point 0
    }
    if {$layer ne "" && $layer ni $allowed} {
      fail "net [$net getName] is routed on $layer"
      break
    }
  }
}

# SCAN
# Every register but the reset synchronizers' is a scan flop. Where the chains
# are stitched, each of the eight runs from scan_in to scan_out, chain 0 on
# hclk and chains 1 to 7 on clk, and together they hold every scan flop once.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    fail "[$inst getName] ($master) is no scan flop"
  }
}
if {[dict size $scan_flops] == 0} {
  fail "no scan flops"
}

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

# The scan flop whose SI hangs on this net, through any repair buffers
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Whether the net reaches the port, through any repair buffers
proc reaches_port {net bterm} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[$bterm getNet] eq $net} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set stitched [expr {[next_scan_flop [[$block findBTerm {scan_in[0]}] getNet]] ne "NULL"}]
if {$stitched} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain == 0 ? "hclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set flop [next_scan_flop $net]] ne "NULL"} {
      set name [$flop getName]
      if {[dict get $scan_flops $name]} {
        fail "chain $chain meets $name a second time"
        break
      }
      dict set scan_flops $name 1
      if {[clock_port [[$flop findITerm CLK] getNet]] ne $expected} {
        fail "chain $chain holds $name, which is not on $expected"
      }
      set net [[$flop findITerm QN] getNet]
      incr length
    }
    if {![reaches_port $net [$block findBTerm "scan_out\[$chain\]"]]} {
      fail "chain $chain does not end at scan_out\[$chain\]"
    }
    puts "chain $chain: $length scan flops"
  }
  set missing 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing scan flops are on no chain"
  }
} else {
  puts "chains not stitched yet: [dict size $scan_flops] scan flops"
}

puts [format "utilization %.1f%%, outline %.1f x %.1f um (%.3f), SLVT %.1f%% of %d logic cells" \
  $utilization [um [$die dx]] [um [$die dy]] $ratio $slvt_share $logic_cells]
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAILED"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  if {[llength $failures] > 50} {
    puts "  and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

# The router's own design-rule checker on the respin's result after a routing
# round, around the nets that the respin routed. The held-net session
# (flow/respin_route_held.tcl) gives every untouched net as special wiring,
# and the router does not judge a corner of special wiring against a routed
# shape: run 027's respin had 19 corner-spacing markers between touched nets
# and held neighbours (3 on M2, 16 on M3) after a routing that reported none.
# Here every net is regular wiring again (flow/respin_apply_wires.py wrote
# the round's wires into the connected database), so the checker sees them.
# The markers that name a touched net are listed (make respin puts them in
# the guard's report), and each becomes a blockage on its layer in
# DRC_RECTS, which the next round's held DEF gets with RESPIN_DRC_BLOCK=1
# (scripts/def_wiring.py block). A corner-spacing marker lies between two
# line ends on neighbouring tracks; in run 029's first trial a blockage of
# half a track around it only moved the touched end to the track on the held
# wire's other side, so its blockage spans a whole pitch (and 4 nm) across
# the tracks on each side, which covers the tracks on both sides of the held
# end, and the rule's 20 nm along them. Any other marker is grown by half a
# pitch. The checker holds the whole design: 17 GB.
#   DRC_DB      the round's database, all nets as regular wiring
#   DRC_NETS    the nets that the respin routed, one a line
#   DRC_BOXES   the bounding box of each one's wiring
#   DRC_REPORT  the checker's reports, one for each box: DRC_REPORT-N.rpt
#   DRC_RECTS   the blockages (layer and box in database units, one a line),
#               appended to
#   DRC_TILE    the side (um) of the tiles that the boxes are cut into
#               (optional; the ECO stage sets it)
# It prints each marker that names a touched net and ends with a line
# 'respin_drc: N markers on touched nets, M blockages added'. This steers the
# respin's routing; the sign-off's routing check of the respin remains the
# check.
read_db $::env(DRC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set touched {}
foreach line [split [string trim [read [open $::env(DRC_NETS)]]] "\n"] {
  set name [string trim $line]
  if {$name eq ""} { continue }
  if {[$block findNet $name] eq "NULL"} { error "respin_drc: no net $name in $::env(DRC_DB)" }
  dict set touched $name 1
}

# BOXES
# Each touched net's wiring (DRC_BOXES, from scripts/def_wiring.py boxes on
# the round's routed DEF), grown by 1 um, merged where boxes overlap.
set grow [expr {$dbu}]
set boxes {}
foreach line [split [string trim [read [open $::env(DRC_BOXES)]]] "\n"] {
  # split, not read as a list: a name can carry escaped brackets
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 5} { error "respin_drc: line not 'net x1 y1 x2 y2' in $::env(DRC_BOXES): $line" }
  lassign $words name x1 y1 x2 y2
  if {![dict exists $touched $name]} { error "respin_drc: $name in $::env(DRC_BOXES) is no touched net" }
  lappend boxes [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
}
set net_boxes $boxes
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    set joined 0
    for {set i 0} {$i < [llength $result]} {incr i} {
      set other [lindex $result $i]
      if {[overlap $box $other]} {
        lassign $box x1 y1 x2 y2
        lassign $other u1 v1 u2 v2
        lset result $i [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} { lappend result $box }
  }
  set boxes $result
}

# TILES
# With DRC_TILE (um), a box is cut into tiles of at most that side, which
# overlap by 2 um so that a marker on one tile's edge lies inside the next,
# and only tiles that meet a net's own box are checked. The checker's memory
# grows with a box's area (run 034 on cclm_sync: 3.8 GB for a 22 um box,
# 14 GB for a 62 um box), and the boxes of an ECO's nets, spread over the
# block, merge into one over the whole block, which took 35 GB there.
if {[info exists ::env(DRC_TILE)] && $::env(DRC_TILE) ne ""} {
  set side [expr {round($::env(DRC_TILE) * $dbu)}]
  set tiles {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set columns [expr {($x2 - $x1 + $side - 1) / $side}]
    set rows [expr {($y2 - $y1 + $side - 1) / $side}]
    set width [expr {($x2 - $x1 + $columns - 1) / $columns}]
    set height [expr {($y2 - $y1 + $rows - 1) / $rows}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set tile [list [expr {max($x1, $x1 + $i * $width - $grow)}] [expr {max($y1, $y1 + $j * $height - $grow)}] \
                    [expr {min($x2, $x1 + ($i + 1) * $width + $grow)}] [expr {min($y2, $y1 + ($j + 1) * $height + $grow)}]]
        foreach net_box $net_boxes {
          if {[overlap $tile $net_box]} {
            lappend tiles $tile
            break
          }
        }
      }
    }
  }
  set boxes $tiles
}
puts "respin_drc: [dict size $touched] touched nets, [llength $boxes] boxes to check"

# The checker works on the global router's cells.
if {[$block getGCellGrid] eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  set die [$block getDieArea]
  set step [expr {int(2.7 * $dbu)}]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}

# CHECK
set rects {}
set found 0
set seen [dict create]
set index 0
foreach box $boxes {
  incr index
  set report $::env(DRC_REPORT)-$index.rpt
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name respin_$index
  if {![file exists $report]} { error "respin_drc: the checker wrote no $report" }
  set text [read [open $report]]
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set markers [regexp -all -inline $pattern $text]
  set count [regexp -all {violation type:} $text]
  if {[llength $markers] / 8 != $count} {
    error "respin_drc: $report has $count markers, of which [expr {[llength $markers] / 8}] were read"
  }
  foreach {- type sources x1 y1 x2 y2 layer} $markers {
    set names {}
    foreach source $sources {
      # The report escapes the brackets of a bus bit, which reading the
      # sources as a list takes off again, while the touched nets keep the
      # database's escaped names (bank_rdata\[103\]). Run 042's ECO missed an
      # end-of-line marker on bank_rdata[103] so, and the sign-off found it.
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {![dict exists $touched $name]} {
          set escaped [string map {[ \\[ ] \\]} $name]
          if {[dict exists $touched $escaped]} { set name $escaped }
        }
        lappend names $name
      }
    }
    set ours [lmap name $names { expr {[dict exists $touched $name] ? $name : [continue]} }]
    if {$ours eq ""} { continue }
    lassign $box bx1 by1 bx2 by2
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    set mx2 [expr {round($x2 * $dbu)}]
    set my2 [expr {round($y2 * $dbu)}]
    # a marker on the box's edge may belong to a shape cut by the box
    if {$mx1 <= $bx1 || $my1 <= $by1 || $mx2 >= $bx2 || $my2 >= $by2} {
      puts "respin_drc: $type on $layer at ($x1, $y1) - ($x2, $y2) lies on the edge of box $index; not counted"
      continue
    }
    set key [list $type $layer $mx1 $my1 $mx2 $my2]
    if {[dict exists $seen $key]} { continue }
    dict set seen $key 1
    incr found
    puts "respin_drc: $type on $layer at ($x1, $y1) - ($x2, $y2): [join $names { and }]"
    set routing [$tech findLayer $layer]
    if {$routing eq "NULL" || [$routing getType] ne "ROUTING"} {
      puts "respin_drc: the marker is on $layer, not a routing layer; no blockage"
      continue
    }
    # the pitch across the tracks (M2 has 45 nm along x and 36 nm across)
    set vertical [expr {[$routing getDirection] eq "VERTICAL"}]
    set pitch [expr {$vertical ? [$routing getPitchX] : [$routing getPitchY]}]
    if {$type eq "Corner Spacing"} {
      set across [expr {$pitch + round(0.004 * $dbu)}]
      set along [expr {round(0.020 * $dbu)}]
      set grow [expr {$vertical ? [list $across $along] : [list $along $across]}]
    } else {
      set grow [list [expr {$pitch / 2}] [expr {$pitch / 2}]]
    }
    lassign $grow gx gy
    lappend rects [list $layer [expr {$mx1 - $gx}] [expr {$my1 - $gy}] [expr {$mx2 + $gx}] [expr {$my2 + $gy}]]
  }
}
set file [open $::env(DRC_RECTS) a]
foreach rect $rects { puts $file [join $rect] }
close $file
puts "respin_drc: $found markers on touched nets, [llength $rects] blockages added"

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set map_file $::env(SPARE_MAP)
set failures {}

# SPARES AND INSTANCES
# Spare gates and flops count against every placed cell but taps, fill and
# decap. Tie cells belong to their groups but are no spares.
set instances 0
set spares 0
set taken {}
set groups {}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend failures "[$inst getName] is not placed"
  }
  incr instances
  if {![regexp {^(spare_[0-9]+_[0-9]+)_(\w+)$} [$inst getName] -> group kind]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }

  # A spare gate is taken once its output drives a pin or a port, a spare
  # flop once its D pin leaves the group's tie net.
  set state ""
  set use ""
  if {$kind eq "flop"} {
    set d [[$inst findITerm D] getNet]
    set state free
    if {$d ne "NULL" && ![string match spare_*_low [$d getName]]} {
      set state taken
      set use [$d getName]
    }
  } elseif {$kind ni {tiehi tielo}} {
    set output [[$inst findITerm Y] getNet]
    set state free
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      set state taken
      set use [$output getName]
    }
  }
  if {$state eq "taken"} {
    lappend taken [$inst getName]
  }
  lappend rows [list $group $kind [$inst getName] [$master getName] $x $y $state $use [join $inputs " "]]
  if {$kind ni {tiehi tielo}} {
    incr spares
    dict lappend groups $group [list $x $y]
  }
}

set share [expr {100.0 * $spares / $instances}]
if {$share < 1.5 || $share > 2.5} {
  lappend failures [format "spares are %.2f%% of placed instances, not 2 +- 0.5" $share]
}

# DISTANCE TO THE NEAREST GROUP
# The core is sampled every micron, memories included, against each group's
# centre.
set centres {}
dict for {group points} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
if {[llength $centres] == 0} {
  lappend failures "no spare groups"
  set centres {{-1e6 -1e6}}
}

set core [$block getCoreArea]
set worst 0.0
set worst_point {}
for {set x [expr {[$core xMin] / $dbu}]} {$x <= [$core xMax] / $dbu} {set x [expr {$x + 1.0}]} {
  for {set y [expr {[$core yMin] / $dbu}]} {$y <= [$core yMax] / $dbu} {set y [expr {$y + 1.0}]} {
    set nearest 1e12
    foreach centre $centres {
      set dx [expr {[lindex $centre 0] - $x}]
      set dy [expr {[lindex $centre 1] - $y}]
      set distance [expr {$dx * $dx + $dy * $dy}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
set worst [expr {sqrt($worst)}]
if {$worst > 20.0} {
  lappend failures [format "the point (%.1f, %.1f) lies %.1f um from the nearest spare group" {*}$worst_point $worst]
}

# SPARE-CELL MAP
set file [open $map_file w]
puts $file "group,kind,instance,cell,x_um,y_um,state,net,inputs"
foreach row [lsort -index 2 $rows] {
  lassign $row group kind name master x y state use inputs
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s" $group $kind $name $master $x $y $state $use $inputs]
}
close $file

puts [format "spare cells: %d in %d groups, %.2f%% of %d placed instances, farthest point %.1f um from a group" \
  $spares [dict size $groups] $share $instances $worst]
puts "spares taken: [llength $taken][expr {[llength $taken] > 0 ? " ([join [lsort $taken] {, }])" : ""}]"
puts "spare-cell map: $map_file"
if {[llength $failures] > 0} {
  puts "SPARE CELL CHECK FAILED"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
puts "SPARE CELL CHECK PASSED"

read_db $::env(RESPIN_RESULT)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(RESPIN_DB)
set base [[$base_db getChip] getBlock]
set failures {}

proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# CELLS
# Every instance keeps its master, location and orientation, fill and taps
# included, and none is added or removed.
set before [cell_table $base]
set after [cell_table $block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
    continue
  }
  set now [dict get $after $name]
  if {[lindex $now 0] ne [lindex $cell 0]} {
    lappend resized "$name ([lindex $cell 0] to [lindex $now 0])"
  }
  if {[lrange $now 1 3] ne [lrange $cell 1 3]} {
    lappend moved "$name ([join [lrange $cell 1 3]] to [join [lrange $now 1 3]])"
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend added "$name ([lindex $cell 0])"
  }
}
puts "database: $::env(RESPIN_RESULT)"
puts "base:     $::env(RESPIN_DB)"
puts [format "instances: %d in the base, %d in the respin; %d added, %d removed, %d resized, %d moved" \
  [dict size $before] [dict size $after] [llength $added] [llength $removed] [llength $resized] [llength $moved]]
foreach {kind list} [list added $added removed $removed resized $resized moved $moved] {
  foreach entry [lrange $list 0 9] {
    lappend failures "$kind: $entry"
  }
  if {[llength $list] > 10} {
    lappend failures "$kind: [expr {[llength $list] - 10}] more"
  }
}

# ROUTING
if {$::env(RESPIN_ROUTED)} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {$unrouted <= 10} {
        lappend failures "unrouted: [$net getName]"
      }
    }
  }
  puts "unrouted nets: $unrouted"
  if {![design_is_routed]} {
    lappend failures "the design has unrouted nets"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "RESPIN CHECK FAIL"
  exit 1
}
puts "RESPIN CHECK PASS"

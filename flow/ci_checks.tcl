source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# A name that matches nothing stops the reader or shows as its warning.
set sdc [file tail $::env(CHECK_SDC)]
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set read_log [utl::teeStringEnd]
if {$read_failed} {
  lappend failures "$sdc: $message"
}
foreach line [split $read_log "\n"] {
  if {[regexp {WARNING STA|ERROR STA} $line]} {
    lappend failures "$sdc: $line"
  }
}

# The flow times with the SDC that it wrote after the scan swap. An exception
# there that names no end point has been widened to every path of its clock.
if {[info exists ::env(FLOW_SDC)]} {
  set text [string map [list "\\\n" " "] [exec cat $::env(FLOW_SDC)]]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line -> command]
        && ![regexp {\s-(to|through)\M} $line]} {
      lappend failures "[file tail $::env(FLOW_SDC)]: $command with no end point: [string range $line 0 119]"
    }
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend failures "$sdc: $line"
  }
}

# MACROS
# Each memory lies inside the core, is fixed, and overlaps no other.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  lappend failures "[llength $macros] memories instead of 10"
}

# SUPPLIES
# Every instance's supply pins are on a net, and each net reaches its pins.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no net"
}
# Before detailed placement the cells are off their rows, so at the global
# stage only the grid and the memories on it are checked.
set grid_options {}
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "CI CHECKS FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CI CHECKS PASSED"

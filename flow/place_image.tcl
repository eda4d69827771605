read_db $::env(IMAGE_DB)

# One line per placed object: kind, group and box in microns
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die - [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set parts [split [$inst getName] /]
  set group [lindex $parts 0]
  if {[string match spare_* [$inst getName]]} {
    set group spares
  } elseif {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    set group clock
  } elseif {[llength $parts] == 1} {
    set group top
  } elseif {$group in {u_regs u_cdc u_clk_reset u_hclk_reset}} {
    set group control
  } elseif {$group eq "u_chroma" && [llength $parts] > 2} {
    switch -glob [lindex $parts 1] {
      u_model {set group u_chroma/u_model}
      u_context {set group u_chroma/u_context}
      g_lane* {set group u_chroma/lanes}
    }
  }
  puts $out "$kind $group [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin - [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
}
close $out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Macro x sits on the placement site and y on the M4 track pitch, so that the
# memories' M4 pins land on tracks in both orientations.
set site 0.054
set track 0.048
set halo 4.0

# ABOVE-ROW MEMORIES
# Six single-port memories along the north edge, west to east in the order
# luma, Cb, Cr. Each keeps rows on both sides, and its pins (all on one edge)
# face the logic of its half of the block: west in the west half, east in
# the east half.
set above_row [macros_of $block fakeram_256x64]
if {[llength $above_row] != 6} {
  error "expected 6 fakeram_256x64 instances, found [llength $above_row]"
}

proc above_row_rank {name} {
  if {![regexp {(luma|cb|cr)[^0-9]*([0-9]+)} $name -> kind index]} {
    error "above-row memory $name names no component"
  }
  return [expr {[lsearch {luma cb cr} $kind] * 10 + $index}]
}

set ordered {}
foreach name $above_row {
  lappend ordered [list [above_row_rank $name] $name]
}
set above_row {}
foreach entry [lsort -integer -index 0 $ordered] {
  lappend above_row [lindex $entry 1]
}

# The channels are at most 14 um wide, and the band leaves at least 14 um of
# rows between its end memories and the core edge.
set width 16.72
set height 42.0
set channel [expr {min(14.0, ($core_width - 6 * $width - 2 * (14.0 + $halo + $site)) / 5)}]
if {$channel < 2 * $halo + 2.0} {
  error "core of [format %.2f $core_width] um is too narrow for the above-row band"
}
set band [expr {6 * $width + 5 * $channel}]
set x [snap_down [expr {$core_lx + ($core_width - $band) / 2}] $site]
set y [snap_down [expr {$core_uy - $height}] $track]
set column 0
foreach name $above_row {
  set orientation [expr {$column < 3 ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set_macro_halo -macro_name $name -halo [list $halo $halo $halo $halo]
  set x [snap_down [expr {$x + $width + $channel + $site / 2}] $site]
  incr column
}

# REGION MEMORIES
# Four 1R1W memories flush with the south edge in the middle, between the
# downsampler (west) and the lanes (east), all pins facing west.
set region [macros_of $block fakeregfile_128x64]
if {[llength $region] != 4} {
  error "expected 4 fakeregfile_128x64 instances, found [llength $region]"
}

set width 8.36
set height 33.6
set channel 14.0
set band [expr {4 * $width + 3 * $channel}]
set x [snap_down [expr {$core_lx + ($core_width - $band) / 2}] $site]
set y [expr {ceil(($core_ly - 1e-6) / $track) * $track}]
foreach name $region {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set_macro_halo -macro_name $name -halo [list $halo $halo $halo $halo]
  set x [snap_down [expr {$x + $width + $channel + $site / 2}] $site]
}

# CHANNELS
# The channels between memories hold only a few microns of rows. Soft
# blockages keep global placement from packing logic into them, while the
# buffers that repair puts at the memory pins may still go there.
foreach group [list [macros_of $block fakeram_256x64] [macros_of $block fakeregfile_128x64]] {
  set boxes {}
  foreach name $group {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set gap_lx [expr {[lindex $left 2] / double($dbu) + $halo}]
    set gap_ux [expr {[lindex $right 0] / double($dbu) - $halo}]
    set gap_ly [expr {max([lindex $left 1], [lindex $right 1]) / double($dbu)}]
    set gap_uy [expr {min([lindex $left 3], [lindex $right 3]) / double($dbu)}]
    if {$gap_ux > $gap_lx} {
      create_blockage -region [list $gap_lx $gap_ly $gap_ux $gap_uy] -soft
    }
  }
}

# PINS
# Data inputs on the west edge and data outputs on the east edge, the luma
# streams level with the channel between the memory bands and the chroma
# streams below them. AHB, interrupt, test, clock and reset pins sit on the
# south edge, AHB to the west and the clocks in the middle channel of the
# region memories. Each group is spread evenly over its span in name order.
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]

proc ports_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Pins are 0.24 um long, and their centres sit on the layer's tracks
# (M4 rows and M5 columns both start at 0.012 um with a 0.048 um pitch).
proc spread_pins {names edge from to layer position} {
  set step [expr {($to - $from) / [llength $names]}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    set on_track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    if {$edge eq "vertical"} {
      set location [list $position $on_track]
      set size {0.240 0.024}
    } else {
      set location [list $on_track $position]
      set size {0.024 0.240}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# rec_luma_ready follows rec_luma_first in the same cycle, so the handshake
# pins of both streams meet where the luma span ends above the chroma span,
# which keeps that path short. The descriptor ready is a register output.
set luma_control [ports_matching $block {rec_luma_valid rec_luma_ready rec_luma_first rec_luma_tag*}]
set descriptor_control [ports_matching $block {rec_cdesc_tag* rec_cdesc_valid rec_cdesc_ready}]
set luma_rest [lsearch -all -inline -not -regexp [ports_matching $block rec_luma_*] {_(valid|ready|first|tag)}]
set chroma_rest [lsearch -all -inline -not -regexp [ports_matching $block {rec_cdata_* rec_cdesc_*}] {cdesc_(valid|ready|tag)}]

set middle_ly [expr {$core_ly + 33.6 + $halo}]
set middle_uy [expr {$core_uy - 42.0 - $halo}]
spread_pins [concat $luma_control $luma_rest] vertical $middle_ly $middle_uy M4 [expr {$die_lx + 0.12}]
spread_pins [concat $chroma_rest $descriptor_control] vertical $core_ly $middle_ly M4 [expr {$die_lx + 0.12}]
spread_pins [ports_matching $block dbf_luma_*] vertical $middle_ly $middle_uy M4 [expr {$die_ux - 0.12}]
spread_pins [ports_matching $block dbf_chroma_*] vertical $core_ly $middle_ly M4 [expr {$die_ux - 0.12}]

set ahb [ports_matching $block {h* irq}]
set ahb [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $ahb hclk] hresetn]
set ahb_ux [expr {$core_lx + 0.28 * $core_width}]
spread_pins $ahb horizontal $core_lx $ahb_ux M5 [expr {$die_ly + 0.12}]
spread_pins {hclk hresetn} horizontal $ahb_ux [expr {$ahb_ux + 2.0}] M5 [expr {$die_ly + 0.12}]

set center [expr {$core_lx + 0.5 * $core_width}]
spread_pins {clk rst_n} horizontal [expr {$center - 1.0}] [expr {$center + 1.0}] M5 [expr {$die_ly + 0.12}]

set test_lx [expr {$core_lx + 0.72 * $core_width}]
spread_pins [ports_matching $block {scan_* test_mode}] horizontal $test_lx [expr {$test_lx + 0.12 * $core_width}] M5 [expr {$die_ly + 0.12}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left without a pin: $unplaced"
}

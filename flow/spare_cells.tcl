set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP GRID
# 18 by 10 groups of seven spares give about 2% of the routed instances, and
# put every point of the core, macros included, within about 9 um of a group.
set columns 18
set rows 10
set halo 4.0
set site 0.054
set row_height 0.270

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($core_uy - $core_ly) / $rows}]

# A group takes about 4.1 um of one row, so its origin keeps that much clear
# of each macro's halo.
set group_width 4.2
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] / double($dbu) - $halo - $group_width}] \
    [expr {[$box yMin] / double($dbu) - $halo - $row_height}] \
    [expr {[$box xMax] / double($dbu) + $halo}] \
    [expr {[$box yMax] / double($dbu) + $halo}]]
}

proc outside_macros {x y keepouts core_box} {
  lassign $core_box core_lx core_ly core_ux core_uy
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $keepouts {
      lassign $box lx ly ux uy
      if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
        continue
      }
      set choices {}
      if {$lx >= $core_lx} { lappend choices [list [expr {$x - $lx}] $lx $y] }
      if {$ux <= $core_ux - 4.2} { lappend choices [list [expr {$ux - $x}] $ux $y] }
      if {$ly >= $core_ly} { lappend choices [list [expr {$y - $ly}] $x $ly] }
      if {$uy <= $core_uy - 0.27} { lappend choices [list [expr {$uy - $y}] $x $uy] }
      lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# CLOCK DOMAINS
# Groups inside the area of the ungated hclk flops, widened by half a pitch,
# take hclk and the others clk.
proc root_port {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set hclk_x {}
set hclk_y {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[root_port [[$inst findITerm CLK] getNet]] ne "hclk"} {
    continue
  }
  set box [$inst getBBox]
  lappend hclk_x [expr {[$box xMin] / double($dbu)}]
  lappend hclk_y [expr {[$box yMin] / double($dbu)}]
}
if {[llength $hclk_x] == 0} {
  error "no ungated scan flop on hclk to place the hclk spare flops by"
}
set hclk_x [lsort -real $hclk_x]
set hclk_y [lsort -real $hclk_y]
set hclk_area [list \
  [expr {[lindex $hclk_x 0] - $pitch_x / 2}] [expr {[lindex $hclk_y 0] - $pitch_y / 2}] \
  [expr {[lindex $hclk_x end] + $pitch_x / 2}] [expr {[lindex $hclk_y end] + $pitch_y / 2}]]

# Each spare flop hangs on the port net of its clock, the net that the tree
# builder starts from, so that it becomes a sink like any other flop and gets
# a leaf among its neighbours.
set clock_nets {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $port"
  }
  dict set clock_nets $port [$bterm getNet]
}

# GROUPS
set scan_enable [[$block findBTerm scan_en] getNet]
set members {
  nand2 NAND2x1  {A B}         high
  nor2  NOR2x1   {A B}         low
  inv   INVx1    {A}           low
  ao22  AO22x1   {A1 A2 B1 B2} high
  xor2  XOR2x1   {A B}         low
  aoi21 AOI21x1  {A1 A2 B}     high
  flop  SDFHx1   {D}           low
}

set groups 0
set spares 0
set protected {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_lx + ($column + 0.5) * $pitch_x - $group_width / 2}]
    set y [expr {$core_ly + ($row + 0.5) * $pitch_y}]
    lassign [outside_macros $x $y $keepouts [list $core_lx $core_ly $core_ux $core_uy]] x y
    set x [expr {$core_lx + round(($x - $core_lx) / $site) * $site}]
    set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
    set name [format "spare_%02d_%02d" $column $row]

    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${name}_tiehi]
    set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tielo]
    set high_net [odb::dbNet_create $block ${name}_high]
    set low_net [odb::dbNet_create $block ${name}_low]
    [$tie_high findITerm H] connect $high_net
    [$tie_low findITerm L] connect $low_net

    set cell_x $x
    set placed [list $tie_high $tie_low]
    foreach {kind cell inputs level} $members {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${name}_$kind]
      foreach pin $inputs {
        [$inst findITerm $pin] connect [expr {$level eq "high" ? $high_net : $low_net}]
      }
      if {$kind eq "flop"} {
        [$inst findITerm SE] connect $scan_enable
        lassign $hclk_area lx ly ux uy
        set port [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy ? "hclk" : "clk"}]
        [$inst findITerm CLK] connect [dict get $clock_nets $port]
      }
      lappend placed $inst
      incr spares
    }
    foreach inst $placed {
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($dbu)}]
    }

    lappend protected {*}[lrange $placed 0 end-1] $high_net $low_net
    incr groups
  }
}

# Spare gates and ties must survive repair, so they become do-not-touch, but
# only once their supplies are connected: global_connect skips such cells.
# The flop stays free for the tree builder, and its scan chain keeps it.
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}
puts "Spare cells: $groups groups, $spares spares and [expr {2 * $groups}] tie cells"

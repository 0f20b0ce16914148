# ============================================================================
# spares.tcl
# Spare-cell clusters on a grid after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Cluster contents
# ============================================================================
# Cells of one cluster, west to east, by type in the instance name. The tie
# cell stands in the middle to keep its net short.
set cluster_cells {
  nand2   NAND2x1_ASAP7_75t_L
  nor2    NOR2x1_ASAP7_75t_L
  inv0    INVx1_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
  oai21   OAI21x1_ASAP7_75t_L
  inv1    INVx1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  ao22    AO22x1_ASAP7_75t_L
  dff_clk DFFHQNx1_ASAP7_75t_L
}
set corner_cells [concat $cluster_cells {dff_cfg DFFHQNx1_ASAP7_75t_L}]
set flop_clocks  {dff_clk clk dff_cfg cfg_clk}

proc cells_width {cells} {
  set width 0
  foreach {type master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set cluster_width [cells_width $cluster_cells]
set corner_width  [cells_width $corner_cells]

# ============================================================================
# Grid
# ============================================================================
# Names follow a lattice of 8.1 um (30 rows, 150 sites) from the core's
# corner: column k at x = core x + (k + 0.5) * 8.1 um, row j likewise. The
# grid has a pitch of 16.2 um and takes the points of even k and j, except
# in the dense area, where it takes every point.
set step       [expr {round(8.1 * $dbu)}]
set columns    [expr {([$core xMax] - [$core xMin]) / $step}]
set grid_rows  [expr {([$core yMax] - [$core yMin]) / $step}]

# ============================================================================
# Placeable spans
# ============================================================================
# Macros and full blockages (halos, channels) are obstacles. The partial
# blockage over u_llr is only a density cap and goes before legalisation.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || ($density > 0 && $density < 100)} continue
  lappend obstacles [$blockage getBBox]
}

# Free spans of the rows, by lower edge: {x0 x1 orient site_origin}
set row_height 0
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    if {[$obstacle yMin] >= [$box yMax] || [$obstacle yMax] <= [$box yMin]} continue
    set cut {}
    foreach span $spans {
      lassign $span x0 x1
      if {[$obstacle xMax] <= $x0 || [$obstacle xMin] >= $x1} {
        lappend cut $span
        continue
      }
      if {[$obstacle xMin] > $x0} { lappend cut [list $x0 [$obstacle xMin]] }
      if {[$obstacle xMax] < $x1} { lappend cut [list [$obstacle xMax] $x1] }
    }
    set spans $cut
  }
  lassign [$row getOrigin] origin_x
  foreach span $spans {
    dict lappend free [$box yMin] [concat $span [$row getOrient] $origin_x]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set placeable 0
dict for {y spans} $free {
  foreach span $spans {
    lassign $span x0 x1
    incr placeable [expr {$x1 - $x0}]
  }
}
set placeable_um2 [expr {double($placeable) * $row_height / $dbu / $dbu}]

# Each span is cut again at the fences. A piece inside a fence belongs to its
# group; a piece that a fence covers only in part of the row's height is
# usable by no cell and is dropped.
set fences {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {![llength $groups]} continue
  foreach box [$region getBoundaries] { lappend fences [list $box [lindex $groups 0]] }
}

set pieces [dict create]
dict for {y spans} $free {
  foreach span $spans {
    lassign $span x0 x1 orient origin_x
    set parts [list [list $x0 $x1 NULL]]
    foreach fence $fences {
      lassign $fence box group
      if {[$box yMin] >= $y + $row_height || [$box yMax] <= $y} continue
      set whole [expr {[$box yMin] <= $y && [$box yMax] >= $y + $row_height}]
      set cut {}
      foreach part $parts {
        lassign $part a b owner
        if {$owner ne "NULL" || [$box xMax] <= $a || [$box xMin] >= $b} {
          lappend cut $part
          continue
        }
        if {[$box xMin] > $a} { lappend cut [list $a [$box xMin] NULL] }
        if {$whole} {
          lappend cut [list [expr {max($a, [$box xMin])}] [expr {min($b, [$box xMax])}] $group]
        }
        if {[$box xMax] < $b} { lappend cut [list [$box xMax] $b NULL] }
      }
      set parts $cut
    }
    foreach part $parts {
      dict lappend pieces $y [concat $part $orient $origin_x]
    }
  }
}

# ============================================================================
# Dense area and register-port corner
# ============================================================================
# The south strip under the west columns is bounded by the obstacles that
# hang from the core's top edge in its west half. The register-port corner
# runs from the core's south-west corner to the far edge of the fence that
# holds u_reg_port and u_regs.
set middle_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_top  [$core yMax]
set strip_east [$core xMin]
foreach obstacle $obstacles {
  if {[$obstacle yMax] < [$core yMax] || [$obstacle xMin] >= $middle_x} continue
  set strip_top  [expr {min($strip_top, [$obstacle yMin])}]
  set strip_east [expr {max($strip_east, [$obstacle xMax])}]
}
if {$strip_east == [$core xMin]} {
  utl::error FLW 951 "No west memory column found for the spare grid."
}

set corner_box ""
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[regexp {^u_(reg_port|regs)\.} [$inst getName]]} { set corner_box [lindex [$region getBoundaries] 0] }
    }
  }
}
if {$corner_box eq ""} {
  utl::error FLW 952 "No fence holds u_reg_port or u_regs."
}
set corner_east  [$corner_box xMax]
set corner_north [$corner_box yMax]

# ============================================================================
# Cluster places
# ============================================================================
# A lattice point on a free piece wide enough for its cluster stays. Any
# other moves to the nearest such place within its own grid cell (half a
# pitch each way), and is dropped where there is none. Points are then
# taken in the order of how far they moved, and one that lands within half
# the local pitch of a point already taken is dropped, so that points
# pushed off the west columns do not crowd the strip.
set candidates {}
set dropped 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set k 0} {$k < $columns} {incr k} {
    set x [expr {[$core xMin] + $k * $step + $step / 2}]
    set y [expr {[$core yMin] + $j * $step + $step / 2}]
    set dense [expr {$x < $strip_east && $y < $strip_top}]
    if {!$dense && ($k % 2 || $j % 2)} continue
    set corner [expr {$x < $corner_east && $y < $corner_north}]
    set width  [expr {$corner ? $corner_width : $cluster_width}]
    set reach  [expr {$dense ? $step / 2 : $step}]

    set best ""
    dict for {row_y parts} $pieces {
      set centre_y [expr {$row_y + $row_height / 2}]
      if {abs($centre_y - $y) > $reach} continue
      foreach part $parts {
        lassign $part x0 x1 group orient origin_x
        if {$x1 - $x0 < $width + 3 * $site_width} continue
        set centre_x [expr {min(max($x, $x0 + $width / 2 + $site_width), $x1 - $width / 2 - $site_width)}]
        if {abs($centre_x - $x) > $reach} continue
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $k $j $corner $centre_x $row_y $group $orient $origin_x]
        }
      }
    }
    if {$best eq ""} {
      incr dropped
      continue
    }
    lappend candidates $best
  }
}

set clusters {}
set moved 0
foreach candidate [lsort -real -index 0 $candidates] {
  set cluster [lassign $candidate distance]
  lassign $cluster k j corner x y
  set spacing [expr {$x < $strip_east && $y < $strip_top ? $step / 2 : $step}]
  set crowded 0
  foreach other $clusters {
    if {hypot([lindex $other 3] - $x, [lindex $other 4] - $y) < $spacing} { set crowded 1 }
  }
  if {$crowded} {
    incr dropped
    continue
  }
  lappend clusters $cluster
  if {$distance > $step / 4} { incr moved }
}

# ============================================================================
# Cells
# ============================================================================
# Gates and the tie cell are dont_touch, and so is the tie net, so that
# repair neither buffers nor sizes them. The flops stay free, because the
# tree builder cannot give a dont_touch flop its leaf.
set clock_nets [dict create]
foreach {type clock} $flop_clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 953 "Clock port $clock has no net for the spare flops."
  }
  dict set clock_nets $type [$bterm getNet]
}

set cell_area_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cell_area_before [expr {[$master getWidth] * [$master getHeight]}]
}

set counts [dict create]
set areas  [dict create]
foreach cluster $clusters {
  lassign $cluster k j corner centre_x row_y group orient origin_x
  set name [format "spare_%02d_%02d" $k $j]
  set cells [expr {$corner ? $corner_cells : $cluster_cells}]
  set width [cells_width $cells]

  set tie_net [odb::dbNet_create $block "${name}_lo"]
  set x [expr {$centre_x - $width / 2}]
  set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  foreach {type master_name} $cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${name}_$type"]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    incr x [$master getWidth]

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$type eq "tielo"} { $iterm connect $tie_net }
      } elseif {$pin eq "CLK"} {
        $iterm connect [dict get $clock_nets $type]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![dict exists $clock_nets $type]} { $inst setDoNotTouch 1 }

    dict incr counts $type
    dict incr areas $type [expr {[$master getWidth] * [$master getHeight]}]
  }
  $tie_net setDoNotTouch 1
}
global_connect

# ============================================================================
# Reach
# ============================================================================
# Distance from each placeable point, on a 2 um raster, to the nearest
# cluster's point before legalisation
set points [lmap cluster $clusters { lrange $cluster 3 4 }]
set raster [expr {2 * $dbu}]
set farthest 0.0
dict for {row_y spans} $free {
  if {($row_y - [$core yMin]) % $raster >= $row_height} continue
  foreach span $spans {
    lassign $span x0 x1
    for {set x [expr {$x0 + $raster / 2}]} {$x < $x1} {incr x $raster} {
      set nearest ""
      foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $row_y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
}

# ============================================================================
# Summary
# ============================================================================
set square [expr {double($dbu) * $dbu}]
set spare_area 0
set spare_count 0
foreach type [dict keys $counts] {
  set area [expr {[dict get $areas $type] / $square}]
  utl::info FLW 969 [format "Spare %-7s %4d cells, %7.2f um2." $type [dict get $counts $type] $area]
  incr spare_count [dict get $counts $type]
  incr spare_area [dict get $areas $type]
}
set corners [llength [lsearch -all -index 2 $clusters 1]]
set before [expr {$cell_area_before / $square}]
set after  [expr {$before + $spare_area / $square}]
utl::info FLW 969 [format "Spare cells: %d in %d clusters (%d in the register-port corner), %d grid points moved, %d dropped." \
  $spare_count [llength $clusters] $corners $moved $dropped]
utl::info FLW 969 [format "Spare area %.1f um2, %.2f%% of %.0f um2 of standard cells; farthest placeable point %.1f um from a cluster." \
  [expr {$spare_area / $square}] [expr {100.0 * $spare_area / $square / $before}] $before [expr {$farthest / $dbu}]]
utl::info FLW 969 [format "Placeable utilization %.2f%% before the spares, %.2f%% after (%.0f um2 placeable)." \
  [expr {100.0 * $before / $placeable_um2}] [expr {100.0 * $after / $placeable_um2}] $placeable_um2]

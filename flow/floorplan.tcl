# ============================================================================
# floorplan.tcl
# Macro placement, keep-outs and placement regions
# ============================================================================
# Sourced inside a procedure of the flow, so names that procedures use are
# global.

set ::fp_block [ord::get_db_block]
set ::fp_dbu   [$::fp_block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::fp_dbu} }
proc dbu {value} { expr {round($value * $::fp_dbu)} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

set core    [$::fp_block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set ::fp_core [list $core_x0 $core_y0 $core_x1 $core_y1]

# ============================================================================
# Plan
# ============================================================================
set ram_width      16.72
set ram_height     21.6
set regfile_width  8.36
set regfile_height 33.6
set halo           2.16
# Pins on M4 need room to drop to M5 before the next column.
set channel        4.32
set stack_gap      1.44
# Macro pins sit on M4 tracks when the origin is on this pitch.
set m4_pitch       0.048

# Words 0..4 take two west columns of five with their pins facing east, and
# words 5..8 two east columns of four with their pins facing west. Each slot
# is a word and a half, from the top down. Column 0 lies on the core edge.
set west_columns {{{3 0} {3 1} {4 0} {4 1} {2 1}} {{0 0} {0 1} {1 0} {1 1} {2 0}}}
set east_columns {{{7 0} {7 1} {8 0} {8 1}} {{5 0} {5 1} {6 0} {6 1}}}

# ============================================================================
# Find the macros
# ============================================================================
set rams     [dict create]
set regfiles [dict create]
foreach inst [$::fp_block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {g_half\D*(\d+)\D*g_word\D*(\d+)} $name -> half word]} {
      utl::error FLW 901 "Memory $name does not follow the g_half/g_word naming."
    }
    dict set rams $word $half $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {g_bank\D*(\d+)} $name -> bank]} {
      utl::error FLW 902 "Register file $name does not follow the g_bank naming."
    }
    dict set regfiles $bank $inst
  }
}
if {[dict size $rams] != 9 || [dict size $regfiles] != 2} {
  utl::error FLW 903 "Expected 18 memories and 2 register files."
}

# ============================================================================
# Place
# ============================================================================
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# A hard placement blockage, clipped to the core.
proc add_blockage {x0 y0 x1 y1} {
  lassign $::fp_core core_x0 core_y0 core_x1 core_y1
  create_blockage -region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

set top_slot [snap_down [expr {$core_y1 - $ram_height}] $m4_pitch]
set slot_pitch [expr {$ram_height + $stack_gap}]

proc place_column {rams slots x orientation top_slot slot_pitch} {
  set slot 0
  set lowest $top_slot
  foreach word_half $slots {
    lassign $word_half word half
    set y [expr {$top_slot - $slot * $slot_pitch}]
    place_fixed [dict get $rams $word $half] $x $y $orientation
    set lowest $y
    incr slot
  }
  return $lowest
}

# Columns and their keep-outs, which close the channels between columns.
set strip_top $core_y1
set column 0
foreach slots $west_columns {
  set x [expr {$core_x0 + $column * ($ram_width + $channel)}]
  set lowest [place_column $rams $slots $x MY $top_slot $slot_pitch]
  add_blockage [expr {$x - $halo}] [expr {$lowest - $halo}] \
    [expr {$x + $ram_width + $halo}] $core_y1
  set strip_top [expr {min($strip_top, $lowest - $halo)}]
  set west_edge [expr {$x + $ram_width + $halo}]
  incr column
}

set column 0
foreach slots $east_columns {
  set x [expr {$core_x1 - $ram_width - $column * ($ram_width + $channel)}]
  set lowest [place_column $rams $slots $x R0 $top_slot $slot_pitch]
  add_blockage [expr {$x - $halo}] [expr {$lowest - $halo}] \
    [expr {$x + $ram_width + $halo}] $core_y1
  set strip_top [expr {min($strip_top, $lowest - $halo)}]
  set east_edge [expr {$x - $halo}]
  set east_bottom [expr {$lowest - $halo}]
  incr column
}

# Output FIFO register files on the south edge, under the east columns and
# above the out_data pins, pins west towards u_llr. The router reaches their
# pins from M3 and M5 tracks, whose pitches share a period of 144 nm, so
# both banks sit on the phase of that period on which the pins routed clean.
set track_period 0.144
set fifo_phase   0.064
set fifo_y [expr {ceil($core_y0 / $m4_pitch - 1e-6) * $m4_pitch}]
set fifo_x [expr {ceil(($east_edge + $halo - $fifo_phase) / $track_period - 1e-6) * $track_period \
  + $fifo_phase}]
set fifo_west [expr {$fifo_x - $halo}]
set bank_pitch [expr {ceil(($regfile_width + $channel) / $track_period - 1e-6) * $track_period}]
foreach bank {0 1} {
  place_fixed [dict get $regfiles $bank] $fifo_x $fifo_y R0
  set fifo_east [expr {$fifo_x + $regfile_width + $halo}]
  set fifo_x [expr {$fifo_x + $bank_pitch}]
}
set fifo_top [expr {$fifo_y + $regfile_height + $halo}]
if {$fifo_top > $east_bottom || $fifo_east > $core_x1} {
  utl::error FLW 905 [format "The FIFO (%.2f to %.2f um, top %.2f um) does not fit under the east columns." \
    $fifo_west $fifo_east $fifo_top]
}
add_blockage $fifo_west $core_y0 $fifo_east $fifo_top

utl::info FLW 910 [format "South strip %.3f um high, middle %.3f to %.3f um, FIFO %.3f to %.3f um." \
  [expr {$strip_top - $core_y0}] $west_edge $east_edge $fifo_west $fifo_east]

# ============================================================================
# Regions
# ============================================================================
# Fences. In the south strip, under the west columns: register port and
# registers, then a free stretch for the input buffer's port registers and
# write pipeline. East of them, from the strip up, the sequencer and then
# u_llr, as far as the FIFO pins under the east columns; u_llr is sized for
# 4,000 more cells of its mean size at the fill that counts as full, after
# the growth that timing repair brings. u_search_a, u_combiner and
# u_search_b stand above them, u_search_b next to the east columns and
# sized to a set fill. Free
# stretches get a set width, and the other fences share the rest in
# proportion to their cell area. Rows along the south and west edges stay
# free for port buffers and the input port registers.
set edge_band      5.4
set west_band      3.24
set region_gap     1.08
set strip_free     24.0
set middle_free    1.5
set most_fill      0.70
set search_b_fill  0.64
set llr_full_fill  0.70
set llr_more_cells 4000
set repair_growth  1.10

proc unit_cells {block units} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[lindex [split [$inst getName] .] 0] in $units} { lappend found $inst }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc make_fence {block name x0 y0 x1 y1 insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  utl::info FLW 911 [format "Region %s: (%.2f %.2f) (%.2f %.2f), %d cells, fill %.0f%%." \
    $name $x0 $y0 $x1 $y1 [llength $insts] \
    [expr {100 * [cell_area $insts] / ($x1 - $x0) / ($y1 - $y0)}]]
}

# A row of fences from x0 to x1. Each entry is {name units width}, with
# width "share" for a fence that takes its part of the rest, or the name
# "free" and a width for a free stretch.
proc lay_row {block x0 x1 y0 y1 gap most_fill entries} {
  set height [expr {$y1 - $y0}]
  set rest [expr {$x1 - $x0}]
  set pooled_area 0.0
  foreach entry $entries {
    lassign $entry name units width
    if {$name ne "free"} { set rest [expr {$rest - $gap}] }
    if {$width eq "share"} {
      set pooled_area [expr {$pooled_area + [cell_area [unit_cells $block $units]]}]
    } else {
      set rest [expr {$rest - $width}]
    }
  }
  if {$rest <= 0 || $pooled_area / $rest / $height > $most_fill} {
    utl::error FLW 904 [format "Row at y %.2f: %.0f um2 of cells for %.1f um of width." \
      $y0 $pooled_area $rest]
  }
  set x $x0
  foreach entry $entries {
    lassign $entry name units width
    if {$name eq "free"} {
      set x [expr {$x + $width}]
      continue
    }
    set cells [unit_cells $block $units]
    if {$width eq "share"} {
      set width [expr {$rest * [cell_area $cells] / $pooled_area}]
    }
    make_fence $block $name $x $y0 [expr {$x + $width}] $y1 $cells
    set x [expr {$x + $width + $gap}]
  }
}

# South strip, under the west columns
set strip_y0 [expr {$core_y0 + $edge_band}]

lay_row $::fp_block [expr {$core_x0 + $west_band}] $west_edge $strip_y0 $strip_top \
  $region_gap $most_fill [list \
  [list reg       {u_reg_port u_regs} share] \
  [list free      {}                  $strip_free]]

# The sequencer and u_llr from the strip up, west of the FIFO pins, as high
# as u_llr needs and at least as high as the strip
set llr_x1          [expr {$fifo_west - $region_gap}]
set llr_cells       [unit_cells $::fp_block u_llr]
set llr_area        [expr {$repair_growth * [cell_area $llr_cells]}]
set llr_room        [expr {$llr_more_cells * $llr_area / max(1, [llength $llr_cells])}]
set sequencer_cells [unit_cells $::fp_block u_sequencer]
set sequencer_area  [expr {[cell_area $sequencer_cells] / $most_fill}]
set llr_top         [expr {$strip_y0 + ($sequencer_area + ($llr_area + $llr_room) / $llr_full_fill) \
  / ($llr_x1 - $west_edge - $region_gap)}]
set llr_top         [expr {max($llr_top, $strip_top)}]
set sequencer_x1    [expr {$west_edge + $sequencer_area / ($llr_top - $strip_y0)}]
make_fence $::fp_block sequencer $west_edge $strip_y0 $sequencer_x1 $llr_top $sequencer_cells
make_fence $::fp_block llr [expr {$sequencer_x1 + $region_gap}] $strip_y0 $llr_x1 $llr_top $llr_cells

# u_search_b next to the east columns, above u_llr
set middle_y0      [expr {$llr_top + $region_gap}]
set search_b_cells [unit_cells $::fp_block u_search_b]
set search_b_x1    [expr {$east_edge - $middle_free}]
set search_b_x0    [expr {$search_b_x1 - [cell_area $search_b_cells] / $search_b_fill \
  / ($core_y1 - $middle_y0)}]
make_fence $::fp_block search_b $search_b_x0 $middle_y0 $search_b_x1 $core_y1 $search_b_cells

# u_search_a and u_combiner above u_llr, west of u_search_b
lay_row $::fp_block $west_edge [expr {$search_b_x0 - $region_gap}] $middle_y0 $core_y1 \
  $region_gap $most_fill [list \
  [list free     {}           $middle_free] \
  [list search_a {u_search_a} share] \
  [list free     {}           $middle_free] \
  [list combiner {u_combiner} share]]

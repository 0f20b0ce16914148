# ============================================================================
# check_floorplan.tcl
# Floorplan, scan and layer checks on a placed mdet layout
# ============================================================================
# Environment: DESIGN (an .odb, or a .def read with LEF_FILES), FLOW_CONFIG
# (the flow's config.mk) and REPORT (the result file). Exits 1 on any
# fault, and on any step that cannot run. The final drop adds
# MOST_UTILIZATION, its own ceiling in percent, LLR_MORE_CELLS, the room
# still asked of the llr region (0 once the drop fills it), and BASE_DEF,
# the base's layout, whose macro places and orientations it must keep.

# ============================================================================
# Targets of the floorplan
# ============================================================================
set most_utilization 51.5
if {[info exists ::env(MOST_UTILIZATION)]} { set most_utilization $::env(MOST_UTILIZATION) }
set aspect_ratio     1.6
set aspect_tolerance 0.05
set most_slvt_share  32.0
set least_halo       2.0
set llr_full_fill    0.70
set llr_more_cells   4000
if {[info exists ::env(LLR_MORE_CELLS)]} { set llr_more_cells $::env(LLR_MORE_CELLS) }
set chain_count      8
set chain_clocks     {clk clk clk clk clk clk clk cfg_clk}
set most_enable_load 64
set signal_top       M7
set supply_layers    {M8 M9}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set south_order [concat [bus_bits in_data 128] in_valid in_last in_ready rst_n clk \
  out_ready out_valid [bus_bits out_data 128]]
set west_pins [concat cfg_clk cfg_rst_n reg_req reg_we [bus_bits reg_addr 6] \
  [bus_bits reg_wdata 32] [bus_bits reg_rdata 32] reg_ack scan_en \
  [bus_bits scan_in 8] [bus_bits scan_out 8]]

set faults {}
set lines  {}
proc fault {kind text} { lappend ::faults "$kind: $text" }
proc note {text} { lappend ::lines $text }

proc finish {} {
  set out [open $::env(REPORT) w]
  foreach line $::lines { puts $out $line }
  foreach line $::faults { puts $out "FAULT $line" }
  puts $out "[llength $::faults] faults"
  close $out
  foreach line $::lines { puts $line }
  foreach line [lrange $::faults 0 49] { puts "FAULT $line" }
  if {[llength $::faults]} {
    puts "check_floorplan: FAIL, [llength $::faults] faults"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

if {[catch {

if {[string match *.odb $::env(DESIGN)]} {
  read_db $::env(DESIGN)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DESIGN)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { expr {double($value) / $::dbu} }
proc area_um2 {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc overlap {a0 a1 b0 b1} { expr {max(0, min($a1, $b1) - max($a0, $b0))} }

# ============================================================================
# Outline
# ============================================================================
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
note [format "die: %.3f x %.3f um, %.0f um2, aspect %.3f (%.2f +- %.2f)" \
  $die_width $die_height [expr {$die_width * $die_height}] $aspect \
  $aspect_ratio $aspect_tolerance]
if {abs($aspect - $aspect_ratio) > $aspect_tolerance} {
  fault outline [format "aspect ratio %.3f, south not the long edge at %.2f" \
    $aspect $aspect_ratio]
}

# ============================================================================
# Macros and the south strip
# ============================================================================
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} { lappend rams $inst }
  if {$master eq "fakeregfile_128x64"} { lappend regfiles $inst }
}
if {[llength $rams] != 18 || [llength $regfiles] != 2} {
  fault macro "found [llength $rams] memories and [llength $regfiles] register files, not 18 and 2"
}

# The strip ends where the memory columns' keep-out begins, a halo below
# the lowest memory, as the floorplan script places it.
set strip_top [$core yMax]
foreach inst $rams { set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}] }
set strip_top [expr {$strip_top - round($least_halo * $dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
note [format "south strip: %.2f um high" [um [expr {$strip_top - [$core yMin]}]]]

# ============================================================================
# Macro orientation and columns
# ============================================================================
set inner_east [$core xMax]
set outer_east [$core xMin]
foreach inst $rams {
  set name [$inst getName]
  if {![regexp {g_half\D*(\d+)\D*g_word\D*(\d+)} $name -> half word]} {
    fault macro "$name does not follow the g_half/g_word naming"
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$word <= 4} {
    if {[$inst getOrient] ne "MY" || $centre > $middle_x} {
      fault macro "$name (word $word) is not in a west column with its pins east"
    }
  } else {
    if {[$inst getOrient] ne "R0" || $centre < $middle_x} {
      fault macro "$name (word $word) is not in an east column with its pins west"
    }
    if {$word <= 6} {
      set outer_east [expr {max($outer_east, [$box xMin])}]
    } else {
      set inner_east [expr {min($inner_east, [$box xMin])}]
    }
  }
}
if {$outer_east > $inner_east} {
  fault macro "words 5 and 6 are not the inner east column"
}
# The register files stand on the south edge under the east columns, pins
# west.
set east_west   [$core xMax]
set east_bottom [$core yMax]
foreach inst $rams {
  set box [$inst getBBox]
  if {[expr {([$box xMin] + [$box xMax]) / 2}] < $middle_x} continue
  set east_west   [expr {min($east_west, [$box xMin])}]
  set east_bottom [expr {min($east_bottom, [$box yMin])}]
}
set fifo_west [$core xMax]
foreach inst $regfiles {
  set box [$inst getBBox]
  set fifo_west [expr {min($fifo_west, [$box xMin])}]
  if {[$inst getOrient] ne "R0" || [$box yMin] - [$core yMin] > round($least_halo * $dbu) ||
      [$box xMin] < $east_west || [$box yMax] > $east_bottom} {
    fault macro "[$inst getName] is not on the south edge under the east columns with its pins west"
  }
}

# ============================================================================
# Macros against the base
# ============================================================================
# Each macro of the base's DEF, with its corner in um and its orientation,
# must stand in the same place in this layout.
if {[info exists ::env(BASE_DEF)]} {
  set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
  set base_macros [dict create]
  set in [open $::env(BASE_DEF) r]
  while {[gets $in line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^\s*-\s+(\S+)\s+(fake\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
           $line -> name master x y orient]} {
      dict set base_macros $name [list [expr {double($x) / $def_units}] \
        [expr {double($y) / $def_units}] [dict get $def_orients $orient]]
    }
  }
  close $in
  if {[dict size $base_macros] != 20} {
    fault macro "the base's DEF holds [dict size $base_macros] placed macros, not 20"
  }
  set kept 0
  dict for {name place} $base_macros {
    lassign $place x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault macro "$name of the base is missing"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs([um $inst_x] - $x) > 0.0005 || abs([um $inst_y] - $y) > 0.0005 ||
        [$inst getOrient] ne $orient} {
      fault macro [format "%s at (%.3f %.3f) %s, the base's at (%.3f %.3f) %s" $name \
        [um $inst_x] [um $inst_y] [$inst getOrient] $x $y $orient]
      continue
    }
    incr kept
  }
  note "macros as in the base: $kept of [dict size $base_macros]"
}

# ============================================================================
# Keep-outs
# ============================================================================
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
  lappend hard [$blockage getBBox]
}
proc blocked {x y} {
  foreach box $::hard {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set halo [expr {round($least_halo * $dbu)}]
set step [expr {round(0.5 * $dbu)}]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { lappend cells $inst }
}
foreach inst [concat $rams $regfiles] {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  set open 0
  for {set x $x0} {$x <= $x1} {incr x $step} {
    foreach y [list $y0 $y1] { if {![blocked $x $y]} { incr open } }
  }
  for {set y $y0} {$y <= $y1} {incr y $step} {
    foreach x [list $x0 $x1] { if {![blocked $x $y]} { incr open } }
  }
  if {$open} {
    fault halo "[$inst getName] has $open points of its $least_halo um keep-out unblocked"
  }
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      fault halo "[$cell getName] lies inside the keep-out of [$inst getName]"
    }
  }
}

# ============================================================================
# Placeable utilization and regions
# ============================================================================
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  set covered {}
  foreach blocker $hard {
    if {[overlap [$box yMin] [$box yMax] [$blocker yMin] [$blocker yMax]] == 0} continue
    set a [expr {max([$box xMin], [$blocker xMin])}]
    set b [expr {min([$box xMax], [$blocker xMax])}]
    if {$b > $a} { lappend covered [list $a $b] }
  }
  set end [$box xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span a b
    set a [expr {max($a, $end)}]
    if {$b > $a} {
      set length [expr {$length - ($b - $a)}]
      set end $b
    }
  }
  set placeable [expr {$placeable + [um $length] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
set slvt_share [expr {100.0 * $slvt_count / max(1, $cell_count)}]
note [format "SLVT cells: %d, %.1f%% (at most %.0f%%)" $slvt_count $slvt_share $most_slvt_share]
if {$slvt_share > $most_slvt_share} {
  fault cells [format "SLVT takes %.1f%% of the cells" $slvt_share]
}
set utilization [expr {100.0 * $cell_area / max(1.0, $placeable)}]
note [format "cells: %d, %.0f um2 (logic, buffers, taps)" $cell_count $cell_area]
note [format "placeable area: %.0f um2" $placeable]
note [format "placeable utilization: %.1f%% (at most %.1f%%)" $utilization $most_utilization]
if {$utilization > $most_utilization} {
  fault utilization [format "%.1f%% is over %.1f%%" $utilization $most_utilization]
}

set region_box {}
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  set box_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set area 0.0
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set area [expr {$area + [area_um2 [$inst getMaster]]}]
      incr count
    }
  }
  dict set region_box $name $box
  note [format "region %-10s %6.0f um2, %5d cells, %6.0f um2 of cells, density %.1f%%" \
    $name $box_area $count $area [expr {100 * $area / $box_area}]]
  if {$name eq "llr"} {
    set room [expr {$llr_full_fill * $box_area - $area}]
    set needed [expr {$llr_more_cells * $area / max(1, $count)}]
    note [format "llr room at %.0f%%: %.0f um2 for %d more cells of %.0f um2" \
      [expr {100 * $llr_full_fill}] $room $llr_more_cells $needed]
    if {$room < $needed} {
      fault region [format "llr leaves %.0f um2, short of %.0f um2" $room $needed]
    }
  }
}

# Each row runs west to east. The south row starts in the strip, the middle
# row lies wholly above it, no two regions overlap, and u_llr ends west of
# the register file pins.
proc check_row {names bottom_limit top_limit} {
  set previous ""
  foreach name $names {
    if {![dict exists $::region_box $name]} {
      fault region "no region $name"
      continue
    }
    set box [dict get $::region_box $name]
    if {[$box yMin] < $bottom_limit || [$box yMin] >= $top_limit} {
      fault region "$name lies outside its row"
    }
    if {$previous ne "" && [$box xMin] < [$previous xMax]} {
      fault region "$name is not east of the region before it"
    }
    set previous $box
  }
}
# The flow lifts the fences ahead of the clock tree, so a routed layout
# without regions is judged on the rest.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && ![dict size $region_box]} {
  note "regions: none, as the layout is routed"
} else {
  check_row {reg sequencer llr} [$core yMin] $strip_top
  check_row {search_a combiner search_b} $strip_top [$core yMax]
}

set names [dict keys $region_box]
foreach first $names {
  set a [dict get $region_box $first]
  foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
    set b [dict get $region_box $second]
    if {[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0 &&
        [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
      fault region "$first overlaps $second"
    }
  }
}
if {[dict exists $region_box llr] && [[dict get $region_box llr] xMax] > $fifo_west} {
  fault region "llr reaches past the register file pins"
}

# ============================================================================
# Pins
# ============================================================================
set south {}
set west  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault pin "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] $name]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west $name
    if {[$box yMax] > $strip_top} { fault pin "$name is on the west edge above the strip" }
  } else {
    fault pin "$name is not on the south or west edge"
  }
}
set south_names [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }]
if {$south_names ne $south_order} {
  set at 0
  while {[lindex $south_names $at] eq [lindex $south_order $at]} { incr at }
  fault pin "south order departs at place $at: [lindex $south_names $at] where [lindex $south_order $at] belongs"
}
if {[lsort $west] ne [lsort $west_pins]} {
  fault pin "the west edge holds [llength $west] pins, not the [llength $west_pins] of the register and scan ports"
}
note "pins: [llength $south] south, [llength $west] west"

# ============================================================================
# Scan chains
# ============================================================================
proc iterm_of {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
  }
  return "NULL"
}
# Buffers, inverters and delay cells that repair may put into a chain.
proc passes {inst} { regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName] }
proc inverts {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Loads of a net, seen through buffers and inverters: {iterm inversions}.
proc loads_of {net {inverted 0}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set found [concat $found [loads_of [output_net $inst] [expr {$inverted + [inverts $inst]}]]]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# Ports that a net reaches through buffers and inverters: {name inversions}.
proc ports_of {net {inverted 0}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] { lappend found [list [$bterm getName] $inverted] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set found [concat $found [ports_of [output_net $inst] [expr {$inverted + [inverts $inst]}]]]
    }
  }
  return $found
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      foreach candidate [[$other getInst] getITerms] {
        if {[[$candidate getMTerm] getName] in {A CLK} && ![$candidate isOutputSignal]} {
          set next $candidate
        }
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Synchronizers: a parent whose only flops are one stage1/stage2 pair.
set flops_of [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set name [$inst getName]
  dict lappend flops_of [string range $name 0 [expr {[string last . $name] - 1}]] $inst
}
set synchronizer [dict create]
dict for {parent insts} $flops_of {
  if {[llength $insts] != 2} continue
  set leaves [lsort [lmap inst $insts {
    set leaf [string range [$inst getName] [expr {[string length $parent] + 1}] end]
    regsub {[\[$].*$} $leaf {} leaf
    set leaf
  }]]
  if {$leaves ni {{stage1 stage2} {stage1_n stage2_n}}} continue
  foreach inst $insts {
    set leaf [string range [$inst getName] [expr {[string length $parent] + 1}] end]
    dict set synchronizer [$inst getName] [expr {[string match stage1* $leaf] ? 1 : 2}]
  }
}

set in_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fault scan "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set parity 0
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$length <= [llength $cells]} {
    set next {}
    set gates {}
    foreach entry [loads_of $net] {
      lassign $entry iterm inverted
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [list $inst $inverted]
      } else {
        lappend gates [list $inst $inverted]
      }
    }
    if {[llength $next] > 1} {
      fault scan "chain $chain forks after [llength $clocks] flops"
      break
    }
    if {[llength $next] == 1} {
      lassign [lindex $next 0] inst inverted
      if {[dict exists $in_chain [$inst getName]]} {
        fault scan "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set in_chain [$inst getName] $chain
      set parity [expr {$parity + $inverted + 1}]
      lappend clocks [clock_root [iterm_of $inst CLK]]
      set last $inst
      incr length
      set net [[iterm_of $inst QN] getNet]
      continue
    }
    # No further flop: the chain must end on its scan_out port.
    foreach entry $gates {
      lassign $entry inst inverted
      foreach port [ports_of [output_net $inst]] {
        lassign $port name tail
        if {$name eq "scan_out\[$chain\]"} {
          set parity [expr {$parity + $inverted + $tail}]
          set ended 1
        }
      }
    }
    break
  }
  if {!$ended} { fault scan "chain $chain does not reach scan_out\[$chain\]" }
  if {$parity % 2} { fault scan "chain $chain inverts its data between scan_in and scan_out" }
  set expected [lindex $chain_clocks $chain]
  if {[lsort -unique $clocks] ne [list $expected]} {
    fault scan "chain $chain is clocked by [lsort -unique $clocks], not $expected alone"
  }
  if {$last ne "" && [dict exists $synchronizer [$last getName]]} {
    fault scan "chain $chain ends on a synchronizer flop"
  }
  lappend lengths $length
  note "scan chain $chain: $length flops on [lsort -unique $clocks]"
}
set clk_lengths [lrange $lengths 0 6]
if {[llength $clk_lengths] == 7 &&
    [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  fault scan "chains 0 to 6 are not balanced: $clk_lengths"
}

# A plain flop passes as a spare only under a spare's name, with D on a
# tie cell and its output free, so that no functional flop hides as one.
# A spare flop that an ECO took (listed in USED_SPARES) passes too.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set in [open $::env(USED_SPARES) r]
  set used_spares [split [string trim [read $in]] \n]
  close $in
}

proc spare_flop {inst} {
  if {![regexp {^spare_\d+_\d+_dff_\w+$} [$inst getName]]} { return 0 }
  if {[$inst getName] in $::used_spares} { return 1 }
  set data [[iterm_of $inst D] getNet]
  if {$data eq "NULL"} { return 0 }
  set tied 0
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  set output [output_net $inst]
  expr {$tied && ($output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1)}
}

set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $synchronizer $name]} {
    if {[dict exists $in_chain $name]} { fault scan "synchronizer flop $name is in a chain" }
    continue
  }
  if {[regexp {^SDF} $master] && ![dict exists $in_chain $name]} {
    fault scan "$name is in no chain"
  }
  if {[regexp {^DFF} $master]} {
    if {[spare_flop $inst]} {
      incr spare_flops
    } else {
      fault scan "$name ($master) is no scan flop"
    }
  }
}
note "synchronizer flops left out of the chains: [dict size $synchronizer]"
note "spare flops left out of the chains: $spare_flops"

# scan_en reaches every scan flop, so it must come through a buffer tree.
set enable_pins 0
set widest 0
foreach net [$block getNets] {
  set pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} { incr pins }
  }
  set enable_pins [expr {$enable_pins + $pins}]
  set widest [expr {max($widest, $pins)}]
}
note "scan enable: $enable_pins pins, at most $widest on one net"
if {$widest > $most_enable_load} {
  fault scan "a scan enable net drives $widest pins, over $most_enable_load"
}

# ============================================================================
# Routing layers
# ============================================================================
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    fault layers "the flow does not set $key"
    continue
  }
  set layer [$tech findLayer [dict get $settings $key]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    fault layers "$key is [dict get $settings $key], above $signal_top"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne $signal_top} {
  fault layers "signals end at [dict get $settings MAX_ROUTING_LAYER], not $signal_top"
}

set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        lappend supply_pin_layers $layer
        if {$layer ni $supply_layers} { fault layers "supply pin [$bterm getName] on $layer" }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault layers "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach layer $supply_layers {
  if {$layer ni $supply_pin_layers} { fault layers "no supply pin on $layer" }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} { fault layers "signal net [$net getName] has special wiring" }
}
note "supply pins on [lsort -unique $supply_pin_layers]; signals up to [dict get $settings MAX_ROUTING_LAYER]"

} message]} {
  fault run "the check stopped: $message"
}
finish

# ============================================================================
# make_faults.tcl
# Deliberately faulty layouts that the checks must reject
# ============================================================================
# Environment: DESIGN (the placed .odb), FAULT (one of the kinds below) and
# OUT (the DEF to write). Each kind breaks one rule of the checks.

read_db $::env(DESIGN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A memory, freed so that it may be moved.
proc ram {word half} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {[regexp "g_half\\D*$half\\D*g_word\\D*$word\\D" [$inst getName]]} {
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
  error "no memory for word $word, half $half"
}

proc move_pin {name x y} {
  set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set w [$box getDX]
  set h [$box getDY]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $w}] [expr {$y + $h}]
}

proc flop_on {clock} {
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match u_reg_port.* [$inst getName]] == ($clock eq "cfg_clk")} { return $inst }
  }
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
}

switch $::env(FAULT) {
  pin_north {
    # A south pin moved to the north edge.
    set box [lindex [[lindex [[$block findBTerm {in_data[5]}] getBPins] 0] getBoxes] 0]
    move_pin {in_data[5]} [$box xMin] [expr {[$die yMax] - [$box getDY]}]
  }
  pin_order {
    # Two neighbours on the south edge trade places.
    set a [lindex [[lindex [[$block findBTerm {out_data[0]}] getBPins] 0] getBoxes] 0]
    set b [lindex [[lindex [[$block findBTerm {out_data[1]}] getBPins] 0] getBoxes] 0]
    set ax [$a xMin]
    set bx [$b xMin]
    move_pin {out_data[0]} $bx [$a yMin]
    move_pin {out_data[1]} $ax [$b yMin]
  }
  macro_flipped {
    # A west memory turned back to N, so its pins face the die edge.
    [ram 0 0] setOrient R0
  }
  macro_orient {
    # A memory flipped upside down, which takes its pins off the M4 tracks.
    [ram 5 0] setOrient MX
  }
  macro_overlap {
    # Two memories of one column pushed onto each other, on the M4 tracks.
    set upper [ram 5 0]
    set lower [ram 5 1]
    lassign [$lower getLocation] x y
    $upper setLocation $x [expr {$y + round(10.032 * $dbu)}]
  }
  macro_offgrid {
    # A memory moved by 1 nm, off the M4 track grid.
    set inst [ram 6 0]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 1}]
  }
  fifo_middle {
    # An output register file moved into the middle, west of the east columns.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - 60 * $dbu}] $y
      break
    }
  }
  macro_outside {
    # A memory pushed past the core's east edge.
    set inst [ram 7 0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 5 * $dbu}] $y
  }
  halo_open {
    # The keep-out of the east memory columns removed.
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
  outline {
    # The die made square, so that south is no longer the long edge.
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
      [expr {[$die yMin] + [$die dx]}]]
  }
  utilization {
    # A hard blockage over all but the lowest 18 um of the core.
    create_blockage -region [list [expr {[$core xMin] / double($dbu)}] \
      [expr {[$core yMin] / double($dbu) + 18}] [expr {[$core xMax] / double($dbu)}] \
      [expr {[$core yMax] / double($dbu)}]]
  }
  region_order {
    # The sequencer's region rebuilt east of u_llr, with the same group.
    foreach region [$block getRegions] {
      if {[$region getName] ne "sequencer"} continue
      set box [lindex [$region getBoundaries] 0]
      set x0 [expr {[$core xMax] - [$box getDX]}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set groups [$region getGroups]
      foreach group $groups { $region removeGroup $group }
      odb::dbRegion_destroy $region
      set region [odb::dbRegion_create $block sequencer]
      odb::dbBox_create $region $x0 $y0 [$core xMax] $y1
      foreach group $groups { $region addGroup $group }
      break
    }
  }
  scan_domain {
    # A clk flop taken out of its chain and put into chain 7, before a
    # cfg_clk flop.
    set cfg [flop_on cfg_clk]
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[string match u_reg_port.* [$inst getName]]} continue
      set next ""
      foreach iterm [[[pin_of $inst QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
      }
      if {$next ne ""} break
    }
    set before [[pin_of $inst SI] getNet]
    set after  [[pin_of $inst QN] getNet]
    $next disconnect
    $next connect $before
    set cfg_si [pin_of $cfg SI]
    set cfg_before [$cfg_si getNet]
    [pin_of $inst SI] disconnect
    [pin_of $inst SI] connect $cfg_before
    $cfg_si disconnect
    $cfg_si connect $after
  }
  supply_open {
    # One cell's ground pin left off the grid.
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      [pin_of $inst VSS] disconnect
      break
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_def $::env(OUT)

# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after a first placement
# ============================================================================
# Chains 0..6 take the clk flops in equal shares and chain 7 the cfg_clk
# flops. Each chain follows a serpentine through the placed flops, so that
# neighbours in the chain are neighbours on the die. SDFH has only QN, so
# every flop inverts the shifted data: flop k of a chain holds scan_in
# inverted k times, and an odd chain gets an inverter before its output.
# The outputs are gated with scan_en, which keeps them at 0 in use.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# First placement
# ============================================================================
# The stock step places nothing once all pins are fixed.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# ============================================================================
# Scan flops by clock
# ============================================================================
set clk_chains 7
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [scan_iterm $inst CLK]]
  if {![dict exists $flops $root]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$root'."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# Serpentine order: columns 20 um wide, up one and down the next.
set column_width [expr {20 * $dbu}]
proc sort_serpentine {entries column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? 1000000000 - $y : $y}]
    lappend keyed [list [expr {$column * 1000000000 + $along}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

set clk_order [sort_serpentine [dict get $flops clk] $column_width]
set cfg_order [sort_serpentine [dict get $flops cfg_clk] $column_width]

set chains {}
set total [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last  [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_order $first $last]
}
lappend chains $cfg_order

# ============================================================================
# Stitch
# ============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output of the RTL is tied low: free its port from the tie cell.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { incr loads }
      }
      if {$loads == 0 && [string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 0} {
      $bterm disconnect
      set net [odb::dbNet_create $block "${name}_chain"]
      $bterm connect $net
    }
  } else {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc add_cell {block master name location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set report {}
set chain_index 0
foreach chain $chains {
  if {![llength $chain]} {
    utl::error FLW 931 "Scan chain $chain_index has no flops."
  }
  set previous [port_net $block "scan_in\[$chain_index\]"]
  foreach inst $chain {
    [scan_iterm $inst SI] connect $previous
    set previous [[scan_iterm $inst QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [scan_iterm $inst QN] connect $previous
    }
  }

  set tail [lindex $chain end]
  set location [$tail getLocation]
  if {[llength $chain] % 2} {
    set inverter [add_cell $block INVx1_ASAP7_75t_L "scan_out_inv_$chain_index" $location]
    [scan_iterm $inverter A] connect $previous
    # The net takes a name of its own, as Verilog gives cells and nets one
    # name space and the netlist readers of sign-off refuse a clash.
    set previous [odb::dbNet_create $block "scan_out_inv_${chain_index}_y"]
    [scan_iterm $inverter Y] connect $previous
  }
  set gate [add_cell $block AND2x2_ASAP7_75t_L "scan_out_gate_$chain_index" $location]
  [scan_iterm $gate A] connect $previous
  [scan_iterm $gate B] connect $scan_en_net
  [scan_iterm $gate Y] connect [free_output $block "scan_out\[$chain_index\]"]

  set clock [scan_clock_root [scan_iterm [lindex $chain 0] CLK]]
  lappend report [list $chain_index $clock [llength $chain] \
    [[lindex $chain 0] getName] [$tail getName]]
  incr chain_index
}

# The new gates take their supplies by the grid's connection rules.
global_connect

# ============================================================================
# Record
# ============================================================================
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain clock length first last"
foreach line $report {
  puts $record [join $line " "]
  utl::info FLW 932 "Scan chain [join $line { }]"
}
close $record

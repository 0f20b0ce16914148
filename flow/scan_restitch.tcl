# ============================================================================
# scan_restitch.tcl
# Scan chains stitched again in clock tree order
# ============================================================================
# Sourced by cts_finish.tcl before any repair. A link between flops on
# different clock nets loses the skew and the derated latency below their
# common buffer to hold, so each clock's flops are taken in depth-first
# order of its tree. Chain lengths, ports and output gates stay as stitched
# after the first placement.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]

proc restitch_location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc restitch_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Tree order
# ============================================================================
# A node is a clock net. Its flops come first, each the nearest to the one
# before, then the subtrees below it, each the one whose flops lie nearest
# to the last flop taken. Buffers, inverters and clock gates pass the clock
# on; synchronizer flops and other loads are left out.
proc restitch_subtree {net} {
  if {[dict exists $::restitch_nodes $net]} {
    return [dict get $::restitch_nodes $net]
  }
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    }
  }
  set points [lmap inst $flops { restitch_location $inst }]
  foreach child $children {
    lappend points {*}[dict get [restitch_subtree $child] points]
  }
  set node [dict create flops $flops children $children points $points]
  dict set ::restitch_nodes $net $node
  return $node
}

proc restitch_nearest {items here} {
  set best ""
  foreach item $items {
    lassign $item key point
    set distance [restitch_distance $point $here]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $item] }
  }
  return [lindex $best 1]
}

proc restitch_order {net here} {
  set node [restitch_subtree $net]
  set order {}

  set left [lmap inst [dict get $node flops] { list $inst [restitch_location $inst] }]
  while {[llength $left]} {
    lassign [restitch_nearest $left $here] inst here
    lappend order $inst
    set left [lsearch -all -inline -not -exact -index 0 $left $inst]
  }

  set left {}
  foreach child [dict get $node children] {
    foreach point [dict get [restitch_subtree $child] points] {
      lappend left [list $child $point]
    }
  }
  while {[llength $left]} {
    set child [lindex [restitch_nearest $left $here] 0]
    set below [restitch_order $child $here]
    lappend order {*}[lindex $below 0]
    set here [lindex $below 1]
    set left [lsearch -all -inline -not -exact -index 0 $left $child]
  }
  list $order $here
}

# ============================================================================
# Present links
# ============================================================================
# The flop behind each scan input, through the placer's buffers, and the
# count of links whose two flops sit on different clock nets.
proc restitch_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
    set iterm [scan_iterm $inst A]
  }
  return ""
}

proc restitch_cross_links {block} {
  set links 0
  set crossing 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [restitch_source [scan_iterm $inst SI]]
    if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} continue
    incr links
    if {[[scan_iterm $inst CLK] getNet] ne [[scan_iterm $source CLK] getNet]} { incr crossing }
  }
  list $links $crossing
}

lassign [restitch_cross_links $block] links crossing_before

# ============================================================================
# Order by clock
# ============================================================================
set ::restitch_nodes [dict create]
set clk_chains 7
set order [dict create]
foreach clock {clk cfg_clk} {
  set root [[$block findBTerm $clock] getNet]
  dict set order $clock [lindex [restitch_order $root {0 0}] 0]
}

# Every scan flop must be reached from its own clock port.
set expected [dict create clk 0 cfg_clk 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [scan_iterm $inst CLK]]
  if {![dict exists $expected $root]} {
    utl::error FLW 975 "Scan flop [$inst getName] is clocked from '$root'."
  }
  dict incr expected $root
}
foreach clock {clk cfg_clk} {
  set found [llength [lsort -unique [dict get $order $clock]]]
  if {$found != [dict get $expected $clock]} {
    utl::error FLW 970 "Tree of $clock reaches $found scan flops, expected [dict get $expected $clock]."
  }
}

set chains {}
set clk_order [dict get $order clk]
set total [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last  [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_order $first $last]
}
lappend chains [dict get $order cfg_clk]

# ============================================================================
# Ends of each chain
# ============================================================================
# The head is the net at the first scan input behind the chain's input
# port. The tail is the data input of the output gate, whose other input
# comes from scan_en. Placement repair merges the output inverter of an odd
# chain with functional inverters of the old last flop, so the path to the
# gate is built again here.
proc restitch_head {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[scan_iterm $inst Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  utl::error FLW 971 "scan_in\[$index\] reaches no scan input."
}

proc restitch_from_port {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[scan_iterm $driver A] getNet]
  }
  return 0
}

set heads {}
set tails {}
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  lappend heads [restitch_head $block $chain_index]
  set gate [$block findInst "scan_out_gate_$chain_index"]
  if {$gate eq "NULL"} {
    utl::error FLW 972 "Chain $chain_index has no output gate."
  }
  set data {}
  foreach pin {A B} {
    if {![restitch_from_port [[scan_iterm $gate $pin] getNet] scan_en]} { lappend data $pin }
  }
  if {[llength $data] != 1} {
    utl::error FLW 973 "Output gate of chain $chain_index has no single data input."
  }
  lappend tails [scan_iterm $gate [lindex $data 0]]
}

# ============================================================================
# Stitch
# ============================================================================
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { [scan_iterm $inst SI] disconnect }
}
foreach tail $tails { $tail disconnect }

# Buffers and inverters that served only the old links now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set net [[scan_iterm $inst Y] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    if {$net in $heads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}

proc restitch_cell {block master name location} {
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { append name _r }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# An odd chain ends on an inverter, so that every chain shifts true.
set report {}
set chain_index 0
foreach chain $chains head $heads tail $tails {
  set previous $head
  foreach inst $chain {
    [scan_iterm $inst SI] connect $previous
    set previous [[scan_iterm $inst QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [scan_iterm $inst QN] connect $previous
    }
  }
  if {[llength $chain] % 2} {
    set inverter [restitch_cell $block INVx1_ASAP7_75t_L "scan_out_inv_$chain_index" \
      [[lindex $chain end] getLocation]]
    [scan_iterm $inverter A] connect $previous
    set net_name "scan_out_inv_${chain_index}_y"
    while {[$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} { append net_name _r }
    set previous [odb::dbNet_create $block $net_name]
    [scan_iterm $inverter Y] connect $previous
  }
  $tail connect $previous
  lappend report [list $chain_index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr chain_index
}
global_connect

lassign [restitch_cross_links $block] links crossing_after
utl::info FLW 974 "Scan chains in tree order: $links links, $crossing_before across clock nets before, $crossing_after after, $removed buffers removed."

set record [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $record "# chain length first last"
foreach line $report { puts $record [join $line " "] }
close $record

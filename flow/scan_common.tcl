# ============================================================================
# scan_common.tcl
# Common queries for the scan swap and stitch
# ============================================================================

# Synchronizer instances, two flops each. Their flops are plain flops like
# all others, so only the instance name keeps them off the chains.
set ::scan_synchronizers {
  u_core_rst_sync
  u_cfg_rst_sync
  u_reg_port.u_request_sync
  u_reg_port.u_ack_sync
}

proc scan_parent {name} {
  set cut [string last . $name]
  if {$cut < 0} { return "" }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc scan_leaf {name} {
  set leaf [string range $name [expr {[string last . $name] + 1}] end]
  regsub {[\[$].*$} $leaf {} leaf
  return $leaf
}

proc scan_is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Flops of synchronizers, as a dict of name -> stage (1 or 2).
proc scan_synchronizer_flops {block} {
  set found [dict create]
  set count [dict create]
  foreach parent $::scan_synchronizers { dict set count $parent 0 }
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    set parent [scan_parent [$inst getName]]
    if {![dict exists $count $parent]} continue
    set leaf [scan_leaf [$inst getName]]
    if {$leaf ni {stage1 stage2 stage1_n stage2_n}} {
      utl::error FLW 921 "Synchronizer $parent holds the unexpected flop [$inst getName]."
    }
    dict incr count $parent
    dict set found [$inst getName] [expr {[string match stage1* $leaf] ? 1 : 2}]
  }

  # A renamed synchronizer would otherwise go onto a chain unnoticed
  dict for {parent flops} $count {
    if {$flops != 2} {
      utl::error FLW 922 "Synchronizer $parent has $flops flops, expected 2."
    }
  }
  return $found
}

# Name of the clock port that reaches a clock pin, through buffers,
# inverters and clock gates.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach candidate [$inst getITerms] {
      set mterm [$candidate getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$pin in {CLK A}} { set next $candidate }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

proc scan_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
  }
  return "NULL"
}

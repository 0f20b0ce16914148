# ============================================================================
# scan_common.tcl
# Common queries for the scan swap and stitch
# ============================================================================

# The register wrappers of the two synchronizer kinds hold exactly these
# flops, so a parent whose flops are just one such pair is a synchronizer.
set ::scan_sync_pairs {{stage1 stage2} {stage1_n stage2_n}}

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
  set flops_by_parent [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    dict lappend flops_by_parent [scan_parent [$inst getName]] $inst
  }
  set found [dict create]
  dict for {parent insts} $flops_by_parent {
    if {[llength $insts] != 2} continue
    set leaves [lsort [lmap inst $insts { scan_leaf [$inst getName] }]]
    if {$leaves ni $::scan_sync_pairs} continue
    foreach inst $insts {
      set stage [expr {[string match *1* [scan_leaf [$inst getName]]] ? 1 : 2}]
      dict set found [$inst getName] $stage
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

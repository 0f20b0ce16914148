# ============================================================================
# cts_prepare.tcl
# Fences lifted and memory clock pins taken off
# ============================================================================
# Sourced inside a procedure of the flow, so the list that the step after
# the tree reads is global.

set block [ord::get_db_block]

# ============================================================================
# Fences
# ============================================================================
# The fences have served placement. Clock and repair buffers join no group,
# and the legaliser would push every one of them out of the fences, far from
# the registers that they drive, so the fences are removed here.
set regions 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
utl::info FLW 960 "$regions placement regions removed ahead of the clock tree."

# ============================================================================
# Memory clock pins
# ============================================================================
# The tree builder would put the memories on a macro tree of their own,
# apart from the registers. Their clock pins are taken off the clock here,
# and the step after the tree hangs each memory on the register tree.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::memory_clock_pins] memory clock pins taken off the clock."

# ============================================================================
# Clock slew
# ============================================================================
# Clock pin slew is limited to 60 ps at the typical corner. The tree is built
# at the slow corner, where slews run longer, so it aims at 70 ps there.
set_max_transition 70 -clock_path [all_clocks]

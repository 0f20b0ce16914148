# ============================================================================
# regions.tcl
# Regions before legalisation: repair cells joined, density cap lifted
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Cells added by repair
# ============================================================================
# Buffers and resized copies from timing repair belong to no group, so the
# legaliser would keep them out of the fences. A new cell joins a region's
# group when every cell that it connects to is in that group.
proc group_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} { return "" }
  return [$group getName]
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} { lappend groups "" }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} { lappend groups [group_of $neighbour] }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
    [$block findGroup [lindex $groups 0]] addInst $inst
    incr joined
  }
}
utl::info FLW 950 "$joined repair cells joined their region."

# ============================================================================
# Density cap
# ============================================================================
# The legaliser takes no site under a partial blockage, so the u_llr cap
# ends here, after global placement has spread the cells under it.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ============================================================================
# grt_prepare.tcl
# FIFO register files put on one track phase
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Register file alignment
# ============================================================================
# The pins of the register files are 24 nm squares on their west edges, and
# the router reaches them from M3 and M5 tracks, whose pitches of 36 and
# 48 nm share a period of 144 nm. The floorplan sets the banks 12.68 um
# apart, which is no whole number of periods, and the detailed router left
# about 300 markers at bank 0's pins and one at bank 1's. Each bank is moved
# to a whole number of periods from the east bank, by 72 nm at most; the
# keep-out around it is 2.16 um.
set period [expr {round(0.144 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks $inst }
}
set reference [lindex [lsort -command {apply {{a b} {
  expr {[lindex [$b getLocation] 0] - [lindex [$a getLocation] 0]}
}}} $banks] 0]
set reference_x [lindex [$reference getLocation] 0]

foreach inst $banks {
  lassign [$inst getLocation] x y
  set aligned [expr {$reference_x - round(double($reference_x - $x) / $period) * $period}]
  if {$aligned == $x} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $aligned $y
  $inst setPlacementStatus $status
  utl::info FLW 970 [format "%s moved by %d nm onto the track phase of %s." \
    [$inst getName] [expr {($aligned - $x) * 1000 / $dbu}] [$reference getName]]
}

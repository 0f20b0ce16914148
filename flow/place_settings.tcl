# ============================================================================
# place_settings.tcl
# u_llr density cap for global placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# u_llr density cap
# ============================================================================
# The llr region is sized for 4,000 more cells at full fill. Its cells are
# capped near their present share of it, so that they spread over the whole
# region and the room stays spread among them. Five points of slack let
# timing repair add buffers.
set llr_region ""
foreach region [$block getRegions] {
  if {[$region getName] eq "llr"} { set llr_region $region }
}
if {$llr_region eq ""} {
  utl::error FLW 940 "The floorplan has no llr region."
}

set box [lindex [$llr_region getBoundaries] 0]
set box_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
set cell_area 0.0
foreach group [$llr_region getGroups] {
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set llr_cap [expr {min(100, int(ceil(100.0 * $cell_area / $box_area)) + 5)}]

create_blockage -max_density $llr_cap -region [list \
  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
utl::info FLW 941 [format "u_llr density capped at %d%% (%.0f of %.0f um2)." \
  $llr_cap $cell_area $box_area]

# ============================================================================
# spare_picture.tcl
# Picture of the spare clusters in a layout
# ============================================================================
# Environment: LEF_FILES, DEF, IMAGE, and USED_SPARES, a file that lists the
# spares an ECO took, which are drawn in a second colour.

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set in [open $::env(USED_SPARES) r]
  set used [split [string trim [read $in]] \n]
  close $in
}

gui::show {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  select -type Inst -name "spare_*" -highlight 0
  foreach name $used { select -type Inst -name $name -highlight 1 }
  gui::clear_selections
  save_image -resolution 0.15 $::env(IMAGE)
  exit
} false

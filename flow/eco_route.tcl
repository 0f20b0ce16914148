# ============================================================================
# eco_route.tcl
# Metal-only ECO routed on the pre-ECO layout
# ============================================================================
# The pre-ECO routed database is read, ECO_EDITS rewires spare cells and
# pins, and only the nets whose connections changed lose their wires and
# are routed again. No cell is placed, moved, added or removed, fill
# included.

set flow_dir [file dirname [info script]]

# Settings of the flow's config.mk that the stock steps would take from it
proc flow_setting {name} {
  set in [open [file join $::flow_dir config.mk] r]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  if {![regexp -line "^(?:override\\s+)?export\\s+$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
    utl::error FLW 933 "flow/config.mk sets no $name."
  }
  return $value
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set ::env($name) [flow_setting $name]
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(PRE_DB)
set block [ord::get_db_block]

# The changed nets are routed on the flow's layers. A lower top layer for
# them alone cannot be set in the router, which then treats every wire
# above it as a fault.
set eco_top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ============================================================================
# Cells and connections before
# ============================================================================
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins "port/[$bterm getName]" }
  return [lsort $pins]
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $places]
}

set places_before [cell_places $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# ============================================================================
# Edits
# ============================================================================
global_route
global_route -start_incremental
source $::env(ECO_EDITS)

# Nets whose pins changed lose their wires. A net left with a driver and
# no load is taken off its driver, so that no wire is left without use.
set rerouted {}
set emptied {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $kept
    }
    lappend emptied $name
  } else {
    lappend rerouted $name
  }
}
utl::info FLW 934 "ECO: [llength $rerouted] nets to route again, [llength $emptied] left without loads."

global_route -end_incremental
set markers_file [file join [file dirname $::env(RESULT_NETS)] eco_route_drc.rpt]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $eco_top_layer -output_drc $markers_file

# ============================================================================
# Checks and results
# ============================================================================
set markers 0
if {[file exists $markers_file]} {
  set in [open $markers_file r]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" [string trim $line]]} { incr markers }
  }
  close $in
}
if {$markers > 0} {
  utl::error FLW 935 "ECO: the router left $markers markers ($markers_file)."
}
if {[cell_places $block] ne $places_before} {
  utl::error FLW 936 "ECO: a cell was added, removed or moved."
}

set out [open $::env(RESULT_NETS) w]
foreach name [lsort [concat $rerouted $emptied]] { puts $out $name }
close $out
write_db $::env(RESULT_DB)

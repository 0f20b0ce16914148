# ============================================================================
# drop_layout.tcl
# Final drop laid out on the frozen base
# ============================================================================
# DROP_MODE replace: the drop's netlist on the base's floorplan, written as
# the floorplan database from which the flow places and routes again.
# DROP_MODE eco: the base's routed layout with the drop's new and changed
# cells put in, placed and routed incrementally, written as the routed
# database. Both take outline, rows, tracks, pins, macros, keep-outs and
# the power grid from BASE_DEF and never place them again.

set mode $::env(DROP_MODE)
if {$mode ni {replace eco}} {
  utl::error FLW 980 "DROP_MODE is $mode, not replace or eco."
}
set flow_dir [file dirname [info script]]

# Settings of the flow's config.mk that the stock steps would take from it
proc flow_setting {name} {
  set in [open [file join $::flow_dir config.mk] r]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  if {![regexp -line "^(?:override\\s+)?export\\s+$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
    utl::error FLW 984 "flow/config.mk sets no $name."
  }
  return $value
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MACRO_ROWS_HALO_X
              MACRO_ROWS_HALO_Y DONT_USE_CELLS} {
  set ::env($name) [flow_setting $name]
}

# ============================================================================
# Libraries
# ============================================================================
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }

# ============================================================================
# Base layout, without its logic
# ============================================================================
# The base's DEF is copied without its nets and standard cells, so that only
# the floorplan, the macros and the grid are read onto the drop's netlist.
proc floorplan_def {base_def out_def} {
  set in  [open $base_def r]
  set out [open $out_def w]
  set section ""
  set kept {}
  set keep 0
  while {[gets $in line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set section components; continue }
    if {[regexp {^NETS } $line]} { set section nets; continue }
    if {$section eq "components"} {
      if {[regexp {^END COMPONENTS} $line]} {
        puts $out "COMPONENTS [llength $kept] ;"
        foreach component $kept { puts $out $component }
        puts $out "END COMPONENTS"
        set section ""
      } elseif {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        set keep [string match fake* $master]
        if {$keep} { lappend kept $line }
      } elseif {$keep} {
        lset kept end "[lindex $kept end]\n$line"
      }
      continue
    }
    if {$section eq "nets"} {
      if {[regexp {^END NETS} $line]} { set section "" }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
}

proc supply_nets {block} {
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType $type
      $bterm setIoType INOUT
    }
    $net setSpecial
    $net setSigType $type
  }
}

# Cells that repair may not use, and the routing layers, which a DEF does
# not carry
proc routing_settings {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Macro places, pins and keep-outs, to compare with the base's at the end
proc frozen_view {block} {
  set view {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend view [list macro [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend view [list pin [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend view [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set die [$block getDieArea]
  lappend view [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  return [lsort -unique $view]
}

proc supply_shapes {block} {
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}

# ============================================================================
# Replace: the drop's netlist on the base's floorplan
# ============================================================================
if {$mode eq "replace"} {
  read_verilog $::env(NETLIST)
  link_design mdet
  read_sdc $::env(SDC_FILE)
  set block [ord::get_db_block]

  supply_nets $block
  set floorplan [file join [file dirname $::env(RESULT)] base_floorplan.def]
  floorplan_def $::env(BASE_DEF) $floorplan
  read_def -floorplan_initialize $floorplan
  set frozen [frozen_view $block]
  set shapes [supply_shapes $block]

  # Tie cells and a first repair, as the stock floorplan step gives them
  routing_settings
  foreach {cell pin} $::env(TIE_CELLS) {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
  }
  repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -skip_last_gasp \
    -sequence unbuffer,sizeup,swap,vt_swap

  # The fences follow the drop's cells. flow/floorplan.tcl also puts each
  # macro where it already stands, and the keep-outs that it adds again are
  # removed, so the base's stay.
  set base_blockages [$block getBlockages]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  source [file join $flow_dir floorplan.tcl]
  foreach blockage [$block getBlockages] {
    if {$blockage ni $base_blockages} { odb::dbBlockage_destroy $blockage }
  }

  source [file join $flow_dir scan_swap.tcl]
  source [file join $flow_dir taps.tcl]
  connect_supplies
}

# ============================================================================
# ECO: the drop's changes put into the routed base
# ============================================================================
if {$mode eq "eco"} {
  read_def $::env(BASE_DEF)
  read_sdc $::env(SDC_FILE)
  set block [ord::get_db_block]
  routing_settings
  set frozen [frozen_view $block]
  set shapes [supply_shapes $block]
  source [file join $flow_dir drop_eco.tcl]
  connect_supplies
}

# ============================================================================
# Frozen parts and result
# ============================================================================
if {[frozen_view $block] ne $frozen} {
  utl::error FLW 981 "Macros, pins, keep-outs or outline differ from the base's."
}
if {[supply_shapes $block] != $shapes} {
  utl::error FLW 982 "The power grid differs from the base's."
}
utl::info FLW 983 [format "Drop layout (%s): %d macro, pin and keep-out shapes and %d grid shapes as in the base." \
  $mode [llength $frozen] $shapes]

write_db $::env(RESULT)
write_sdc -no_timestamp $::env(RESULT_SDC)

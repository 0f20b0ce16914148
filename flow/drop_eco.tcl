# ============================================================================
# drop_eco.tcl
# Drop's changed logic put into the routed base
# ============================================================================
# Sourced by drop_layout.tcl with the base's routed layout loaded. Only
# register, clock-gate and macro names match between two syntheses, and
# synthesis also shapes the logic of unchanged units anew for the drop's
# timing, so the cones that feed the inputs of those cells are taken from
# the drop's netlist only where the drop changes their function: every
# input in the units of eco_units, every input of a new register or clock
# gate, and every input whose base cone reads a register that the drop
# removes. Logic left without loads is removed. The chains are stitched
# again by location, the new cells are placed among the locked old ones,
# repair touches new cells only, and only nets whose connections changed
# are routed again.

set db [ord::get_db]

# Units whose RTL the drop changes throughout
set eco_units {u_llr}

# ============================================================================
# Netlists
# ============================================================================
proc anchor_master {master} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master
}

proc unescape {name} {
  string trim [string trimleft [string trim $name] \\]
}

# Instances as name -> {master {pin net ...}}, and the input port bits
proc read_netlist {path} {
  set insts [dict create]
  set inputs {}
  set in [open $path r]
  set name ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> high low port]} {
      if {$high eq ""} {
        lappend inputs $port
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend inputs "$port\[$bit\]" }
      }
    } elseif {[regexp {^\s+(\w+)\s+(\\\S+|\w+)\s+\($} $line -> master inst]} {
      set name [unescape $inst]
      dict set insts $name [list $master {}]
    } elseif {$name ne "" && [regexp {^\s+\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
      set pins [lindex [dict get $insts $name] 1]
      if {[regexp {^\{(.*)\}$} [string trim $net] -> bits]} {
        # A bus pin, most significant bit first
        set bits [split $bits ,]
        set bit [llength $bits]
        foreach bit_net $bits { lappend pins "$pin\[[incr bit -1]\]" [unescape $bit_net] }
      } else {
        lappend pins $pin [unescape $net]
      }
      dict set insts $name [list [lindex [dict get $insts $name] 0] $pins]
    } elseif {[regexp {^\s+\);} $line]} {
      set name ""
    }
  }
  close $in
  return [list $insts $inputs]
}

# Pin directions by master, from the libraries
proc is_output {master pin} {
  if {![info exists ::pin_output($master,$pin)]} {
    set mterm [[$::db findMaster $master] findMTerm $pin]
    set ::pin_output($master,$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return $::pin_output($master,$pin)
}

# Driver of each net as {inst pin}, and the loads of each net
proc index_netlist {side insts} {
  upvar #0 drivers_$side drivers loads_$side loads
  array unset drivers
  array unset loads
  dict for {name entry} $insts {
    lassign $entry master pins
    foreach {pin net} $pins {
      if {[is_output $master $pin]} {
        set drivers($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
}

# Number of the cone that drives a net: equal numbers mean equal logic
proc cone {side net} {
  upvar #0 drivers_$side drivers cones_$side cones insts_$side insts inputs_$side inputs
  if {[info exists cones($net)]} { return $cones($net) }
  if {![info exists drivers($net)]} {
    set text [expr {$net in $inputs ? "port $net" : "open $net"}]
  } else {
    lassign $drivers($net) name pin
    lassign [dict get $insts $name] master pins
    if {[anchor_master $master]} {
      set text "anchor $name $pin"
    } else {
      set parts {}
      foreach {input source} $pins {
        if {![is_output $master $input]} { lappend parts "$input=[cone $side $source]" }
      }
      set text "gate $master $pin [lsort $parts]"
    }
  }
  if {![info exists ::cone_numbers($text)]} {
    set ::cone_numbers($text) [array size ::cone_numbers]
  }
  set cones($net) $::cone_numbers($text)
  return $cones($net)
}

# Cone number of every anchor input and output port
proc endpoints {side} {
  upvar #0 insts_$side insts inputs_$side inputs
  set found [dict create]
  dict for {name entry} $insts {
    lassign $entry master pins
    if {![anchor_master $master]} continue
    foreach {pin net} $pins {
      if {[is_output $master $pin]} continue
      dict set found "$name/$pin" [cone $side $net]
    }
  }
  foreach port $::output_ports {
    dict set found "port/$port" [cone $side $port]
  }
  return $found
}

lassign [read_netlist $::env(BASE_NETLIST)] insts_base inputs_base
lassign [read_netlist $::env(NETLIST)] insts_drop inputs_drop
set output_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] eq "SIGNAL"} {
    lappend output_ports [string map {\\ ""} [$bterm getName]]
  }
}
index_netlist base $insts_base
index_netlist drop $insts_drop
set ends_base [endpoints base]
set ends_drop [endpoints drop]

set new_anchors {}
dict for {name entry} $insts_drop {
  if {[anchor_master [lindex $entry 0]] && ![dict exists $insts_base $name]} {
    lappend new_anchors $name
  }
}
set old_anchors {}
dict for {name entry} $insts_base {
  if {[anchor_master [lindex $entry 0]] && ![dict exists $insts_drop $name]} {
    set removed($name) 1
    lappend old_anchors $name
  }
}

# Whether the base's cone of a net reads a removed register
proc reads_removed {net} {
  if {[info exists ::reads($net)]} { return $::reads($net) }
  set ::reads($net) 0
  if {[info exists ::drivers_base($net)]} {
    lassign $::drivers_base($net) name pin
    lassign [dict get $::insts_base $name] master pins
    if {[info exists ::removed($name)]} {
      set ::reads($net) 1
    } elseif {![anchor_master $master]} {
      foreach {input source} $pins {
        if {![is_output $master $input] && [reads_removed $source]} {
          set ::reads($net) 1
          break
        }
      }
    }
  }
  return $::reads($net)
}

set changed {}
dict for {end number} $ends_drop {
  set name [lindex [split $end /] 0]
  if {![dict exists $ends_base $end] || [lindex [split $name .] 0] in $eco_units} {
    lappend changed $end
    continue
  }
  if {[dict get $ends_base $end] == $number || $name eq "port"} continue
  set pin [lindex [split $end /] 1]
  if {[reads_removed [dict get [lindex [dict get $insts_base $name] 1] $pin]]} {
    lappend changed $end
  }
}
utl::info FLW 985 [format "ECO: %d of %d cell inputs and ports changed, %d registers and gates added, %d removed." \
  [llength $changed] [dict size $ends_drop] [llength $new_anchors] [llength $old_anchors]]

# ============================================================================
# Edits
# ============================================================================
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc db_inst {name} { $::block findInst [db_name $name] }

proc db_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
  }
  utl::error FLW 986 "[$inst getName] has no pin $pin."
}

# Connections of every net before the edits, to find the nets to route again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getId] }
  foreach bterm [$net getBTerms] { lappend pins b[$bterm getId] }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# A DEF carries wires but no routing guides, so the base is routed globally
# first. The detailed router then keeps the wires that match their guides.
remove_fillers
global_route
global_route -start_incremental

set eco_count 0
proc eco_name {kind} { return "eco_${kind}_[incr ::eco_count]" }

proc new_net {} { odb::dbNet_create $::block [eco_name net] }

proc output_net {inst pin} {
  set iterm [db_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# The base's net for a drop net. A clock net is taken at the clock pin of a
# cell that both layouts share, so new cells hang on a leaf of the built
# tree. Other nets are taken at their driver, or built from the drop's gates.
proc db_net {net} {
  if {[info exists ::built($net)]} { return $::built($net) }
  if {[info exists ::loads_drop($net)]} {
    foreach load $::loads_drop($net) {
      lassign $load name pin
      if {$pin ni {CLK}} continue
      if {[lsearch -exact $::new_anchors $name] >= 0} continue
      set inst [db_inst $name]
      if {$inst ne "NULL"} {
        set found [[db_iterm $inst $pin] getNet]
        if {$found ne "NULL"} { return [set ::built($net) $found] }
      }
    }
  }
  if {![info exists ::drivers_drop($net)]} {
    set bterm [$::block findBTerm [db_name $net]]
    if {$bterm eq "NULL"} { utl::error FLW 987 "Drop net $net has no driver." }
    return [set ::built($net) [$bterm getNet]]
  }
  lassign $::drivers_drop($net) name pin
  lassign [dict get $::insts_drop $name] master pins
  if {[anchor_master $master]} {
    return [set ::built($net) [output_net [db_inst $name] $pin]]
  }

  # A gate of the drop, with all its outputs, then its inputs
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [eco_name cell]]
  foreach {gate_pin gate_net} $pins {
    if {[is_output $master $gate_pin]} {
      set ::built($gate_net) [new_net]
      [db_iterm $inst $gate_pin] connect $::built($gate_net)
    }
  }
  foreach {gate_pin gate_net} $pins {
    if {![is_output $master $gate_pin]} {
      [db_iterm $inst $gate_pin] connect [db_net $gate_net]
    }
  }
  return $::built($net)
}

# New registers and clock gates, registers as scan flops
foreach name $new_anchors {
  set master [lindex [dict get $insts_drop $name] 0]
  regsub {^DFFHQNx(\d)} $master {SDFHx\1} master
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {[string match SDFH* $master]} {
    [db_iterm $inst SE] connect [[$block findBTerm scan_en] getNet]
  }
}

# Changed inputs and ports, each on its cone built from the drop
foreach end $changed {
  lassign [split $end /] name pin
  if {$name eq "port"} {
    set bterm [$block findBTerm [db_name $pin]]
    set source [db_net $pin]
    $bterm disconnect
    $bterm connect $source
    continue
  }
  set net [dict get [lindex [dict get $insts_drop $name] 1] $pin]
  set iterm [db_iterm [db_inst $name] $pin]
  $iterm disconnect
  $iterm connect [db_net $net]
}

foreach name $old_anchors { odb::dbInst_destroy [db_inst $name] }

# ============================================================================
# Scan chains
# ============================================================================
# The chains are stitched again over all scan flops, old and new, once the
# new cells are placed. Old links that reappear keep their wires.
proc unchain {} {
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^scan_out_(gate|inv)_\d+$} [$inst getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[string match SDFH* $master]} {
      [db_iterm $inst SI] disconnect
    }
  }
}

# ============================================================================
# Dead logic
# ============================================================================
proc sweep {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [anchor_master [$master getName]]} continue
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  return $removed
}

unchain
set swept [sweep]

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the mean place of the placed cells that it meets,
# in passes, so that cells deep in a new cone follow their neighbours. The
# old cells are locked while the legaliser finds each new one a site.
proc mean_place {inst fanout} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Nets of clocks, resets and scan_en reach thousands of cells and would
# pull every cell to the middle, so they count only for a cell that has no
# other placed neighbour.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set waiting {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend waiting $inst }
}
foreach fanout {64 1000000} {
  for {set pass 0} {$pass < 50 && [llength $waiting]} {incr pass} {
    set next {}
    foreach inst $waiting {
      set place [mean_place $inst $fanout]
      if {![llength $place]} {
        lappend next $inst
        continue
      }
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} break
    set waiting $next
  }
}
if {[llength $waiting]} {
  utl::error FLW 988 "[llength $waiting] new cells meet no placed cell."
}
detailed_placement

set ::env(RESULTS_DIR) [file dirname $::env(RESULT)]
source [file join $flow_dir scan_stitch.tcl]
set swept [expr {$swept + [sweep]}]
utl::info FLW 989 "ECO: $swept cells without loads removed."

# Timing repair on the new paths. The old cells, still locked, are also
# kept from resizing, so that repair changes new cells and their nets only.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setDoNotTouch 1 }
}
source [file join $flow_dir parasitics.tcl]
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100
detailed_placement
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::info FLW 990 "ECO: $rerouted nets routed again."

global_route -end_incremental
set markers_file [file join [file dirname $::env(RESULT)] eco_route_drc.rpt]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -save_guide_updates -output_drc $markers_file

# Markers left by the router end the ECO
set markers 0
if {[file exists $markers_file]} {
  set in [open $markers_file r]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" [string trim $line]]} { incr markers }
  }
  close $in
}
if {$markers > 0} {
  utl::error FLW 991 "ECO: the router left $markers markers ($markers_file)."
}
filler_placement $::env(FILL_CELLS)

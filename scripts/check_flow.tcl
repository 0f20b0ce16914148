# ============================================================================
# check_flow.tcl
# Flow checks on a placed mdet layout
# ============================================================================
# Environment: DESIGN (an .odb, or a .def read with LEF_FILES), LIB_FILES,
# SDC_FILE, RC_FILE (wire values for the estimate) and REPORT (the result
# file). Exits 1 on any fault, and on any step that cannot run.

set faults {}
proc fault {kind text} {
  lappend ::faults "$kind: $text"
}

proc finish {} {
  set out [open $::env(REPORT) w]
  foreach line $::faults { puts $out "FAULT $line" }
  puts $out "[llength $::faults] faults"
  close $out
  foreach line [lrange $::faults 0 49] { puts "FAULT $line" }
  if {[llength $::faults]} {
    puts "check_flow: FAIL, [llength $::faults] faults"
    exit 1
  }
  puts "check_flow: PASS"
  exit 0
}

if {[catch {

# ============================================================================
# Design
# ============================================================================
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[string match *.odb $::env(DESIGN)]} {
  read_db $::env(DESIGN)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DESIGN)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints that match nothing
# ============================================================================
# Queries are watched while the constraints are read, and one that returns
# nothing without -quiet is a fault.
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $watched {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::watched_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fault constraint "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $watched {
  rename ::$query {}
  rename ::watched_$query ::$query
}

source $::env(RC_FILE)
estimate_parasitics -placement

# ============================================================================
# Unconstrained endpoints
# ============================================================================
set setup_report [file rootname $::env(REPORT)].setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set in [open $setup_report]
set listing 0
while {[gets $in line] >= 0} {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)} $line -> pin]} {
    # The timer lists a pin that only a set_max_delay bounds, such as the
    # D pin of a reset synchronizer's first flop, as unconstrained. Such a
    # pin passes when a path to it has a required time.
    set bounded 0
    foreach path [find_timing_paths -to [get_pins $pin]] {
      if {[$path required] < 1e30} { set bounded 1 }
    }
    if {$bounded} {
      puts "note: $pin is bounded by set_max_delay alone"
    } else {
      fault endpoint "$pin is not constrained"
    }
  } else {
    set listing 0
  }
}
close $in

# ============================================================================
# Macros
# ============================================================================
set tech      [ord::get_db_tech]
set grid      [$tech getManufacturingGrid]
set core      [$block getCoreArea]
set m4        [$tech findLayer M4]
set m4_tracks [$block findTrackGrid $m4]
foreach row [$m4_tracks getGridY] { set on_track($row) 1 }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fault macro "the design has no macros" }

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} { fault macro "$name is not placed" }
  if {[$inst getOrient] ni {R0 MY}} {
    fault macro "$name has orientation [$inst getOrient], not N or FN"
  }
  if {$x % $grid || $y % $grid} { fault macro "$name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name lies outside the core"
  }
  # Signal pins on M4 must sit on M4 tracks.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![info exists on_track($centre)]} {
      fault macro "$name pin [$mterm getName] is off the M4 tracks"
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ============================================================================
# Supply pins
# ============================================================================
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fault supply "the design has no $net_name net"
    continue
  }
  set grid_report [file rootname $::env(REPORT)].$net_name.txt
  if {[catch {check_power_grid -net $net_name -error_file $grid_report} message]} {
    fault supply "$net_name grid: $message"
  }
}

} message]} {
  fault run "the check stopped: $message"
}
finish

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

# ============================================================================
# Spare cells
# ============================================================================
# Spares are named spare_<column>_<row>_<type>. Every cluster holds each
# type below once but dff_cfg, which only the register-port corner's
# clusters hold, and at least one must. Gates and the tie cell are
# dont_touch with every input on the cluster's tie net and the output free.
# A flop is not dont_touch, is tied low at D, is clocked from its port and
# stands outside the scan chains.
set spare_masters {
  nand2   NAND2x1_ASAP7_75t_L
  nor2    NOR2x1_ASAP7_75t_L
  inv0    INVx1_ASAP7_75t_L
  inv1    INVx1_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  oai21   OAI21x1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  ao22    AO22x1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
  dff_clk DFFHQNx1_ASAP7_75t_L
  dff_cfg DFFHQNx1_ASAP7_75t_L
}
set spare_clocks {dff_clk clk dff_cfg cfg_clk}

proc iterm_of {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
  }
  return "NULL"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc loads {net} {
  if {$net eq "NULL"} { return 0 }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc passes {inst} { regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] }

# Port that drives a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      foreach candidate [[$other getInst] getITerms] {
        if {[[$candidate getMTerm] getName] in {A CLK} && [$candidate isInputSignal]} {
          set next $candidate
        }
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters
proc scan_ends_after {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 24} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[passes $inst] || [string match scan_out_gate* [$inst getName]]} {
      set output [output_of $inst]
      if {$output ne "NULL"} { lappend found {*}[scan_ends_after [$output getNet] [expr {$depth + 1}]] }
    }
  }
  return $found
}

# Scan flop or scan_in port behind a net, through buffers and inverters
proc scan_source_of {net} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { return "[$inst getName]/QN" }
    if {![passes $inst]} { return "" }
    set net [[iterm_of $inst A] getNet]
  }
  return ""
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> cluster type]} continue
  dict set clusters $cluster $type $inst
}
if {![dict size $clusters]} { fault spare "the design has no spare cells" }

# A DEF does not carry dont_touch, so that rule is judged on a database only.
set judge_dont_touch [string match *.odb $::env(DESIGN)]
if {!$judge_dont_touch && [dict size $clusters]} {
  fault spare "dont_touch of the spares cannot be read from a DEF"
}

# An ECO layout names the spares that its change took in USED_SPARES. Those
# drive logic and are judged as functional cells, but stay out of the
# chains and on their own clock.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set in [open $::env(USED_SPARES) r]
  foreach name [split [string trim [read $in]] \n] { dict set used_spares $name 1 }
  close $in
}

set spare_cells 0
set spare_area 0
set cfg_flops 0
set used_found 0
dict for {cluster cells} $clusters {
  foreach {type master} $spare_masters {
    if {$type ne "dff_cfg" && ![dict exists $cells $type]} { fault spare "$cluster has no $type" }
  }
  set tie_net "NULL"
  if {[dict exists $cells tielo]} {
    set tie_net [[output_of [dict get $cells tielo]] getNet]
    if {$tie_net eq "NULL" || ($judge_dont_touch && ![$tie_net isDoNotTouch])} {
      fault spare "$cluster has no dont_touch tie net"
    }
  }

  dict for {type inst} $cells {
    set name [$inst getName]
    if {![dict exists $spare_masters $type]} {
      fault spare "$name is of no spare type"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_masters $type]} {
      fault spare "$name is $master, not [dict get $spare_masters $type]"
      continue
    }
    incr spare_cells
    incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set used [dict exists $used_spares $name]
    if {$used} {
      incr used_found
      if {[loads [[output_of $inst] getNet]] == 0} { fault spare "$name is listed as used but drives nothing" }
    }

    if {[dict exists $spare_clocks $type]} {
      if {$type eq "dff_cfg"} { incr cfg_flops }
      if {$judge_dont_touch && [$inst isDoNotTouch]} {
        fault spare "$name is dont_touch, which bars its clock leaf"
      }
      set data [[iterm_of $inst D] getNet]
      if {!$used && ($data eq "NULL" || $data ne $tie_net)} {
        fault spare "$name has D off the tie net of $cluster"
      }
      set clock [clock_port [iterm_of $inst CLK]]
      if {$clock ne [dict get $spare_clocks $type]} {
        fault spare "$name is clocked from '$clock', not [dict get $spare_clocks $type]"
      }
      set output [output_of $inst]
      set chain [concat [scan_ends_after [$output getNet] 0] [scan_source_of $data]]
      if {[llength $chain]} {
        fault spare "$name is in a scan chain, at [join [lsort -unique $chain] {, }]"
      } elseif {!$used && [loads [$output getNet]] > 0} {
        fault spare "$name drives [loads [$output getNet]] pins"
      }
      continue
    }

    if {$judge_dont_touch && ![$inst isDoNotTouch]} { fault spare "$name is not dont_touch" }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne $tie_net} {
        fault spare "$name/[[$iterm getMTerm] getName] is not on the tie net of $cluster"
      }
    }
    if {$type ne "tielo" && [loads [[output_of $inst] getNet]] > 0} {
      fault spare "$name drives [loads [[output_of $inst] getNet]] pins"
    }
  }
}
if {[dict size $clusters] && !$cfg_flops} { fault spare "no spare flop is clocked from cfg_clk" }
if {$used_found != [dict size $used_spares]} {
  fault spare "[expr {[dict size $used_spares] - $used_found}] spares listed as used are missing"
}
puts [format "spare cells: %d in %d clusters, %d cfg_clk flops, %.1f um2" $spare_cells \
  [dict size $clusters] $cfg_flops [expr {double($spare_area) / $dbu / $dbu}]]

} message]} {
  fault run "the check stopped: $message"
}
finish

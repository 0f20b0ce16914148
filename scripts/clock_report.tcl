# ============================================================================
# clock_report.tcl
# Insertion delay, skew and memory advance of the clock trees
# ============================================================================
# Environment: DESIGN (an .odb, or a .def read with LEF_FILES), LIB_FILES
# (one corner), SDC_FILE, RC_FILE, REPORT, and SPEF where the design is
# routed and extracted.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[string match *.odb $::env(DESIGN)]} {
  read_db $::env(DESIGN)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DESIGN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc latency {pin} {
  get_property $pin arrival_max_rise
}

set out [open $::env(REPORT) w]

# ============================================================================
# Registers
# ============================================================================
# Register clock pins of each clock, memories apart
set registers [dict create]
set memories  [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_property [lindex $clocks 0] full_name]
  if {[string match fake* [get_property $cell ref_name]]} {
    dict lappend memories $clock $pin
  } else {
    dict lappend registers $clock $pin
  }
}

puts $out [format "%-8s %6s %9s %9s %9s %9s %9s" clock pins "min ps" "mean ps" "max ps" "spread" "slew ps"]
set means [dict create]
foreach clock [lsort [dict keys $registers]] {
  set pins [dict get $registers $clock]
  set values {}
  set slew 0.0
  foreach pin $pins {
    lappend values [latency $pin]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set values [lsort -real $values]
  dict set means $clock [mean $values]
  puts $out [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] \
    [lindex $values 0] [mean $values] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] $slew]
}

puts $out ""
foreach check {-setup -hold} {
  sta::redirect_string_begin
  report_clock_skew $check
  puts $out [string trim [sta::redirect_string_end]]
}

# ============================================================================
# Memories
# ============================================================================
# Advance of each memory's clock on the mean arrival at the registers that
# launch its inputs
puts $out [format "\n%-56s %9s %9s %9s" memory "clock ps" "launch ps" "ahead ps"]
set advances {}
foreach clock [dict keys $memories] {
  foreach pin [dict get $memories $clock] {
    set cell [get_cells -of_objects $pin]
    set launch {}
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {![get_property $start is_register_clock]} continue
      if {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} continue
      lappend launch [latency $start]
    }
    set advance [expr {[mean $launch] - [latency $pin]}]
    lappend advances $advance
    puts $out [format "%-56s %9.1f %9.1f %9.1f" [get_full_name $pin] [latency $pin] [mean $launch] $advance]
  }
}
if {[llength $advances]} {
  set advances [lsort -real $advances]
  puts $out [format "ahead over %d memory clock pins: %.1f to %.1f ps, mean %.1f" \
    [llength $advances] [lindex $advances 0] [lindex $advances end] [mean $advances]]
}

# ============================================================================
# Port registers
# ============================================================================
# Registers on port paths, against the mean arrival of their clock
set port_pins {}
foreach end [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
  set cell [get_cells -of_objects $end]
  if {[string match fake* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { lappend port_pins $pin }
}
foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} continue
  if {[get_property $start is_register_clock]} { lappend port_pins $start }
}
puts $out [format "\n%-8s %6s %12s %12s" clock pins "early ps" "late ps"]
set spread [dict create]
foreach pin [lsort -unique $port_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_property [lindex $clocks 0] full_name]
  if {![dict exists $means $clock]} continue
  dict lappend spread $clock [expr {[latency $pin] - [dict get $means $clock]}]
}
foreach clock [lsort [dict keys $spread]] {
  set values [lsort -real [dict get $spread $clock]]
  puts $out [format "%-8s %6d %12.1f %12.1f" $clock [llength $values] [lindex $values 0] [lindex $values end]]
}
close $out

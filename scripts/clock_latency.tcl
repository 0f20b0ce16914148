# ============================================================================
# clock_latency.tcl
# Mean clock arrival and port slack at one corner
# ============================================================================
# Environment: DESIGN (.odb), LIB_FILES (one corner), SDC_FILE, SPEF and
# REPORT. Every line of the report is a record that scripts read, in ps.

read_db $::env(DESIGN)
foreach lib $::env(LIB_FILES) { read_liberty $lib }

# The parasitics come first, because the project's SDC picks each clock's
# reference register from the arrivals as it is read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A cell that sends a clock on is a clock gate, not a sink of the tree.
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { return 1 }
  }
  return 0
}

set out [open $::env(REPORT) w]

# ============================================================================
# Clock arrival at the registers
# ============================================================================
# Rising-edge flops only, memories apart. Early and late arrivals are
# kept apart, because a port budget against the clock arrival at a
# register takes the late one for an input's latest delay and the early
# one for its earliest, and the reverse for an output.
foreach clock [lsort [lmap item [all_clocks] { get_property $item full_name }]] {
  set early_values {}
  set late_values {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} continue
    if {[drives_clock $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend early_values $early
    lappend late_values $late
  }
  if {![llength $late_values]} {
    puts $out "clock $clock registers 0"
    continue
  }
  set early_values [lsort -real $early_values]
  set late_values [lsort -real $late_values]
  puts $out [format "clock %s registers %d early %.1f late %.1f mean %.1f min %.1f max %.1f" \
    $clock [llength $late_values] [mean $early_values] [mean $late_values] \
    [expr {([mean $early_values] + [mean $late_values]) / 2.0}] \
    [lindex $early_values 0] [lindex $late_values end]]
}

# ============================================================================
# Port slack
# ============================================================================
# Worst setup and hold slack through each group of ports
set groups {in_* out_* reg_* scan_*}
foreach group $groups {
  foreach direction {input output} {
    set ports [get_ports $group -filter "direction == $direction"]
    if {![llength $ports]} continue
    set setup {}
    set hold {}
    foreach port $ports {
      set slack [get_property $port slack_max]
      if {$slack ne "" && $slack < 1e29} { lappend setup $slack }
      set slack [get_property $port slack_min]
      if {$slack ne "" && $slack < 1e29} { lappend hold $slack }
    }
    set worst_setup [expr {[llength $setup] ? [format %.1f [tcl::mathfunc::min {*}$setup]] : "none"}]
    set worst_hold  [expr {[llength $hold]  ? [format %.1f [tcl::mathfunc::min {*}$hold]]  : "none"}]
    puts $out "port $group $direction ports [llength $ports] setup $worst_setup hold $worst_hold"
  }
}
close $out

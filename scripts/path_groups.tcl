# ============================================================================
# path_groups.tcl
# Slow-corner functional slack of an mdet layout by path group
# ============================================================================
# Environment: DESIGN (an .odb), LIB_FILES (the slow corner), SDC_FILE,
# RC_FILE, REPORT, and TREE (1 for a layout with its clock tree built,
# whose clocks are then propagated). Wires are estimated from placement.
#
# A group is a port path (in_data, in_ready, out_ready, out_data, as the
# interface specification names them) or a pair of units and kinds: each
# end of a register path is named by its instances u_* without their
# indices, two deep; a path launched by a memory is an SRAM read, and one
# that ends at a memory an SRAM write.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DESIGN)
if {$::env(TREE) eq "1"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

proc kind_of {pin role} {
  set name [get_full_name $pin]
  set inst [$pin instance]
  if {$inst ne "NULL" && [string match fake* [get_property $inst ref_name]]} {
    return [expr {$role eq "start" ? "sram read" : "sram write"}]
  }
  set parts {}
  foreach part [split $name ./] {
    if {![string match u_* $part]} continue
    regsub {\[.*$} $part {} part
    lappend parts $part
    if {[llength $parts] == 2} break
  }
  if {![llength $parts]} { return top }
  return [join $parts .]
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "none" }
  return [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set out [open $::env(REPORT) w]
puts $out [format "worst slack  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative slack  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

puts $out "\nport paths, worst slack ps"
puts $out [format "  %-10s %8s" in_data   [worst -from [get_ports {in_data[*] in_valid in_last}]]]
puts $out [format "  %-10s %8s" in_ready  [worst -to [get_ports in_ready]]]
puts $out [format "  %-10s %8s" out_ready [worst -from [get_ports out_ready]]]
puts $out [format "  %-10s %8s" out_data  [worst -to [get_ports {out_data[*] out_valid}]]]

# Every end's worst path, grouped
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set groups [dict create]
foreach end $ends {
  set start [$end startpoint]
  set stop  [$end endpoint]
  if {[$start is_top_level_port] || [$stop is_top_level_port]} continue
  set key "[kind_of $start start] -> [kind_of $stop end]"
  set slack [sta::time_sta_ui [$end slack]]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count least
    dict set groups $key [list [incr count] [expr {min($least, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
puts $out "\nregister and memory paths by group: ends, worst slack ps"
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  lassign $value count least
  puts $out [format "  %-56s %6d %8.1f" $key $count $least]
}
close $out

# ============================================================================
# report_timing.tcl
# Slow-corner functional timing of a placed mdet, by module
# ============================================================================
# Environment: DESIGN (an .odb, or a .def read with LEF_FILES), LIB_FILES
# (the slow corner), SDC_FILE, RC_FILE and REPORT.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[string match *.odb $::env(DESIGN)]} {
  read_db $::env(DESIGN)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DESIGN)
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

proc module_of {name} {
  set top [lindex [split $name ./] 0]
  if {[string match u_* $top]} { return $top }
  return top
}

set out [open $::env(REPORT) w]
puts $out [format "worst slack  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative slack  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# ============================================================================
# Ends near the worst, by module pair
# ============================================================================
# Ends within 5% of the clk period of failing are counted.
set margin [expr {0.05 * [get_property [get_clocks clk] period]}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin]
set pairs [dict create]
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set key "[module_of [get_full_name [$end startpoint]]] -> [module_of [get_full_name [$end endpoint]]]"
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}
puts $out [format "\nends with less than %.1f ps of slack: %d" $margin [llength $ends]]
puts $out [format "%-40s %6s %10s" "start -> end" ends "worst ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $pairs] {
  puts $out [format "%-40s %6d %10.1f" $key {*}$value]
}

# ============================================================================
# Worst paths
# ============================================================================
puts $out "\nworst paths"
foreach end [lrange $ends 0 19] {
  # The path's pins run from the end back to the clock, and the data path
  # begins at the startpoint.
  set cells {}
  set last ""
  set start [get_full_name [$end startpoint]]
  set started 0
  foreach pin [lreverse [[$end path] pins]] {
    if {[get_full_name $pin] eq $start} { set started 1 }
    if {!$started} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq $last || ![$inst is_leaf]} continue
    set last $inst
    lappend cells [regsub {_ASAP7_75t_} [get_property $inst ref_name] {_}]
  }
  puts $out [format "%8.1f ps  %s -> %s  (%d cells)" [sta::time_sta_ui [$end slack]] \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] [llength $cells]]
  puts $out "            [join $cells { }]"
}
close $out

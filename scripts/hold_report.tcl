# ============================================================================
# hold_report.tcl
# Hold buffers of the final layout, by the pins they feed
# ============================================================================
# Environment: DESIGN (an .odb) and REPORT. A hold buffer is a cell whose
# name begins with hold, as timing repair names them. Each chain of them is
# followed to the pins behind its last buffer.

read_db $::env(DESIGN)
set block [ord::get_db_block]

proc kind_of {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return "memory input" }
  if {[string match SDF* [$master getName]]} {
    if {$pin eq "SI"} { return "scan input" }
    return "register data or enable"
  }
  if {[string match DFF* [$master getName]]} { return "register data or enable" }
  return "logic"
}

set buffers 0
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} { dict incr kinds "output port" }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      if {[string match hold* [[$sink getInst] getName]]} continue
      dict incr kinds [kind_of $sink]
    }
  }
}

set out [open $::env(REPORT) w]
puts $out "hold buffers  $buffers"
puts $out [format "\n%-26s %6s" "pins behind a chain" count]
foreach kind [lsort [dict keys $kinds]] {
  puts $out [format "%-26s %6d" $kind [dict get $kinds $kind]]
}
close $out

# ============================================================================
# cts_finish.tcl
# Memories on the register tree, then timing repair
# ============================================================================
# Sourced inside a procedure of the flow. The tree has been built and
# legalised without the memories, whose clock pins cts_prepare.tcl listed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Memories are clocked this far ahead of the registers that feed them, in
# ps at the slow corner, against their 50 ps input hold.
set memory_ahead  40
set memory_buffer BUFx6f_ASAP7_75t_L
set memory_reach  90

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# ============================================================================
# Constraints with the tree
# ============================================================================
# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands. Read before the memories are hung, the
# arrivals below are those of the built tree alone.
set ::clock_tree_built 1
source $::env(MDET_SDC)

# scan_en is left free here, so that the shift paths of the chains get hold
# repair along with the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The chain inputs are tied off by case analysis in the functional
# constraints, so the flow would leave their shift paths untimed. They get
# the shift mode's least outside delay against the mean arrival, for hold
# repair, and no setup bound, which the functional period would make too
# tight.
set chain_inputs [get_ports {scan_in[*]}]
unset_case_analysis $chain_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[7]}]

# ============================================================================
# Scan chains in tree order
# ============================================================================
source [file join [file dirname [info script]] scan_restitch.tcl]

# ============================================================================
# Port buffers
# ============================================================================
# Placement buffers no port under case analysis, and the chain outputs are
# driven by their gates. Each signal port whose net reaches a cell other
# than a buffer gets a buffer of its own.
set port_buffer BUFx2_ASAP7_75t_L
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk cfg_clk}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
utl::info FLW 966 "$buffered ports given a buffer."

# ============================================================================
# Register tree of clk
# ============================================================================
# Nets of the tree that carry clk ungated and in phase, each with its driver
# pin. Inverters flip the phase, and clock gates and registers end the walk.
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted driver
    if {!$inverted && $driver ne ""} { lappend found [list $net $driver] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set phase $inverted
      } elseif {[regexp {^INV} $master]} {
        set phase [expr {!$inverted}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $phase $out]
        }
      }
    }
  }
  return $found
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# ============================================================================
# Memory clock buffers
# ============================================================================
# Each memory gets a buffer of its own, so that the 25 fF of its clock pins
# stay off the tree's leaf nets. The buffer's input goes on the tree net
# whose arrival, plus the buffer, comes closest to the mean arrival at the
# memory's launching registers, less the 40 ps. The targets are taken before
# any memory is connected, as each one loads the net that it joins.
set clock_root [$block findNet clk]
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne "clk"} {
    utl::error FLW 962 "Memory clock pin $inst_name/$pin_name was on $net_name, not clk."
  }
  dict lappend memories $inst_name $pin_name
}

estimate_parasitics -placement

# Mean launch arrival for each memory, from the registers behind its inputs
set targets [dict create]
foreach inst_name [dict keys $memories] {
  set inputs [get_pins -quiet "$inst_name/*" -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {![get_property $start is_register_clock]} continue
    if {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} continue
    lappend launch [arrival $start]
  }
  if {![llength $launch]} {
    utl::error FLW 963 "No register drives memory $inst_name."
  }
  set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  dict set targets $inst_name [expr {$mean - $memory_ahead}]
}

# Rough delay in ps of an M5 wire of the given length in um behind a
# buffer. It only ranks the tree nets; the passes below measure.
proc wire_delay {length} {
  expr {0.05 * $length + 0.0016 * $length * $length}
}

# The pin of a net nearest to a point, and its distance in um
proc nearest_pin {net x0 y0 dbu} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [location $iterm] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $iterm $distance] }
  }
  return $best
}

# The tree net for a buffer at a point, given the buffer's own delay. The
# buffer's input wire runs to the nearest pin of the net, whose arrival
# stands for the net's there.
proc tree_net_for {nets x0 y0 delay target reach dbu} {
  set best ""
  foreach entry $nets {
    lassign $entry net driver
    lassign [nearest_pin $net $x0 $y0 $dbu] iterm distance
    if {$iterm eq "" || $distance > $reach} continue
    set error [expr {abs([arrival [pin_of $iterm]] + $delay + [wire_delay $distance] - $target)}]
    set cost [expr {$error + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $entry] }
  }
  return [lindex $best 1]
}

# Each buffer stands at its memory's clock pin, on the tree net nearby whose
# arrival there best meets the target. A buffer beside the tree driver, with
# the 25 fF of the memory at the end of a wire of up to 90 um, took 70 to
# 115 ps and left the memories behind their registers. Two more passes
# measure the delay from the buffer's input to the memory, and move the
# input to the tree net nearby that meets the target best.
set nets [tree_nets $clock_root]
set buffers [dict create]
foreach inst_name [dict keys $memories] {
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex [dict get $memories $inst_name] 0]]
  lassign [location $first] x0 y0
  set choice [tree_net_for $nets $x0 $y0 25.0 [dict get $targets $inst_name] $memory_reach $dbu]
  if {$choice eq ""} {
    utl::error FLW 964 "No tree net within $memory_reach um of memory $inst_name."
  }
  lassign $choice net driver
  set pins {}
  foreach pin_name [dict get $memories $inst_name] {
    set iterm [$inst findITerm $pin_name]
    $iterm connect $net
    lappend pins [pin_of $iterm]
  }
  insert_buffer -buffer_cell $memory_buffer -load_pins $pins \
    -location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] \
    -buffer_name memory_clkbuf -net_name memory_clk
  foreach pin [[$first getNet] getITerms] {
    if {[$pin isOutputSignal]} { dict set buffers $inst_name [$pin getInst] }
  }
}
detailed_placement
estimate_parasitics -placement

foreach pass {1 2} {
  foreach inst_name [dict keys $memories] {
    set input [[dict get $buffers $inst_name] findITerm A]
    set memory_pin [get_pins "$inst_name/[lindex [dict get $memories $inst_name] 0]"]
    set delay [expr {[arrival $memory_pin] - [arrival [pin_of $input]]}]
    lassign [location $input] x0 y0
    lassign [tree_net_for $nets $x0 $y0 $delay [dict get $targets $inst_name] 20 $dbu] net
    if {$net ne "" && $net ne [$input getNet]} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
}

foreach inst_name [dict keys $memories] {
  set memory_pin [get_pins "$inst_name/[lindex [dict get $memories $inst_name] 0]"]
  set input [[dict get $buffers $inst_name] findITerm A]
  utl::info FLW 965 [format "%s clocked at %.1f ps, target %.1f ps, buffer input %.1f ps on %s." \
    $inst_name [arrival $memory_pin] [dict get $targets $inst_name] [arrival [pin_of $input]] \
    [[$input getNet] getName]]
}

# ============================================================================
# Repair and legalisation
# ============================================================================
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

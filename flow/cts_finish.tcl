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
set tap_buffer    BUFx8_ASAP7_75t_L
set memory_reach  90
set tap_passes    6
set tap_tolerance 5
set memory_sizes  {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set memory_slew   70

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
# Each memory is clocked through two buffers of its own, and its target is
# the mean arrival at the memory's launching registers, less the 40 ps.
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

# Launching registers of each memory. Its target is their mean arrival,
# taken again in every pass, since each tap loads the tree net it joins.
set launchers [dict create]
foreach inst_name [dict keys $memories] {
  set inputs [get_pins -quiet "$inst_name/*" -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {![get_property $start is_register_clock]} continue
    if {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} continue
    lappend launch $start
  }
  if {![llength $launch]} {
    utl::error FLW 963 "No register drives memory $inst_name."
  }
  dict set launchers $inst_name $launch
}

proc memory_targets {launchers ahead} {
  set targets [dict create]
  dict for {inst_name launch} $launchers {
    set sum 0.0
    foreach pin $launch { set sum [expr {$sum + [arrival $pin]}] }
    dict set targets $inst_name [expr {$sum / [llength $launch] - $ahead}]
  }
  return $targets
}
set targets [memory_targets $launchers $memory_ahead]

# Rough delay in ps of an M5 wire of the given length in um behind a
# buffer. It only ranks the tree nets; the passes below measure.
proc wire_delay {length} {
  expr {0.05 * $length + 0.0016 * $length * $length}
}

# The pin of a net nearest to a point, and its distance in um
proc nearest_pin {net x0 y0 dbu} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [location $iterm] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $iterm $distance] }
  }
  return $best
}

# The tree net to tap for a buffer input at a point. The stage from the tap
# to the memory takes a fixed delay plus the wire from the nearest pin of
# the net to the point.
proc tap_for {nets x0 y0 fixed target reach dbu} {
  set best ""
  foreach entry $nets {
    lassign $entry net driver
    lassign [nearest_pin $net $x0 $y0 $dbu] iterm distance
    if {$iterm eq "" || $distance > $reach} continue
    set error [expr {abs([arrival [pin_of $iterm]] + $fixed + [wire_delay $distance] - $target)}]
    set taps [llength [lsearch -all [lmap other [$net getITerms] { [$other getInst] getName }] memory_tapbuf_*]]
    set cost [expr {$error + 0.05 * $distance + 2.0 * $taps}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $iterm $distance] }
  }
  return [lrange $best 1 end]
}

proc add_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The memory buffer stands at the memory's clock pin and keeps the 25 fF of
# the pin off the tree. The west columns face closed channels, so that
# buffer is legalised up to about 50 um from its pin, and the stage then
# takes 60 to 100 ps. No tree net near it arrives early enough for that, so a tap
# buffer beside a pin of an earlier tree net drives the wire to it. The tree
# net sees one more pin, and each pass measures the two stages and moves the
# tap to the tree net that meets the target best.
set nets [tree_nets $clock_root]
set stages [dict create]
set index 0
foreach inst_name [dict keys $memories] {
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex [dict get $memories $inst_name] 0]]
  lassign [location $first] x0 y0

  set memory_net [odb::dbNet_create $block "memory_clk_$index"]
  $memory_net setSigType CLOCK
  foreach pin_name [dict get $memories $inst_name] {
    [$inst findITerm $pin_name] connect $memory_net
  }
  set buffer [add_buffer $block $memory_buffer "memory_clkbuf_$index" $x0 $y0]
  [$buffer findITerm Y] connect $memory_net

  lassign [tap_for $nets $x0 $y0 80.0 [dict get $targets $inst_name] $memory_reach $dbu] net iterm
  if {$net eq ""} {
    utl::error FLW 964 "No tree net within $memory_reach um of memory $inst_name."
  }
  lassign [location $iterm] x y
  set tap_net [odb::dbNet_create $block "memory_tap_$index"]
  $tap_net setSigType CLOCK
  set tap [add_buffer $block $tap_buffer "memory_tapbuf_$index" $x $y]
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  [$tap findITerm A] connect $net
  dict set stages $inst_name [list $buffer $tap]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# A memory buffer far from its pin is sized up until the pin's slew at the
# slow corner is within the tree's aim.
proc memory_slew {memories inst_name} {
  get_property [get_pins "$inst_name/[lindex [dict get $memories $inst_name] 0]"] slew_max
}

foreach inst_name [dict keys $memories] {
  set buffer [lindex [dict get $stages $inst_name] 0]
  foreach size [lrange $memory_sizes 1 end] {
    if {[memory_slew $memories $inst_name] <= $memory_slew} break
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

for {set pass 1} {$pass <= $tap_passes} {incr pass} {
  set targets [memory_targets $launchers $memory_ahead]
  set moved 0
  foreach inst_name [dict keys $memories] {
    lassign [dict get $stages $inst_name] buffer tap
    set memory_pin [get_pins "$inst_name/[lindex [dict get $memories $inst_name] 0]"]
    set input [$tap findITerm A]
    lassign [location [$buffer findITerm A]] x0 y0
    lassign [location $input] x y
    set length [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set late [expr {[arrival $memory_pin] - [dict get $targets $inst_name]}]
    if {abs($late) <= $tap_tolerance} continue
    set fixed [expr {[arrival $memory_pin] - [arrival [pin_of $input]] - [wire_delay $length]}]
    lassign [tap_for $nets $x0 $y0 $fixed [dict get $targets $inst_name] $memory_reach $dbu] net iterm
    if {$net eq "" || $net eq [$input getNet]} continue
    $input disconnect
    $input connect $net
    lassign [location $iterm] x y
    $tap setPlacementStatus PLACED
    $tap setLocation $x $y
    incr moved
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 967 "Memory clock pass $pass: $moved taps moved."
  if {!$moved} break
}

# The size of the memory buffer trims what the taps leave, within the slew
# aim.
set targets [memory_targets $launchers $memory_ahead]
set resized 0
foreach inst_name [dict keys $memories] {
  lassign [dict get $stages $inst_name] buffer tap
  set memory_pin [get_pins "$inst_name/[lindex [dict get $memories $inst_name] 0]"]
  set target [dict get $targets $inst_name]
  set present [[$buffer getMaster] getName]
  set best [list [expr {abs([arrival $memory_pin] - $target)}] $present]
  if {[lindex $best 0] <= $tap_tolerance} continue
  foreach size $memory_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    if {[memory_slew $memories $inst_name] > $memory_slew} continue
    set error [expr {abs([arrival $memory_pin] - $target)}]
    if {$error < [lindex $best 0]} { set best [list $error $size] }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  if {[lindex $best 1] ne $present} { incr resized }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 968 "$resized memory buffers resized."

set targets [memory_targets $launchers $memory_ahead]
foreach inst_name [dict keys $memories] {
  lassign [dict get $stages $inst_name] buffer tap
  set memory_pin [get_pins "$inst_name/[lindex [dict get $memories $inst_name] 0]"]
  set input [$tap findITerm A]
  utl::info FLW 965 [format "%s clocked at %.1f ps, target %.1f ps, tap input %.1f ps on %s." \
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

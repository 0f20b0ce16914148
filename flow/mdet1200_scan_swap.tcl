# ============================================================================
# mdet1200_scan_swap.tcl
# Scan swap of the 1.2 GHz grade: release 1.1's swap, then the flush's
# synchronizers put back to plain flops
# ============================================================================
# The grade's RTL holds the register-port fix, whose flush adds two
# synchronizers that release 1.1 built only as a metal-only ECO on spare
# flops. The shared swap lists release 1.0's synchronizers, so it swaps
# these too; each of their four flops is put back here to the flop that
# synthesis gave, which keeps it off the chains, since only scan flops are
# stitched.

source [file join [file dirname [info script]] scan_swap.tcl]

set flush_synchronizers {u_reg_port.u_flush_sync u_reg_port.u_flush_done_sync}

set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[scan_parent $name] ni $flush_synchronizers} continue
  if {[scan_leaf $name] ni {stage1 stage2}} continue
  if {![regexp {^SDFHx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    utl::error FLW 991 "Flush synchronizer flop $name is a [[$inst getMaster] getName], not a scan flop."
  }
  set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${size}_ASAP7_75t_$vt] "${name}__plain"]
  foreach pin {CLK D QN} {
    set net [[scan_iterm $inst $pin] getNet]
    if {$net ne "NULL"} { [scan_iterm $plain $pin] connect $net }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $plain rename $name
  if {$group ne "NULL"} { $group addInst $plain }
  incr restored
}
if {$restored != 4} {
  utl::error FLW 992 "Found $restored flops of the flush's synchronizers, expected 4."
}
utl::info FLW 993 "Flush synchronizers: $restored scan flops put back to plain flops."

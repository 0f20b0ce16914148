# ============================================================================
# scan_swap.tcl
# Replace flops by scan flops, synchronizers excepted
# ============================================================================
# scan_replace fails on this platform, so the swap is done on the
# database. SDFH keeps D, CLK and QN of DFFHQN and adds SE and SI. SI stays
# open until the chains are stitched after the first global placement.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
set synchronizers [scan_synchronizer_flops $block]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[dict exists $synchronizers $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[scan_iterm $inst $pin] getNet]
    if {$net ne "NULL"} {
      [scan_iterm $scan_inst $pin] connect $net
    }
  }
  [scan_iterm $scan_inst SE] connect $scan_en_net
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}

utl::info FLW 920 "Scan swap: $swapped flops replaced, $kept synchronizer flops kept."

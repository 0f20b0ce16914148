# ============================================================================
# placed_views.tcl
# Placed DEF, and the netlist for the equivalence check
# ============================================================================
# laypnr -exit tools/placed_views.tcl, with PLACED (the .odb), DEF and
# NETLIST (the files to write) in the environment. The DEF is whole. In the
# netlist the scan outputs leave the port list, and the well taps, which
# have no function, are left out.

read_db $::env(PLACED)
write_def $::env(DEF)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)

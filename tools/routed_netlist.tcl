# ============================================================================
# routed_netlist.tcl
# Netlist of the routed layout for the equivalence check
# ============================================================================
# laypnr -exit tools/routed_netlist.tcl, with FINAL (the routed .odb) and
# NETLIST (the file to write) in the environment. As in placed_views.tcl,
# the scan outputs leave the port list; the well taps, fill and decap cells,
# which have no function, are left out. The clock tree, hold buffers and
# every other cell of the routed layout stay.

read_db $::env(FINAL)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

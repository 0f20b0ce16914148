.. ==========================================================================
.. scan_tree_order.rst
.. Scan chains in clock tree order, and run 21
.. ==========================================================================

==================================
Scan chains in clock tree order
==================================

1 Cause
=======

Run 18 routed with 4,086 hold buffers, 2,858 from the repair after the tree
and 1,228 from the one at global route. The hold report of its final
database puts 2,774 scan inputs behind a chain of them. To find why, the
2,858 buffers were taken out of run 18's tree database, and the hold slack
of every scan input was read at FF in the shift mode, with estimated wires.
Each link of a chain was sorted by whether its two flops hang on the same
clock net.

=================================  ========  ============  ===============
Links                              Count     Worst slack   Below 10 ps
=================================  ========  ============  ===============
Both flops on one clock net        3,581     +12.1 ps      0
Flops on different clock nets      6,124     -10.4 ps      1,894
=================================  ========  ============  ===============

No link on one clock net needed a buffer, and every link that did crossed
between nets. (The restitch's own count on the same chains is 6,055, as the
two scripts trace a scan input back to its flop differently.) The chains
were stitched after the first global placement, along a serpentine of 20 um
columns that knows nothing of the tree, so two links in three crossed. The
mean skew of the failing links was only +2.4 ps. The larger part of the
loss is the derating of the tree below the buffer that the two flops share,
which common path pessimism removal gives back only up to that buffer. The
hold requirement of SDFHx1's scan input at FF is at most 15 ps for a
falling input and below 0 for a rising one, and the repair margin of 10 ps
applies to every endpoint alike, so neither explains why links on one net
pass and links across nets fail.

2 Fix
=====

flow/scan_restitch.tcl is sourced by flow/cts_finish.tcl once the tree
stands and before port buffers, memory clocks and repair. It walks each
clock's tree depth first from its port, takes the flops of a net together,
each the nearest to the one before, then the subtrees, each the one whose
flops lie nearest to the last flop taken. The clk order is cut into seven
equal chains, as before, and chain 7 takes the cfg_clk order. The chains
keep their lengths, ports and output gates. The data input of each output
gate is joined again to the new last flop, through a new inverter where the
chain is odd. Placement repair had merged the output inverter of chain 3
with a functional inverter of its old last flop, so the old path to the
gate could not simply be moved. Buffers and inverters that served only the
old links are removed.

The script stops when a scan flop is clocked from neither port (FLW-0975),
when the tree reaches a count of flops other than expected (FLW-0970), and
when a chain has no head, output gate or single data input (FLW-0971 to
FLW-0973). FLW-0972 and FLW-0975 were seen to fail on a tree database with
an output gate renamed and with one flop's clock pin taken off. A first
version of the script, which looked for the output inverters by name,
stopped on the real database with FLW-0973, then a check of the inverter
against the chain's length. The present FLW-0970, FLW-0971 and FLW-0973
were not made to fail.

Log excerpt (layout/logs/asap7/mdet/base/4_1_cts.log, run 21)::

  [INFO FLW-0974] Scan chains in tree order: 9705 links, 6055 across clock nets before, 330 after, 17 buffers removed.
  [INFO RSZ-0046] Found 317 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 614 hold buffers.

In run 19, with the restitch alone, the repair after the tree inserted 856
hold buffers and the one at global route 484. Run 20 added the memory clock
taps (run record "Memory clocks through tap buffers"), and run 21 took both
to the final layout.

3 Hold margin
=============

The repair margin stays at 10 ps past the 8 ps of uncertainty. Run 18 was
repaired to it and signed off at +7.0 ps at FF, so 3 ps went between the
flow's estimates and extraction (0.2 ps in run 21). Run 22 repaired the
tree of run 21 to 5 ps instead, from the same placement. It inserted 570
hold buffers after the tree and 698 at global route, 1,268 in all against
1,230 at 10 ps, with setup at global route +21.9 ps against +22.2 ps.
Below 10 ps the repair pads the ends that meet hold narrowly on its own
account, 902 of them in run 22.

A lower margin therefore saves no buffers and leaves less at sign-off.

4 Results of run 21
===================

Run 21 is ``make final`` with the restitch and the memory clock taps, then
the sign-off command's slack and electrical groups (``--only
slack,electrical``, build folder so_flow1). Both passed, 36 of 36 and 13 of
13 items. The hold buffers of each final database are counted below by
scripts/hold_report.tcl, by the pins behind their chains.

==========================  ==============  ==============
Figure                      Run 18          Run 21
==========================  ==============  ==============
Hold buffers, after tree    2,858           614
Hold buffers, global route  1,228           616
Hold buffers, final         4,086           1,230
Behind them: scan inputs    2,774           34
Register data or enable     486             731
Logic                       265             164
Memory inputs               76              27
Hold buffer area            321.1 um2       104.2 um2
==========================  ==============  ==============

The slack items of the sign-off run are given below in ps, beside those of
run 18's whole run.

======  ======  ====================  ================
Mode    Corner  Setup, 18 / 21        Hold, 18 / 21
======  ======  ====================  ================
func    SS      +30.5 / +30.8         +26.0 / +25.9
func    TT      +192.5 / +192.2       +14.9 / +15.3
func    FF      +258.2 / +256.0       +7.0 / +9.8
shift   SS      +483.1 / +485.5       +26.0 / +25.9
shift   TT      no record / +625.1    +14.9 / +15.3
shift   FF      no record / +699.0    +7.0 / +9.8
======  ======  ====================  ================

The worst setup path is still the per-bit minimum into the LLR difference
register of u_llr. The worst hold path at FF is a scan link in the combiner
(ring_b[159] to ring_b[86], +9.8 ps). Register inputs behind a hold chain
rose from 486 to 731. They are functional links, and why more of them
needed buffers after the memory taps changed the upper tree was not
traced.

The other figures of the two layouts are compared below. Cell area counts
logic, buffers and taps without fill or decap, as the floorplan check does.
Power is the flow's own report at SS with the activity that it propagates
from its defaults (6_finish.rpt), not the workload power of the sign-off
command, which was not run.

=================================  ================  ================
Figure                             Run 18            Run 21
=================================  ================  ================
Cells without fill                 50,575            47,608
Cell area                          7,708 um2         7,484 um2
Placeable utilization, routed      51.0%             49.5%
SLVT share                         4.7%              5.1%
Power, flow report at SS           150.4 mW          152.9 mW
Of it, hold buffers                1.61 mW           0.51 mW
Power, activity 0.1 on every net   87.4 mW           87.2 mW
Wire length, detailed route        386,006 um        368,112 um
Overflow at global route           2 on M6           1 on M6
Router violations                  0                 0
Worst slew, SS (limit 320 ps)      no record         204.3 ps
Worst load, FF (limit 23.04 fF)    no record         8.8 fF
Static drop, flow report, VDD      2.73%             2.99%
Static drop, flow report, VSS      2.32%             2.44%
=================================  ================  ================

The flow's power report reads 2.5 mW more, although the hold buffers draw
1.1 mW less and the extracted capacitance fell in every unit. With an
activity of 0.1 set on every net the layout draws 0.2 mW less, so the rise
comes from the activity that the report propagates through the logic that
repair rebuilt, in u_llr (+1.6 mW) and in the search units and the combiner
(+2.1 mW). The cause inside that propagation was not traced. The flow's
static drop follows the power: its worst point lies in the combiner in both
runs (x = 112 to 122 um, y = 68 to 73 um).

make flow-check passes on run 21's routed database, with eight chains of
1,378 to 1,379 flops on clk and 63 on cfg_clk and the eight synchronizer
flops off the chains. make scan-sim on the final netlist shifted all eight
chains (``scan_shift: 8 passed, 0 failed``), and make reset-sim on it
passed (``reset: 4 passed, 0 failed``). The router reported no antenna
violation.

5 Not checked
=============

* The whole sign-off run was not made. Of its groups only slack and
  electrical ran. Clocks, antenna, ir, power, drc, lvs and the rest were
  not run on run 21.
* The sign-off drop was not measured. The flow's own analysis rose from
  2.73% to 2.99% on VDD, close to the limit of 3%, while sign-off read
  1.69% on run 18, whose flow analysis read 2.73%. The sign-off figure for
  run 21 is expected near 1.9% by that ratio, which is no measurement.
* The equivalence proof runs on the placed netlist, which this change does
  not touch. The routed netlist was not proved.
* The workload power was not measured.

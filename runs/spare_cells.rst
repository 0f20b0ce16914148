.. ==========================================================================
.. spare_cells.rst
.. Spare-cell fabric on both revisions, runs 32 and D10
.. ==========================================================================

=====================================
Spare-cell fabric, runs 32 and D10
=====================================

1 Change
========

A metal-only fix needs spare gates and flops already in the layout. The
fabric is added by flow/spares.tcl, sourced after global placement
(POST_GLOBAL_PLACE_TCL in flow/config.mk), ahead of repair, the region
hook and legalisation. It places 122 clusters of ten or eleven LVT cells on
a grid of 16.2 um, halved in the south strip under the west columns, as
the specification describes in its section on spare cells. Gates, tie
cells and tie nets are dont_touch. The flops are not, and their clock pins
are on the clk or cfg_clk port net, so that the tree builder gives them
leaves.

The flow check gained a section on the spares (complete clusters,
dont_touch, inputs on the tie net, flop clocks and tie, no flop on a
chain). The floorplan check reported every spare flop as a plain flop
outside the chains (133 faults on the first placed layout) and now accepts
a plain flop only under a spare's name with D on a tie cell and its output
free. The chain tracer for the scan simulation and the equivalence set-up
needed no change, since both proofs and the chain trace passed with the
spares present.

2 Runs
======

The trials used a copy of release 1.0's build folder, with 4 threads.
Synthesis and the floorplan ran again, because the thread count is part of
their stamps, and both gave files byte for byte equal to release 1.0's.
Placement, the clock tree, routing and the final step then ran with the
fabric. Run 32 is the base built again with the kept fabric in its own
build folder at 6 threads, from the floorplan on, and gave the same
figures (worst setup slack +19.99 ps in the final report, 2,083 hold
buffers). A first fabric of 125 clusters let three points pushed off the
west columns land next to clusters of the strip. The rule that drops a
moved point within half the local pitch of another cluster was added, and
the runs below are those of the kept fabric of 122 clusters.

The placement log gives the fabric's summary::

  [INFO FLW-0969] Spare dff_clk  122 cells,   35.58 um2.
  [INFO FLW-0969] Spare dff_cfg    8 cells,    2.33 um2.
  [INFO FLW-0969] Spare cells: 1228 in 122 clusters (8 in the register-port corner), 13 grid points moved, 27 dropped.
  [INFO FLW-0969] Spare area 128.6 um2, 1.01% of 12674 um2 of standard cells; farthest placeable point 15.0 um from a cluster.
  [INFO FLW-0969] Placeable utilization 49.22% before the spares, 49.72% after (25748 um2 placeable).

Every check passed on the placed and on the routed layout: the flow and
floorplan checks, the equivalence proofs of the placed and the routed
netlist against the RTL, and the scan shift simulation of all eight chains
on both netlists. The stitch after the tree kept the chain lengths (2,264
or 2,265 flops on clk, 63 on cfg_clk) and took no spare flop.

3 Results
=========

The table below compares the routed base of release 1.0 (run 31) with the
base laid out with the fabric (run 32). Timing is that of the final report, with
extracted wires. Clock arrivals are taken at the registers at SS with
extracted wires, spares left out.

=====================================  ================  ================
Figure                                 Release 1.0       With spares
=====================================  ================  ================
Spare cells                            none              1,228 in 122
                                                         clusters
Cell area, placed                      12,696 um2        12,824 um2
Placeable utilization, placed          49.3%             49.8%
Cell area, routed                      13,077 um2        13,161 um2
Placeable utilization, routed          50.8%             51.1%
Cells, routed (without fill)           86,086            86,870
SLVT cells                             11.4%             11.6%
Worst setup slack, SS                  +23.3 ps          +20.0 ps
Total negative slack                   0                 0
Worst hold slack, FF                   +9.7 ps           +9.1 ps
Hold buffers (tree step, route step)   1,192 and 1,055   964 and 1,119
Clock arrival spread, clk              24.1 ps           30.5 ps
Mean clock arrival, cfg_clk            98.3 ps           111.0 ps
Clock tree wire of cfg_clk             91 um             163 um
Pins over the slew limit               1                 1
Routing markers left                   0                 0
Power at SS                            0.260 W           0.261 W
IR drop on VDD                         2.56%             2.72%
=====================================  ================  ================

The fabric costs 0.3 points of utilization and leaves the placed timing
as it was (worst slack -33.8 ps before and -33.6 ps after, before the
tree). No timing path runs through a spare. The cost lies in the clock
trees. The 122 clk leaves stand where few registers do, and the spread of
clk arrivals rose by about 6 ps. The 8 cfg_clk flops spread over the
whole corner, up to 10 um north and east of the registers that the cfg_clk
tree drove directly before, and that tree doubled its wire and took 13 ps
more latency. Setup lost 3 ps and
hold 0.6 ps against release 1.0, and both stay met.

These figures move with any change of the trees. The first fabric of 125
clusters, with the same cells, ended at +5.4 ps of setup and +8.7 ps of
hold, with six pins of the cfg_clk tree at 71.4 ps against the 70 ps slew
limit, so a difference of a few ps to about 18 ps belongs to the noise of
the flow rather than to the spares.

4 Checks on broken layouts
==========================

Each changed check was run on copies of the placed layout broken in one
way. The lines below are those that the checks printed.

A spare flop spliced into chain 3, with D on the previous flop's output
and its output on the next flop's scan input::

  FAULT spare: spare_12_06_dff_clk has D off the tie net of spare_12_06
  FAULT spare: spare_12_06_dff_clk is in a scan chain, at u_combiner.capture_valid$_SDFF_PP0_/SI, u_combiner.g_lane_b[1].queue_b[16]$_DFF_P_/QN
  check_flow: FAIL, 3 faults
  FAULT scan: chain 3 does not reach scan_out[3]
  FAULT scan: spare_12_06_dff_clk (DFFHQNx1_ASAP7_75t_L) is no scan flop
  check_floorplan: FAIL, 612 faults

The chain tracer of the scan simulation rejects the netlist of the same
layout without a change::

  scan_chains: spare_in_chain.v: chain 3: no scan input or scan_out[3] after u_combiner.g_lane_b[1].queue_b[16]$_DFF_P_

A cluster without its AO22x1::

  FAULT spare: spare_10_04 has no ao22
  check_flow: FAIL, 2 faults

A gate and the AOI21's tie net freed from dont_touch, the AOI21's B input
disconnected, and another cluster's flop set dont_touch::

  FAULT spare: spare_20_12_nand2 is not dont_touch
  FAULT spare: spare_20_12_aoi21/B is not on the tie net of spare_20_12
  FAULT spare: spare_22_16_dff_clk is dont_touch, which bars its clock leaf
  check_flow: FAIL, 5 faults

Release 1.0's placed layout, which has no fabric, and the placed DEF, which
does not keep dont_touch::

  FAULT spare: the design has no spare cells
  FAULT spare: dont_touch of the spares cannot be read from a DEF

The existing broken layouts of make flow-check-faults were all rejected as
before. The case without output delays stops the flow check on the timer's
lookup of the port out_data[0] rather than reporting it unconstrained. It
does the same with release 1.0's check on release 1.0's layout, so it does
not come from this change.

5 Sign-off and the drop
=======================

The base with spares (run 32) and the drop with spares (run D10) went
through the whole sign-off run with SIGNOFF PASS (runs/release_1_1.rst,
section 2). The drop's placement takes the fabric through the shared flow
settings, 122 clusters as on the base, and routed at 52.8% by the floorplan
check. The flow check now takes the list of spares that an ECO used, so
that the ECO layouts pass it with those spares driving logic.

The drop's older ECO route from the base's routed DEF (``DROP_MODE=eco``)
reads the spares without dont_touch and its sweep of dead logic would
remove every spare gate and tie cell, whose outputs drive nothing. Release
1.1 does not use that route, and it was not run with the fabric.

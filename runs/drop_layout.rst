.. ==========================================================================
.. drop_layout.rst
.. Runs D2, D3 and D5: layouts of the final drop
.. ==========================================================================

================================================
Runs D2, D3 and D5: layouts of the final drop
================================================

Runs D2 and D3 tried both options on the window base (sections 1 to 4).
The logic is now placed again on the base's floorplan, and run D5 made the
drop's layout that way on the base with the exact children (sections 5 to
7).

1 Start
=======

Both trials start from the base's routed DEF of commit 83055d0, the RTL
freeze with the second review's fixes, as the base's flow wrote it
(``build/mdet/base/final/mdet.def``), and from the drop's netlist of run D1.
They ran with 4 threads, on flow/drop_layout.tcl of this branch. The outline,
rows, tracks, pins, macros, keep-outs and grid are read from that DEF and
never placed again. The script checks at its end that the 413 shapes of
macros, pins, keep-outs and outline and the 96,506 shapes of the grid are
those of the DEF.

2 Run D2: logic placed again on the base's floorplan
====================================================

``make final VARIANT=drop`` (``DROP_MODE=replace``) reads the drop's netlist
onto the base's floorplan, builds the fences for the drop's cells, swaps the
flops for scan flops and puts in the taps, then runs the stock steps from
placement to GDS with the project's hooks.

The first attempt routed signals on M8, M9 and the pad layer, and the final
report stopped on extraction::

  [ERROR RCX-0573] Net clknet_leaf_12_clk has metal on layer Pad, for which
  the extraction rules have no tables.

A DEF carries no routing layers, and the stock floorplan step, which sets
them, did not run. The script now sets the signal and clock layers, the
global routing adjustment and the cells that repair may not use from
flow/config.mk, repairs the tie cells' fanout and makes the stock floorplan
step's first timing repair. The second attempt reached GDS. Its figures are
given below beside the base's run 17, from the flow's own reports at the
slow corner (setup) and the worst corner (hold), not from a sign-off run.

=================================  ==================  ==================
Figure                             Base, run 17        Drop, run D2
=================================  ==================  ==================
Worst setup slack, flow            +30.5 ps sign-off   +19.8 ps
Total negative slack               0                   0
Worst hold slack, flow             +7.0 ps sign-off    +8.5 ps
Global route overflow              2 on M6             4 (1 horizontal)
Router markers after detailed      0                   0
route
Cells, logic, buffers and taps     50,575              52,121
Cell area                          7,648 um2           8,026 um2
Placeable utilization              51.0%               53.1%
Macros as in the base              all                 20 of 20
=================================  ==================  ==================

The floorplan check and the flow check passed on the routed drop
(``make flow-check VARIANT=drop``)::

  placeable utilization: 53.1% (at most 55.5%)
  macros as in the base: 20 of 20
  check_floorplan: PASS

The equivalence check proved the drop's placed netlist equal to the drop's
RTL (``make equivalence VARIANT=drop``)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free

The placed layout had a worst slack of +10.9 ps under ideal clocks, and the
stock steps from placement to the final report took 3 minutes 10 seconds.
The latest path of the routed drop runs inside u_combiner, as in the base,
and not through the new scale lanes.

3 Run D3: ECO of the drop's logic into the routed base
======================================================

``make eco VARIANT=drop DROP_MODE=eco BUILD_DIR=build/mdet/drop-eco`` reads
the base's routed DEF whole and runs flow/drop_eco.tcl on it. The first
attempt compared the two netlists cone by cone everywhere and found 7,913
of 22,206 cell inputs changed, 5,400 of them outside u_llr, because
synthesis shapes the logic of unchanged units anew for the drop's timing.
It was stopped. The script now takes a cone from the drop's netlist only
where the drop changes the function, which its log gives as::

  [INFO FLW-0985] ECO: 4322 of 22206 cell inputs and ports changed, 896
  registers and gates added, 532 removed.
  [INFO FLW-0989] ECO: 11380 cells without loads removed.
  [INFO FLW-0990] ECO: 22709 nets routed again.

The chains were stitched again with 1,430 flops in each clk chain and 63 in
the cfg_clk chain. The legaliser moved 5,548 new cells by more than 12 rows,
since the old cells stay locked. Repair resized 17,482 cells and inserted
2,523 buffers, although the old cells were marked not to be touched, and
left setup misses. The detailed route did not close::

  [INFO DRT-0199]   Number of violations = 379033.
  [INFO DRT-9984] Why: 53275 nets met in far more places than rounds can
  part.

That attempt took 23 minutes in the router and still passed as a step,
because the script read no marker count. It now writes the router's
markers and stops on any (FLW-0991), and routes the base globally before
the incremental global route, as a DEF carries wires but no guides. The
third attempt with these changes was ended by a termination signal after
3 minutes of detailed routing, before any marker count, and was not
repeated.

4 Open
======

The ECO option has not produced a routed layout. Its netlist was not
proved against the drop's RTL, and its timing was not judged. The replace
option's layout of run D2 went through the flow's reports, the floorplan
and flow checks, the placed netlist's equivalence proof and the sign-off's
bench (16 of 16 items) and frozen (3 of 3 items: pins, pin order and
outline) groups, and through no other sign-off group. The choice between
the two options is open.

5 Decision
==========

The drop is laid out by placing its logic again on the base's floorplan
(``DROP_MODE=replace``). The ECO trial of run D3 did not route clean, and
its repair resized 17,482 cells of a base whose cells were marked not to be
touched, so the routed base would not have been kept in any case. The
replace option reached GDS with no router marker in run D2 and again in
run D5. The ECO option stays in flow/drop_layout.tcl but made no layout of
record.

6 Run D5: the drop on the exact-children base
=============================================

6.1 Start
---------

The base's build of commit f60c044, routed on the outline of 242.352 x
151.47 um, was copied with its stamps into this build folder as
``build/mdet/base``, and its routed DEF was the start. The drop's netlist is
that of run D4. ``make final VARIANT=drop THREADS=6`` ran
flow/drop_layout.tcl and then the stock steps from placement to GDS, with the
base's hooks, among them the chain restitch in tree order and the memory
clock taps. No script was changed for the new outline: flow/floorplan.tcl of
the base put the FIFO under the east columns and u_llr from the sequencer to
the FIFO pins, and each macro where the DEF had it. The floorplan log gives::

  [INFO FLW-0911] Region llr: (60.96 7.56) (199.29 33.36), 10663 cells, fill 43%.
  [INFO FLW-0920] Scan swap: 16275 flops replaced, 8 synchronizer flops kept.
  [INFO FLW-0983] Drop layout (replace): 417 macro, pin and keep-out shapes and
  158516 grid shapes as in the base.

The clock tree step stitched the chains again in tree order (16,267 links,
560 across clock nets after, from 10,056), and moved the memory clock taps
in six passes, against three for the base. The memories are clocked from
24.6 ps before to 25.5 ps after their targets, where the base's lie from
11.9 ps before to 17.2 ps after. The steps took 7 minutes 47 seconds.

6.2 Figures
-----------

The flow's figures of the drop are given below beside those of the base's
build of the same commit, from the final report of each (setup at the slow
corner, hold the worst of both corners), the clock tree report and the
floorplan check.

=================================  ==================  ==================
Figure                             Base, f60c044       Drop, run D5
=================================  ==================  ==================
Worst setup slack, flow            +23.3 ps            +14.4 ps
Total negative slack               0                   0
Worst hold slack, flow             +9.7 ps             +8.6 ps
Global route overflow, final       2                   0
Router markers after detailed      0                   0
route
Cells, logic, buffers and taps     86,086              89,100
Timing repair buffers              4,545               5,652
Cell area                          13,077 um2          13,461 um2
Placeable utilization              50.8%               52.3%
clk insertion delay at SS, mean    298.1 ps            299.0 ps
Macros as in the base              all                 20 of 20
=================================  ==================  ==================

The sign-off command's frozen, slack and electrical groups were run on the
drop (``signoff run signoff/mdet.toml -D variant=drop --only
frozen,slack,electrical -j 4``, 16 minutes 29 seconds)::

  PASS  frozen       3 of 3 items passed, 284 s
  PASS  electrical   13 of 13 items passed, 978 s
  PASS  slack        36 of 36 items passed, 983 s
  figures: period_ns=0.943 setup_slack_ns=0.020744 hold_slack_ns=0.008181
  SIGNOFF PARTIAL mdet-drop (not signed off): 3 passed

The worst setup slack, +20.7 ps, is at SS in the functional mode, and the
worst hold slack, +8.2 ps, at FF. Against the base's DEF the frozen check
counts 16,069 cells added, 13,055 removed and 41,835 resized, and 103,056
nets routed again, while pins, pin order and outline are kept.

6.3 Checks
----------

The flow check and the floorplan check passed on the routed drop
(``make flow-check VARIANT=drop`` on its 6_final.odb)::

  macros as in the base: 20 of 20
  placeable utilization: 52.3% (at most 55.5%)
  check_flow: PASS
  check_floorplan: PASS

The equivalence check proved the drop's placed netlist equal to the drop's
RTL (``make equivalence VARIANT=drop``, 58 s)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free

The floorplan check of the drop's placed layout, which still has its
fences, failed with three faults::

  FAULT region: search_a lies outside its row
  FAULT region: combiner lies outside its row
  FAULT region: search_b lies outside its row

The base's placed layout of the same commit fails with the same three
faults (``make flow-check``). The check takes the strip's top at the lowest
memory's edge (35.52 um), while flow/floorplan.tcl starts the middle row at
34.44 um, above the columns' keep-out. The fault comes from the base's
outline, and this run does not change the check. The placed drop's llr
region holds 1,737 um2 of cells in 3,569 um2 (48.7%), and the check asks no
further room of it (``LLR_MORE_CELLS=0``).

7 Not run
=========

The scan shift simulation of the drop's routed netlist shifted all 8 chains
(16,275 of 16,275 scan flops, 2,316 on each clk chain and 63 on the cfg_clk
chain), and its four-state reset simulation passed 4 of 4 outputs, as did
that of the drop's RTL. The whole sign-off run, the hold report, the
hand-off views and the layout picture were not made for run D5. The sign-off figures of the base on this outline
are not given here, since its whole run was not made in this build.

.. ==========================================================================
.. drop_layout.rst
.. Runs D2 and D3: layout trials of the final drop
.. ==========================================================================

==========================================
Runs D2 and D3: layout trials of the drop
==========================================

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

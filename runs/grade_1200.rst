.. ==========================================================================
.. grade_1200.rst
.. The 1.2 GHz grade: deciding runs G1 to G8
.. ==========================================================================

==============================================
The 1.2 GHz grade, deciding runs G1 to G8
==============================================

1 Aim and starting point
========================

The grade lays out both shipping revisions of release 1.1 (the base and
the final drop, each with the register-port fix in its RTL) anew at a clk
period of 833 ps at the slow corner, with release 1.1's uncertainty,
derates, corners, port budgets, outline, pins and spare fabric
(constraints/mdet1200, flow/mdet1200.mk, signoff/mdet1200.toml). At 943 ps
release 1.1 signed off at +26.2 ps (base, run 34) and +22.5 ps (drop, run
D12) at the slow corner, so the grade needs about 110 ps more on its worst
paths, and its base has about 100 um2 left below the floorplan check's
utilization ceiling of 51.5%.

All runs below used 6 threads. Slacks are at the slow corner in the
functional mode. Two sources are given:

* *flow*: the worst slack that the flow reports after global route
  (reports/5_global_route.rpt), on global-route estimates;
* *groups*: ``make path-groups`` (scripts/path_groups.tcl) on the saved
  database, with the project's wire values estimated from placement and,
  after the clock tree, propagated clocks. It gives the four port paths
  and, for every register or memory end, its worst path grouped by the
  units and kinds at its two ends (an end fed by several groups counts in
  the worst one).

Utilization and the SLVT share are the floorplan check's
(scripts/check_floorplan.tcl) on the global-route database; the ceilings
are 51.5% for the base and 55.5% for the drop.

2 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 10 10 10 10

   * - Run
     - Change
     - Layout
     - Flow WNS, ps
     - Utilization
     - SLVT share
     - Hold buffers
   * - G1
     - Release 1.1's netlists, synthesized at 943 ps, no RTL change, placed and repaired at 833 ps
     - base
     - +1.4
     - 51.8%
     - 20.2%
     - 2,256
   * - G1
     - The same
     - drop
     - -38.1
     - 53.7%
     - 23.4%
     - 2,501
   * - G2
     - Synthesized at 833 ps, medium effort
     - base
     - +11.1
     - 52.4%
     - 17.2%
     - 2,449
   * - G2
     - The same
     - drop
     - +3.5
     - 54.0%
     - 19.4%
     - n/a
   * - G3
     - G1's base, sizing limited to cells of no larger area
     - base
     - -2.5
     - 52.3%
     - 22.9%
     - 2,796
   * - G4
     - G1's base with the flush's synchronizers off the chains, then an area recovery step after global route
     - base
     - -12.3
     - 51.9%
     - 19.0%
     - 2,274
   * - G4
     - G2's drop with the flush's synchronizers off the chains
     - drop
     - -13.9
     - 54.5%
     - 20.2%
     - 3,106
   * - G5
     - Synthesized at 833 ps, high effort, synchronizers off the chains
     - base
     - +15.3
     - 51.7%
     - 17.5%
     - 2,553
   * - G5
     - The same
     - drop
     - -2.1
     - 53.6%
     - 18.1%
     - 2,342
   * - G6
     - G5's base with a hold margin of 5 ps in place of 10 ps (a side run at 7 ps: +11.5 ps, 51.6%, 2,466)
     - base
     - +9.8
     - 51.4%
     - 16.9%
     - 2,293
   * - G7
     - G5's drop with a setup margin of 15 ps
     - drop
     - -5.5
     - 53.7%
     - 19.0%
     - 2,273
   * - G8
     - G6's base and G5's drop routed and finished, timed by the sign-off command's slack check
     - both
     - section 3.5
     - 
     - 
     - 

The hold buffers are those that the repairs after the clock tree and after
global route inserted. n/a: that run's database was built again in G4
before it was counted.

3 What each run decided
=======================

3.1 G1: release 1.1's netlists at 833 ps
----------------------------------------

Release 1.1's netlists (synthesis at 943 ps, no RTL change) were placed,
given a clock tree and routed globally under the grade's constraints. The
base's flow still swapped the flush's synchronizer flops into the chains
here (found in G2). The path groups before any setup repair (the placed
database, ideal clocks) and after the repairs of the clock tree and global
route (propagated clocks) are, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Base, placed
     - Base, after global route
     - Drop, placed
     - Drop, after global route
   * - out_ready (port)
     - -119.6
     - -4.1
     - -17.7
     - -17.3
   * - in_ready (port)
     - +150.7
     - +70.2
     - +186.5
     - +110.1
   * - in_data (port)
     - +314.6
     - +93.2
     - +313.2
     - +102.2
   * - out_data (port)
     - +124.2
     - +80.2
     - +156.9
     - +105.2
   * - u_search_a.u_level2 (sorter list update)
     - -109.0
     - +4.0
     - -86.9
     - -36.6
   * - u_search_b.u_level2 (sorter list update)
     - -96.2
     - +4.1
     - -87.9
     - -32.5
   * - LLR per-bit minimum (u_llr.u_minimum to u_llr.u_scale; in the drop to u_llr)
     - -1.9
     - +2.6
     - -43.7
     - -22.1
   * - The drop's scale lanes (u_sequencer to u_llr)
     - n/a
     - n/a
     - -105.9
     - -38.5
   * - Combiner (u_combiner and u_combiner.u_lane)
     - -75.6
     - +1.3
     - -74.1
     - -21.0
   * - Record registers (u_input_buffer)
     - -87.7
     - n/a
     - n/a
     - n/a
   * - SRAM reads (ends whose worst path starts at a memory)
     - n/a
     - n/a
     - n/a
     - +505.7

n/a: no group of that kind among the ends of that layout, or, for the
SRAM reads, every end that a memory feeds has a worse path from a
register. The SRAM writes (paths into the memories) keep +121.7 ps or more.

The base came within 1.4 ps after global route, but at 51.8%, over its
ceiling by about 78 um2; the drop missed by 38.1 ps, mostly on its scale
lanes (the noise scale chosen by the stream order in u_sequencer's last
stage, then the multiplication in u_llr) and on both sorter loops.
out_ready misses by 4.1 ps in the base and 17.3 ps in the drop, against
the review's estimate of 28 ps and 14 ps (design review, finding G4); it
ends at the output queue's clock-gate enables, whose clock arrives about
160 ps ahead of the mean arrival that the port budget counts from.

3.2 G2: synthesis at 833 ps
---------------------------

Synthesis at the grade's period left both layouts faster (+11.1 ps and
+3.5 ps) but larger: 225 um2 more in the base's netlist, and 52.4% after
global route. Its floorplan check also found the register-port fix's
flush synchronizers (u_reg_port.u_flush_sync and u_flush_done_sync) on
the scan chains, because release 1.1's scan swap lists only release 1.0's
synchronizers: release 1.1 built the fix as a metal-only ECO on spare
flops, which stay off the chains. flow/mdet1200_scan_swap.tcl, the grade's
post-floorplan hook, runs release 1.1's swap and puts those four flops back
to plain flops, so that they stay off the chains; release 1.1's hook and
its layouts are unchanged.

3.3 G3 and G4: area-free repair, rejected
-----------------------------------------

G3 limited sizing to cells no larger than the present one, so that repair
would use threshold swaps: it buffered instead, and came out slower and
larger (-2.5 ps, 52.3%). G4 ran G1's base again with the flush's
synchronizers off the chains: the placement came out otherwise, at
-12.3 ps, and a step that gives spare slack back for area after global
route changed no cell with the slack negative. The drop of G2, run again
with the synchronizers off the chains, fell from +3.5 ps to -13.9 ps: a
change of four flops moves these layouts by some 15 ps, so a setting is
judged here by a gain well beyond that.

3.4 G5 and G6: synthesis at high effort, hold margin
----------------------------------------------------

Synthesis at high effort (tools/synth_mdet1200.tcl) builds at high and
medium effort and keeps the better: it gave the base 17,810 um2 against
17,991 um2 at medium effort, and 15.3 ps after global route, but 51.7%
(13,301 um2), 41 um2 over the ceiling. Its hold buffers took 2,553 cells and
212.6 um2 after global route, against 2,083 in release 1.1's base: the SLVT
cells that setup repair uses on short paths too speed them up at the fast
corner. Release 1.1's layouts held 8.7 ps or more of hold slack at
sign-off from a repair margin of 10 ps, so G6 gave the base a margin of
5 ps (flow/mdet1200.mk): 2,293 hold buffers, 51.4% (13,241 um2) and
+9.8 ps. A side run at 7 ps gave +11.5 ps but 51.6%. The drop has about
490 um2 below its ceiling and keeps release 1.1's margin of 10 ps.

3.5 G7 and G8: the drop, and both at sign-off
---------------------------------------------

G7 asked repair for 15 ps of setup margin in the drop, which has the area
for it: -5.5 ps after global route against -2.1 ps, within the spread of
G4, so it was not kept. Its worst group was the scale lanes
(u_sequencer to u_llr, -3.2 ps by the groups), then the sorter loops with
8 ps and more.

G8 routed G6's base and G5's drop and timed each with the sign-off
command's slack check alone (``signoff run signoff/mdet1200.toml --only
slack``, folders build/signoff/try-s2 and try-hdrop), which extracts the
routed layout at each corner:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Base (G6)
     - Drop (G5)
   * - Setup, func, SS
     - +12.1 ps, u_llr per-bit minimum to u_llr.g_scale difference
     - +9.4 ps, u_sequencer.stage_order to u_llr.g_column held (scale lane)
   * - Hold, func, FF
     - +7.5 ps
     - +9.9 ps

Both met at sign-off, each gaining some 10 ps on its global-route
estimate as release 1.1's layouts did (+12.6 ps after global route and
+26.2 ps at sign-off in the base of run 34). With these settings neither
revision needs an RTL change: the output queue's out_ready, which G4 of
the design review expected to miss, kept +13.4 ps in G5's base and
+0.3 ps in G5's drop by the groups after global route, and the port
budgets at sign-off are in the sign-off runs' records. The settings of G6
(base) and G5 (drop) are those committed, and ``make VARIANT=grade-base
final`` built G6's DEF again byte for byte (SHA-256 52657afd3e45...).

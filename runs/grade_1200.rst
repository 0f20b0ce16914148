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

4 Sign-off runs G9 to G12
=========================

4.1 Record runs, G9 and G10
---------------------------

The layouts of G6 (base) and G5 (drop), built again by ``make
VARIANT=grade-base final`` and ``VARIANT=grade-drop final`` in the working
tree to the same DEFs, byte for byte, were signed off with ``--record``,
which writes their figures into runs/signoff.csv for the record check of
later runs.

* The two whole runs started side by side at 7 jobs each. 12 minutes in,
  with the hand-off views of both grade revisions being written beside
  them, the machine's 47 GB ran out and the base's run was killed (its
  main process held 8.8 GB). Every check that it had finished passed: lock,
  design, size, structure, grid, frozen, equiv, crossings and lvs.
* G10, the drop's whole run, went on and ended, after 71 minutes,
  ``SIGNOFF FAIL mdet1200-drop (not signed off): 28 passed; failed:
  gatesim``: the bench's regmap run failed on the synthesized netlist from
  seed 1 and from all ones, and on the routed netlist from seed 2 (section
  4.3). Every other check passed; it wrote the drop's record.
* G9, the base, then ran the checks whose figures the record holds
  (``--only bench,placement,exceptions,slack,power,size,constrained,
  routing,sdc --record``, 4 jobs, beside the end of G10): 9 passed, record
  written; and gatesim alone (``--only gatesim``), which failed as the
  drop's did, on the same runs, starts and boundaries.

======================  ============================  ============================
Figure                  Base (G9)                     Drop (G10)
======================  ============================  ============================
Setup func SS/TT/FF     +12.1 / +136.8 / +186.8 ps    +9.4 / +129.2 / +180.3 ps
Setup shift SS/TT/FF    +305.6 / +464.5 / +553.0 ps   +404.4 / +525.2 / +589.9 ps
Hold func SS/TT/FF      +25.3 / +15.1 / +7.5 ps       +28.3 / +15.6 / +9.9 ps
Power (workload, TT)    147.6 mW                      148.6 mW
IR drop VDD / VSS       not run in G9                 1.93% / 2.14%
Synthesized cells       75,344                        77,184
Cell area (sign-off)    13,151 um2                    13,701 um2
Latency; throughput     126; 32 cycles                130; 32 cycles
======================  ============================  ============================

In shift mode the worst path is the register port's crossing, whose bound
is one functional clk period, 833 ps in the grade.

4.2 Two whole runs side by side
-------------------------------

Two whole runs at 7 jobs each, beside the writing of the hand-off views,
took more than the machine's 47 GB (section 4.1); a whole run at 7 jobs
beside a partial one at 4 jobs did not. ``make
signoff`` therefore runs the grade's two one at a time unless
``GRADE_SIDE_BY_SIDE=1``, and ``GRADE_JOBS`` sets their jobs.

4.3 The bench's regmap run on the grade
---------------------------------------

The regmap run of the locked bench measures, for a register read and then
for a clearing write of SUBCARRIERS_OUT, the first clk cycle after the
access at which a beat no longer counts in the read, or survives the
clear, and fails if the clear's boundary lies after the read's. On the
grade's RTL in the simulator, from random two-state starts, it gave:

==========  ============  =================================================
Period      Starts        Read and clear boundaries
==========  ============  =================================================
943 ps      seeds 1 to 6  +9 and +9 in all six
833 ps      seeds 1 to 6  +11 and +11 in four; +10 and +11 (fail) in seeds
                          3 and 4
840 ps      seeds 3, 4    +10 and +10
880 ps      seeds 3, 4    +10 and +10
==========  ============  =================================================

and the sign-off command's gate-level runs gave the same failure on both
revisions' netlists. So at 833 ps the boundary that the bench measures
moves by one cycle between the two sweeps of one run, which at 943 ps it
does not. The bench aligns each access to a cfg_clk falling edge at a set
phase against clk, which at 833 ps and cfg_clk's 5 ns lies within 60 ps of
a clk falling edge, the edge on which it counts the beat's cycle, and
drifts by only 2 ps a cfg_clk cycle. ``make regmap-trace
VARIANT=grade-drop REGMAP_SEED=3`` runs the failing start again with a dump
and reads each swept access from it (scripts/regmap_trace.py): every one
of the 65 accesses took the same 11 clk rising edges from the rise of
reg_req to the core's synchronized request, while reg_req rose 0 to 9 ps
before a clk falling edge in 14 trials, 3 to 8 ps after one in 7, and 17
to 60 ps from one in the other 44. The bench counts the beat's offset from the first clk falling edge
after reg_req, and the access's clk rising edges are the same in both
cases, so a beat at one offset lands one clk cycle earlier against the
access when reg_req rose just before the falling edge. The two sweeps of
one run meet these cases at different offsets, and their boundaries then
differ by one cycle. The access does not move; the bench's count does.
The script fails on a bad input, the dump with one synchronized request
removed (latencies of 11 and 149 edges). The bench is the specification's and
is locked, so the run stays in and is listed as open (signoff/pending),
and neither grade revision is signed off while it is.

4.4 The clean call, G11 and G12
-------------------------------

``make signoff SIGNOFF_SET=grade GRADE_SIDE_BY_SIDE=1 GRADE_JOBS=4`` ran
from a clean clone of commit fac44c7 beside the locked limits, with an
empty build folder. It built release 1.1's pre-ECO base and drop from
synthesis and checked their DEFs against release 1.1's sums (``make
release-1.1-check``), then built both grade revisions side by side from
synthesis, ran the project's own checks on each, and signed each off in a
whole run of 4 jobs beside the other's.

Two earlier calls stopped before their whole runs. In the first, from
commit a2f2954, the flow's make ran its step goals at once under the
parallel call, so the base's floorplan step started before its netlist
was read and the drop's fill step before its routing had ended; since
commit fac44c7 the flow's make runs one job at a time. The second, from
fac44c7, stopped when the machine's disk filled with the files of earlier
trials, which were then removed. Both had passed the check of release
1.1's DEFs.

The clean call exited 0 after 1 hour 52 minutes (19:24 to 21:16). Its
release 1.1 DEFs matched release 1.1's sums, and it built the same grade
DEFs, byte for byte, as the working tree's of runs G6 and G5 (SHA-256
52657afd3e45... and a6b9b93afb08...). The project's own checks passed on
both: the flow and floorplan checks (51.4% and 53.6%), the routed
netlists' equivalence proofs against the RTL (EQUIVALENT), scan shift
through all eight chains, the four-state reset runs on RTL and routed
netlist, every run of the bench in the simulator, the full port sweeps,
the crossing stress with its two bad inputs failing, the long counter run,
the hold report, the hand-off views and the early check. The two whole
runs took 85 and 86 minutes side by side:

* G11: ``SIGNOFF OPEN mdet1200-base (not signed off): 29 passed; open:
  gatesim; not applicable: antenna, rebuilt, levels, faults``
* G12: ``SIGNOFF OPEN mdet1200-drop (not signed off): 29 passed; open:
  gatesim; not applicable: antenna, rebuilt, levels, faults``

The open item is the regmap run of section 4.3, on the same starts as in
G9 and G10; the record check passed on both against the figures of G9 and
G10. Their figures are in the README's table of release 1.2. The rtl check
proved 15,871 of 15,930 registers' next states of the base and 15,578 of
16,290 of the drop, and found no difference on the rest in 64 random runs
of 20,000 cycles; the outputs, clocks, resets and macro inputs were proved
in full. The same three mutants survive as on release 1.1's RTL (the
register port's request hold, the counter clear and the search unit's
start).

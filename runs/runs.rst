.. ==========================================================================
.. runs.rst
.. Table of layout runs
.. ==========================================================================

==================
Fermoy-MDET runs
==================

Each run that decided something is listed below, with the stage it reached
and its figures at that stage. Slacks are at the slow corner (setup) and
the fast corner (hold) in the functional mode. Area is the standard-cell
area without the macros. A record of each run stands beside this file.
From run 2 on, the flow's slacks are taken with both corners loaded, hold
as the worst of the two, and the DRC column gives the router's markers
after detailed routing, or the sign-off deck's where a run says so.
runs/signoff.csv is written by the sign-off command (``make signoff
RECORD=--record``) and holds the figures of runs 33 and D11 for the
pre-ECO layouts and of runs E1 and E2 for the ECO layouts; runs 34 and
D12 passed its record check against the first two, and runs E3, E5 and E6
against the others under the release bars. Until runs 33 and D11 its
pre-ECO rows held runs 28 and D6 of release 1.0, against which runs 32
and D10 passed the record check.
Runs of the final drop are numbered D1 on, and the metal-only ECO layouts
of release 1.1 E1, E3 and E5 (base), E2, E4 and E6 (final drop).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - 1
     - First full RTL at M = 8, first floorplan
     - Detailed placement
     - +7.4
     - 0
     - not timed
     - not routed
     - not routed
     - 7,257
     - first_placement.rst
   * - 2
     - Tree built without the memories, which hang on it through buffers;
       targets taken after joining them to the root
     - Clock tree
     - +18.5
     - 0
     - +10.0
     - not routed
     - not routed
     - n/a
     - cts_memory_advance.rst
   * - 3
     - Targets taken before joining; buffers placed by the repair command
     - Clock tree
     - +17.1
     - 0
     - +10.0
     - not routed
     - not routed
     - n/a
     - cts_memory_advance.rst
   * - 4
     - Buffers beside the tree driver, two passes within 20 um (kept)
     - Clock tree
     - +16.7
     - 0
     - +10.0
     - not routed
     - not routed
     - n/a
     - cts_memory_advance.rst
   * - 5
     - BUFx12 and a 120 um reach for the memory buffers (dropped)
     - Clock tree
     - +17.8
     - 0
     - +10.0
     - not routed
     - not routed
     - n/a
     - cts_memory_advance.rst
   * - 6
     - Run 4 taken through global and detailed routing
     - Detailed route
     - +61.5 (global route)
     - 0
     - +10.1
     - 0
     - 318
     - 7,719
     - route_fifo_pins.rst
   * - 7
     - FIFO bank 0 moved 8 nm onto the track phase of bank 1
     - Final
     - +62.2
     - 0
     - +7.9
     - 0
     - 0
     - 7,719
     - route_fifo_pins.rst
   * - 8
     - Run 7 at sign-off: slack, electrical, clocks (quick_1)
     - Sign-off
     - +67.3
     - 0
     - -28.8 (shift)
     - 0
     - not run
     - 7,719
     - scan_ports.rst
   * - 9
     - Chain inputs timed for hold, buffers on the scan ports
     - Final
     - +22.5
     - 0
     - +7.3
     - 0
     - 0
     - 7,698
     - scan_ports.rst
   * - 10
     - Run 9 at sign-off, quick groups (quick_2), then the whole run (full)
     - Sign-off
     - +28.7
     - 0
     - +7.2
     - 0
     - 5,100 deck markers in two rules of the supply grid
     - 7,698
     - signoff_full.rst
   * - 11
     - Frozen outline, 203.472 x 127.170 um; fences laid again; M7 straps
       join M6 to M8
     - Final
     - +24.4
     - 0
     - +8.5
     - 0
     - 0
     - 7,812
     - outline_freeze.rst
   * - 12
     - Memory clock buffers at the memory pins; scan output nets renamed
     - Final
     - +54.7
     - 0
     - +8.9
     - 0
     - 0
     - 7,701
     - outline_freeze.rst
   * - 13
     - Run 12 at sign-off, quick groups (outline_2, outline_drc_2)
     - Sign-off
     - +62.1
     - 0
     - +7.9
     - 0
     - 0 in the judged rules, 55 windows
     - 7,701
     - outline_freeze.rst
   * - 14
     - M5 strap pitch halved to 2.7 um
     - Final
     - +53.2
     - 0
     - +9.2
     - 0
     - 0
     - 7,740
     - outline_freeze.rst
   * - 15
     - Run 14 at sign-off, quick groups (outline_3, outline_drc_3)
     - Sign-off
     - +64.8
     - 0
     - +9.1
     - 0
     - 0 in the judged rules, 55 windows
     - 7,740
     - outline_freeze.rst
   * - 16
     - Run 14 through make signoff, whole sign-off run with --record
     - Sign-off
     - +64.8
     - 0
     - +9.1
     - 0
     - 0
     - 7,679
     - signoff_frozen.rst
   * - 17
     - Second review's fixes (R9, R11 to R13) in the RTL, layout built again
       in the frozen outline, whole sign-off run
     - Sign-off
     - +30.5
     - 0
     - +7.0
     - 2 on M6 at global route
     - 0
     - 7,648
     - review_fixes.rst
   * - 18
     - Run 17's layout, whole sign-off run with the testbench's trial timed
       from a clk edge
     - Sign-off
     - +30.5
     - 0
     - +7.0
     - 2 on M6 at global route
     - 0
     - 7,648
     - review_fixes.rst
   * - 19
     - Scan chains stitched again in clock tree order once the tree is
       built
     - Clock tree
     - +27.3
     - 0
     - +10.0
     - not routed
     - not routed
     - n/a
     - scan_tree_order.rst
   * - 20
     - Memories clocked through tap buffers on earlier tree nets, pin
       buffers sized within the slew aim
     - Clock tree
     - +21.4
     - 0
     - +10.0
     - not routed
     - not routed
     - n/a
     - memory_clock_taps.rst
   * - 21
     - Runs 19 and 20 to the final layout, sign-off slack and electrical
       groups (so_flow1)
     - Sign-off
     - +30.8
     - 0
     - +9.8
     - 1 on M6 at global route
     - 0
     - 7,484 (floorplan check)
     - scan_tree_order.rst
   * - 22
     - Run 21's tree repaired to a hold margin of 5 ps (dropped)
     - Global route
     - +21.9
     - 0
     - +7.1 (clock tree)
     - 0
     - not routed
     - n/a
     - scan_tree_order.rst
   * - 23
     - Pocket east of the FIFO measured on run 21 and left to the output
       stage
     - Final
     - +30.8
     - 0
     - +9.8
     - 1 on M6 at global route
     - 0
     - 7,484 (floorplan check)
     - south_east_pocket.rst
   * - 24
     - Whole sign-off of the window base (run 18's flow) under the
       specification's limits with shift-mode budgets
     - Sign-off
     - +30.5
     - 0
     - +7.0
     - 0
     - 0 (deck, 55 windows)
     - 7,648
     - outline_exact.rst
   * - 25
     - Exact children, first layout on an outline sized from synthesis
       (core 238.464 x 147.42 um), west columns of five
     - Final
     - +19.4 (flow)
     - 0
     - met (flow)
     - 1 at global route
     - 0
     - 13,095 (floorplan check)
     - outline_exact.rst
   * - 26
     - Outline derived from run 25 at 51% and 1.6:1, FIFO under the east
       columns
     - Final
     - +23.3 (flow)
     - 0
     - +9.7 (flow)
     - 2 at global route
     - 0
     - 13,077 (floorplan check)
     - outline_exact.rst
   * - 27
     - Whole sign-off of run 26's layout, rebuilt at 6 threads from a
       clean checkout of commit f60c044
     - Sign-off
     - +28.6
     - 0
     - +8.9
     - 2 at global route
     - 0 (deck)
     - 13,077 (floorplan check)
     - outline_exact.rst
   * - 28
     - Release 1.0, base: run 27's layout rebuilt from a clean checkout of
       commit fe81edc, whole sign-off
     - Sign-off
     - +28.6
     - 0
     - +8.9
     - 2 at global route
     - 0 (deck, 80 of 400 windows; 139 with seed 2)
     - 13,077 (floorplan check)
     - release_1_0.rst
   * - 29
     - Release bars (``make release``) on run 28's files, commit ca549e1
     - Sign-off
     - +28.6
     - 0
     - +8.9
     - 2 at global route
     - 0 (deck, 80 of 400 windows; seeds 2 to 7 passed)
     - 13,077 (floorplan check)
     - release_1_0.rst
   * - 30
     - Clean checkout of ca549e1: both layouts again (same DEF) and the
       project's checks, routed netlists proved against the RTL
     - Final
     - not timed
     - not timed
     - not timed
     - 2 at global route
     - not run
     - 13,077 (floorplan check)
     - release_1_0.rst
   * - 31
     - Clean checkout of commit 20f7a0e on a replaced machine, ``make
       signoff RECORD=--record``: run 28's figures again
     - Sign-off
     - +28.6
     - 0
     - +8.9
     - 2 at global route
     - 0 (deck, 263 of 400 windows with seeds 1 to 7)
     - 13,077 (floorplan check)
     - release_1_0.rst
   * - 32
     - Spare fabric of 122 clusters after global placement, placed and
       routed again from release 1.0's floorplan
     - Sign-off
     - +26.2
     - 0
     - +8.7
     - 1 at global route
     - 0 (deck, sampled windows)
     - 13,161 (floorplan check)
     - spare_cells.rst, release_1_1.rst
   * - D1
     - Final drop, noise-scale LLRs, as patches to the frozen base;
       synthesis and bench only
     - Synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - n/a
     - drop_rtl.rst
   * - D2
     - Final drop placed again on the base's floorplan, read from the base's
       routed DEF (flow's own reports)
     - Final
     - +19.8
     - 0
     - +8.5
     - 4 at global route
     - 0
     - 8,026
     - drop_layout.rst
   * - D3
     - Final drop by ECO into the base's routed layout
     - Detailed route, not closed
     - not timed
     - not timed
     - not timed
     - n/a
     - 379,033
     - n/a
     - drop_layout.rst
   * - D4
     - Final drop rebased onto the exact-children base, latency 130;
       synthesis and bench only
     - Synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - n/a
     - drop_rtl.rst
   * - D5
     - Final drop placed again on the floorplan of the exact-children base,
       read from its routed DEF; sign-off frozen, slack and electrical
       groups
     - Sign-off
     - +20.7
     - 0
     - +8.2
     - 0 at global route
     - 0
     - 13,461 (floorplan check)
     - drop_layout.rst
   * - D6
     - Release 1.0, final drop: placed again on run 28's layout, whole
       sign-off
     - Sign-off
     - +20.7
     - 0
     - +8.2
     - 0 at global route
     - 0 (deck, 80 of 400 windows; 142 with seed 2)
     - 13,461 (floorplan check)
     - release_1_0.rst
   * - D7
     - Release bars (``make release``) on run D6's files, commit ca549e1
     - Sign-off
     - +20.7
     - 0
     - +8.2
     - 0 at global route
     - 0 (deck, 80 of 400 windows; seeds 2 to 7 passed)
     - 13,461 (floorplan check)
     - release_1_0.rst
   * - D8
     - Clean checkout of ca549e1: the drop's layout again (same DEF) and
       the project's checks, routed netlist proved against the RTL
     - Final
     - not timed
     - not timed
     - not timed
     - 0 at global route
     - not run
     - 13,461 (floorplan check)
     - release_1_0.rst
   * - D9
     - Clean checkout of commit 20f7a0e on a replaced machine, ``make
       signoff RECORD=--record``: run D6's figures again
     - Sign-off
     - +20.7
     - 0
     - +8.2
     - 0 at global route
     - 0 (deck, 262 of 400 windows with seeds 1 to 7)
     - 13,461 (floorplan check)
     - release_1_0.rst
   * - D10
     - The final drop with the spare fabric, in the base's outline from
       run 32's DEF
     - Sign-off
     - +22.5
     - 0
     - +8.9
     - 6 at global route
     - 0 (deck, sampled windows)
     - 13,588 (floorplan check)
     - release_1_1.rst
   * - E1
     - Metal-only ECO of run 32: the register port's flush on 26 spare
       cells, 40 nets routed again
     - Sign-off
     - +26.2
     - 0
     - +8.7
     - none (changed nets only)
     - 0 (deck, sampled windows)
     - 13,161 (floorplan check)
     - release_1_1.rst
   * - E2
     - Metal-only ECO of run D10: the same flush on 25 spare cells, 39
       nets routed again
     - Sign-off
     - +22.5
     - 0
     - +8.9
     - none (changed nets only)
     - 0 (deck, sampled windows)
     - 13,588 (floorplan check)
     - release_1_1.rst
   * - 33
     - One make signoff from a clean checkout: the base with spares, the
       same DEF as run 32
     - Sign-off
     - +26.2
     - 0
     - +8.7
     - 1 at global route
     - 0 (deck, sampled windows)
     - 13,161 (floorplan check)
     - release_1_1.rst
   * - D11
     - The same call: the final drop with spares, the same DEF as run D10
     - Sign-off
     - +22.5
     - 0
     - +8.9
     - 6 at global route
     - 0 (deck, sampled windows)
     - 13,588 (floorplan check)
     - release_1_1.rst
   * - E3
     - The same call: the base's ECO, the same DEF as run E1, signed off
       under the release bars
     - Sign-off
     - +26.2
     - 0
     - +8.7
     - none (changed nets only)
     - 0 (deck, sampled windows)
     - 13,161 (floorplan check)
     - release_1_1.rst
   * - E4
     - The same sequence: the drop's ECO, the same DEF as run E2; its
       whole run ended with the machine's shutdown and left no report
     - Stopped
     - none
     - none
     - none
     - none (changed nets only)
     - none
     - 13,588 (floorplan check)
     - release_1_1.rst
   * - 34
     - One make signoff from a clean checkout of the release commit, on
       a new machine: the base with spares, the same DEF as run 32
     - Sign-off
     - +26.2
     - 0
     - +8.7
     - 1 at global route
     - 0 (deck, sampled windows)
     - 13,161 (floorplan check)
     - release_1_1.rst
   * - D12
     - The same call: the final drop with spares, the same DEF as run D10
     - Sign-off
     - +22.5
     - 0
     - +8.9
     - 6 at global route
     - 0 (deck, sampled windows)
     - 13,588 (floorplan check)
     - release_1_1.rst
   * - E5
     - The same call: the base's ECO, the same DEF as run E1, under the
       release bars
     - Sign-off
     - +26.2
     - 0
     - +8.7
     - none (changed nets only)
     - 0 (deck, sampled windows)
     - 13,161 (floorplan check)
     - release_1_1.rst
   * - E6
     - The same call: the drop's ECO, the same DEF as run E2, under the
       release bars
     - Sign-off
     - +22.5
     - 0
     - +8.9
     - none (changed nets only)
     - 0 (deck, sampled windows)
     - 13,588 (floorplan check)
     - release_1_1.rst
   * - G1
     - Grade at 833 ps: release 1.1's base netlist (synthesized at 943 ps), no RTL change
     - Global route
     - +1.4
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,338 (floorplan check, 51.8%)
     - grade_1200.rst
   * - G1
     - The same for the drop
     - Global route
     - -38.1
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,814 (53.7%)
     - grade_1200.rst
   * - G2
     - Base synthesized at 833 ps, medium effort
     - Global route
     - +11.1
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,490 (52.4%)
     - grade_1200.rst
   * - G2
     - Drop synthesized at 833 ps, medium effort
     - Global route
     - +3.5
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,915 (54.0%)
     - grade_1200.rst
   * - G3
     - G1's base with sizing limited to cells of no larger area (dropped)
     - Global route
     - -2.5
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,467 (52.3%)
     - grade_1200.rst
   * - G4
     - G1's base with the flush's synchronizers off the chains, and an area recovery step (dropped)
     - Global route
     - -12.3
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,351 (51.9%)
     - grade_1200.rst
   * - G5
     - Synthesis at high effort at 833 ps, base (kept)
     - Global route
     - +15.3
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,301 (51.7%)
     - grade_1200.rst
   * - G5
     - The same for the drop (kept)
     - Sign-off slack check
     - +9.4
     - 0
     - +9.9
     - n/a
     - not run
     - 13,792 (53.6%)
     - grade_1200.rst
   * - G6
     - G5's base with a hold margin of 5 ps (kept)
     - Sign-off slack check
     - +12.1
     - 0
     - +7.5
     - n/a
     - not run
     - 13,241 (51.4%)
     - grade_1200.rst
   * - G7
     - G5's drop with a setup margin of 15 ps (dropped)
     - Global route
     - -5.5
     - n/a
     - n/a
     - n/a
     - not routed
     - 13,838 (53.7%)
     - grade_1200.rst

The synthesis trial of the exact level-2 children made no layout. Its
record is exact_children.rst, and runs 25 to 27 lay that RTL out. Runs D1
to D9 are the final drop's. Runs 29 and D7 read the same files as runs 28
and D6, runs 30 and D8 rebuilt them to the same files, and runs 31 and D9
built them again on a replaced machine and signed them off with the same
figures (release_1_0.rst). Runs G1 to G7 are the 1.2 GHz grade's deciding
runs (grade_1200.rst), whose areas are the floorplan check's after global
route; where two rows share a number they are the base and the drop of
the same change.

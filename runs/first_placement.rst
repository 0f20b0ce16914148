.. ==========================================================================
.. first_placement.rst
.. First synthesis and placement of the full RTL
.. ==========================================================================

===============================
First synthesis and placement
===============================

1 Run
=====

The full RTL at M = 8 was synthesized and placed on the first floorplan
(core 208.0 x 130.1 um) with ``make place``, at 943 ps with scan flops,
clock gates, 5% derates, the 28 ps uncertainty and ideal clocks. The
figures below come from ``build/mdet/base/timing.txt`` and the floorplan
check's report.

2 Results
=========

The main figures of the run are given below.

================================  =====================================
Figure                            Value
================================  =====================================
Synthesized cells                 41,306 and 20 macros, 9,717 registers
Placed instances                  46,062, of which 2,237 taps and end caps
Placed cell area                  7,257 um2
Placeable utilization             40.8%
SLVT share                        6.0% of cells
Worst slack, TNS                  +7.4 ps, 0 ps
Worst slack after global place    -16.9 ps, before repair
Scan chains                       7 of 1,378 or 1,379 flops, 1 of 61
================================  =====================================

The 45 ends with less than 47 ps of slack are all ripple adders inside one
unit. No path between units is near critical.

::

  worst slack  7.4 ps
  u_llr -> u_llr                                5        7.4
  u_search_a -> u_search_a                     13        8.3
  u_search_b -> u_search_b                     14       23.9
  u_combiner -> u_combiner                     13       31.3

3 Decision
==========

The RTL meets the placement target (no worse than -47 ps) without changes,
so the first floorplan and M = 8 are kept for the first full pass. The
placeable utilization of 40.8% lies below the 51% of the plan because the
placed area is below the plan's estimate with growth. The outline is
therefore fixed later from the routed area.

4 Not checked
=============

Hold, the clock tree, routing and the shift mode were not timed in this run.

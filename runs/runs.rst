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

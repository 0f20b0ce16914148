.. ==========================================================================
.. route_fifo_pins.rst
.. Routing runs and the FIFO register file pins
.. ==========================================================================

=================================
Routing: FIFO register file pins
=================================

1 Global route
==============

Global routing on M2 to M7, with repair on its estimates, ended with no
overflow on any layer. The tightest spot was over FIFO bank 0 at 92% of
what detailed routing can fill. Repair at this stage added 1,196 hold
buffers at 212 ends and no setup buffers. The slacks below are the flow's,
with both corners loaded. The tree step's own report is taken before its
post-tree hook and is not used.

======================  ============  =========
Figure                  After tree    Global
                                      route
======================  ============  =========
Setup WNS, ps           +16.7         +61.5
Setup TNS, ps           0             0
Hold WNS, ps            +10.0         +10.1
Overflow                n/a           0
======================  ============  =========

The design held 50,721 instances at global route. Run 9, with the scan
port fix, reached global route with +16.9 ps of setup slack, +10.0 ps of
hold slack, no overflow and 1,252 hold buffers from that stage.

The usage by layer was 13% on M2, 25% on M3, 30% on M4, 16% on M5, 29% on
M6 and 10% on M7.

2 Detailed route
================

2.1 Cause
---------

The first detailed route took 25 s and left 318 markers, all but one on
M4 and V4 at the west edge of FIFO bank 0 (x = 189.13 um): metal spacing,
shorts and end-of-line keep-outs between the wires into its pins and the
M4 supply bars of the register file itself. Bank 1, of the same master and
orientation, had one. A trial with ``-spread_off_track`` left 314.

The pins are 24 nm squares at a 144 nm pitch, reached from the vertical
M3 and M5 tracks, whose pitches of 36 and 48 nm share a period of 144 nm.
The floorplan places the banks 12.68 um apart, which is 88.06 periods, so
bank 0's pins sit 8 nm off the phase on which bank 1's are reached.

2.2 Fix
-------

flow/grt_prepare.tcl, the hook before global routing, moves each register
file to a whole number of periods from the east bank. Bank 0 moved 8 nm
east, well inside its 2.16 um keep-out, and the detailed route then closed
with no markers.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Router markers              318         0
Markers at bank 0           317         0
Detailed route time         25 s        21 s
==========================  ==========  ==========

Log excerpt (layout/logs/asap7/mdet/base/5_1_grt.log, 5_2_route.log)::

  [INFO FLW-0970] u_output_fifo.g_bank\[0\].u_regfile.u_macro moved by 8 nm onto the track phase of ...
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.

3 Final report
==============

The flow's final report, with its own extraction and both corners, gives
the figures below for run 7 and for run 9, which added the scan port
fix of scan_ports.rst.

==============================  ==================  ==================
Figure                          Run 7               Run 9
==============================  ==================  ==================
Setup WNS, TNS                  +62.2 ps, 0         +22.5 ps, 0
Hold WNS                        +7.9 ps             +7.3 ps
Instances                       50,721              50,788
Logic cells, taps, macros       48,464, 2,237, 20   48,531, 2,237, 20
Fill and decap cells            73,595              73,725
Hold buffers                    4,247               4,313
SLVT share of logic cells       8.0%                6.7%
Standard cell area              7,719 um2           7,698 um2
Utilization with the macros     54.6%               54.5%
Wire length, vias               405,003 um,         405,085 um,
                                506,737             503,981
Router markers                  0                   0
Static drop, flow's estimate    5.5%                5.2% (VDD),
                                                    5.4% (VSS)
==============================  ==================  ==================

4 Open
======

The alignment belongs in the floorplan, which should place bank 0 a whole
number of 144 nm periods from bank 1; the hook can then go. The flow's own
drop analysis reads 5.5% against the specification's 3%, with every M8 and
M9 strap as a source. Sign-off judges the drop on its own terms.

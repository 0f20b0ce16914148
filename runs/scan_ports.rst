.. ==========================================================================
.. scan_ports.rst
.. Sign-off look at the first routed layout, and the scan port fix
.. ==========================================================================

=============================
Scan ports at the first look
=============================

1 Cause
=======

The first routed layout (run 7) was given to sign-off with the groups
slack, electrical and clocks (build/signoff/quick_1). Clocks passed all 16
items. Two checks failed, both on the scan ports:

* hold in the shift mode, at every corner, from ``scan_in[0]`` to the
  first flop of its chain, by 29 ps at SS, and on three or four ends in
  all;
* port buffers, on 14 ports: ``scan_in[0]``, 1, 2, 4, 6 and 7, whose
  nets reach the first flop's SI pin directly, and ``scan_out[0]`` to 7,
  which are driven by the AND gates of the scan output.

The functional constraints tie ``scan_in`` to 0 by case analysis, so
placement gave those ports no buffer and the flow never timed their paths.

2 Fix
=====

flow/cts_finish.tcl, after reading the constraints with the tree built,
lifts the case analysis on ``scan_in`` and gives the chain inputs the shift
mode's least outside delay (0 against the mean clock arrival, clk for
chains 0 to 6 and cfg_clk for chain 7), with no setup bound. It then gives
a BUFx2 to every signal port whose net reaches a cell other than a buffer.
A first version of the port rule buffered every net that held more than
one cell, 44 ports, and was narrowed to 17.

3 Results
=========

The second look (build/signoff/quick_2) ran slack, electrical, clocks,
placement, macros, grid, routing, antenna, sdc, constrained and exceptions
on run 9.

================================  ===============  ===============
Figure                            quick_1          quick_2
================================  ===============  ===============
Setup slack, ps                   +67.3            +28.7
Hold slack, ps                    -28.8 (shift)    +7.2
Port buffers                      14 ports fail    pass
Clocks                            16 of 16         16 of 16
Routing                           not run          6 of 6
sdc                               not run          open, 2 items
================================  ===============  ===============

The setup slack fell by 39 ps. The worst paths at sign-off now run inside
u_combiner, from row_a to the lane codes, which the new port buffers do not
touch, so the loss is taken to come from the changed placement of the
repair cells; it was not traced further. The flow's own extraction gives
+22.5 ps.

Report excerpt (quick_2.log)::

  PASS  electrical   13 of 13 items passed, 251 s
  PASS  slack        42 of 42 items passed, 253 s
  PASS  routing      6 of 6 items passed, 347 s
  PASS  clocks       16 of 16 items passed, 621 s

4 Open
======

The two sdc items, the shift mode's port delays, fail against limits that
give no shift budget, and stand on the pending list of the project. The
hold margin of 10 ps in the flow left 7.2 ps at sign-off.

.. ==========================================================================
.. outline_freeze.rst
.. Frozen outline at 51% and the supply grid fix
.. ==========================================================================

==================================
Outline freeze and supply grid fix
==================================

1 Outline
=========

The outline is fixed from the cell area of run 9, the first routed
database: 7,698 um2 of logic, buffers and taps (48,531 logic cells and
2,237 taps), without fill or decap. At 51% placeable utilization this
needs 15,094 um2 of placeable area.

The memory columns and the FIFO keep their sizes, so the area that they
block is fixed. It is given below, keep-outs included, clipped to the core
where a column stands on its edge.

==============================================  ==================  ==========
Blocked by                                      Size, um            Area, um2
==============================================  ==================  ==========
West column 0 (word 0, two memories)            18.88 x 46.80       884
West columns 1 and 2                            2 x 21.04 x 92.88   3,908
East column 0 (on the core edge)                18.88 x 92.88       1,754
East column 1                                   21.04 x 92.88       1,954
FIFO, two register files and the channel        25.50 x 35.76       912
Total                                                               9,412
==============================================  ==================  ==========

The core is then 15,094 + 9,412 = 24,506 um2. The die lies 2.16 um
outside the core on every side and is 1.6 times as wide as it is high,
so (W + 4.32) = 1.6 (H + 4.32) and W H = 24,506 um2, which gives a core
height of 122.9 um. It is rounded to 455 rows of 0.27 um, and the width
1.6 x 127.17 - 4.32 = 199.152 um is exactly 3,688 sites of 0.054 um.

=============================  ===========================  ===========================
Figure                         Before (run 9)               Frozen outline
=============================  ===========================  ===========================
Die                            212.328 x 134.460 um         203.472 x 127.170 um
Core                           208.008 x 130.140 um         199.152 x 122.850 um
Aspect ratio of the die        1.58                         1.600
Core area                      27,070 um2                   24,466 um2
Placeable area (check)         17,805 um2                   15,117 um2
Run 9 cell area over it        43.2%                        50.9%
=============================  ===========================  ===========================

The placeable area was measured by scripts/check_floorplan.tcl on the
floorplan database. It is 63 um2 more than the table's estimate, as rows
are cut at whole sites.

2 Floorplan
===========

The columns keep their words, orientations and 2.16 um halos. A column of
four memories and its keep-out take 92.88 um from the top of the core, so
the south strip is 29.95 um high up to the keep-outs, and the FIFO
register files (33.6 um) no longer fit under a column. They stand on the
south edge just west of the east columns' keep-out, pins west, and rise
5.8 um above the strip. Bank 1 is at x = 150.832 um and bank 0 89 periods
of 144 nm west of it, at 138.016 um, so both are on the M3 and M5 track
phase on which bank 1 routed clean in run 7 (x mod 0.144 um = 0.064 um).
The floorplan now places them there, and the alignment hook before global
routing was removed.

The fences were laid again, since u_llr with room for 4,000 more cells
needs about 3,300 um2 and the strip holds only 1,800 um2 between the west
columns and the FIFO. u_reg_port with u_regs, the free stretch for the
input buffer and u_sequencer stay in the strip under the west columns.
u_llr rises from the strip into the middle, west of the FIFO pins.
u_search_a and u_combiner stand above u_llr, and u_search_b above the
FIFO next to the east columns, sized to 64% fill. The regions at
placement (make flow-check) are given below.

==========  =========  =======  ==============  =======
Region      Box, um2   Cells    Cells, um2      Density
==========  =========  =======  ==============  =======
reg         198        697      114             57.3%
sequencer   576        1,764    340             58.9%
llr         3,303      9,862    1,506           45.6%
search_a    2,272      8,912    1,473           64.8%
combiner    2,195      8,045    1,410           64.2%
search_b    2,280      9,010    1,480           64.9%
==========  =========  =======  ==============  =======

At 70% fill u_llr leaves 806 um2 for the 611 um2 that 4,000 more cells of
its mean size take. The west pins now span the lowest 28 um of the edge,
below the columns' keep-outs.

The floorplan check takes the new plan: the limit is 51.5%, the register
files must stand on the south edge between the middle and the east
columns, the south row must start in the strip and the middle row above
it, regions must not overlap, and u_llr must end west of the register file
pins. A routed layout, whose fences were lifted before the clock tree, is
judged without the region rules.

3 Supply grid
=============

3.1 Cause
---------

In run 9, M6 and M8 ran the same way, and each M8 strap joined the M6
strap under it through a stack. The stack's M7 level was a bar as long as
the strap (M7.W.2), and V6 cuts stood 34 nm apart in places
(V6.S.1-2-3), although the connection asked for a cut pitch of 114 nm.
The flow warned that this pitch did not fit the V6 cuts (PDN-9520).

The voltage map of that run (build/signoff/full/ir) put nine macros at
the nine worst points, 15.4 to 24.5 mV, ahead of the logic, which dropped
14.5 mV at most. Only one M6 strap in four lay under an M8 strap, so
current between M8 rows, 21.6 um apart, rode up and down the 0.12 um M5
straps at 3.9 ohm/um. At FIFO bank 1 up to 4 mA also ran east along the
M8 straps from the last M9 VDD strap (x = 190.6 um), 11 to 20 um away.

3.2 Fix
-------

flow/pdn.tcl adds M7 straps of 0.544 um, one pair every 10.8 um, joined
to M6 and to M8 with a cut pitch of 78 nm (46 nm between cuts). M6 and M8
are no longer joined directly. The straps take about one M7 track in nine
from the signals.

The first grid of this kind gave 2.59% on VDD, at FIFO bank 1 (18.2 mV),
with one M5 VDD strap across that bank. The M5 pitch was then halved to
2.7 um, which doubles the M5 straps, and their vias to the M4 bars and to
M6, over every macro.

Log excerpt (build/signoff/outline_drc_2, first grid)::

  PASS  drc          3 of 3 items passed, 485 s
  PASS  ir           2 of 2 items passed, 729 s
  Worstcase IR drop: 1.82e-02 V
  Percentage drop  : 2.59 %

4 Memory clocks
===============

On the new outline the memories were clocked 20 to 100 ps after their
target of 40 ps ahead of their registers, and hold repair after the tree
took 3,883 buffers, against 3,061 in run 9. Each memory's clock buffer
stood beside the driver of a tree net, with up to 90 um of wire and the
memory's 25 fF behind it, which took 70 to 115 ps. flow/cts_finish.tcl now
places the buffer at the memory's clock pin and feeds it from the tree net
whose nearest pin, with its arrival there, best meets the target. In run 12
the memories then came 15 to 59 ps after the target, that is between 25
ps ahead of and 19 ps behind the mean of their registers. Repair after the
tree took 2,836 buffers, and the memory inputs behind a hold chain fell
from 161 to 46.

A repeater at the pin, with the buffer left at the tree driver, was tried
first and gained only 10 to 20 ps.

5 Scan output nets
==================

The first sign-off look at the new outline stopped its ir and power
checks, because the netlist held a cell and a net both named
``scan_out_inv_7``, which Verilog does not allow. The inverter that ends an
odd chain gives its output net a name of its own in flow/scan_stitch.tcl
(``scan_out_inv_N_y``).

6 Results
=========

Run 14 (the M5 pitch of 2.7 um) is the state that ``make final`` now
gives. Runs 12 and 14 were each given to the sign-off command's quick
groups, slack, electrical, clocks, routing, placement, macros and grid
(build/signoff/outline_2 and outline_3), and drc, ir and power
(outline_drc_2 and outline_drc_3). The figures are compared below with
run 9 and its whole sign-off run.

================================  ================  ================  ================
Figure                            Run 9             Run 12            Run 14
================================  ================  ================  ================
Die, um                           212.328 x 134.46  203.472 x 127.17  203.472 x 127.17
Placeable utilization, routed     43.2%             50.9%             51.2%
Setup slack at SS, sign-off       +28.7 ps          +62.1 ps          +64.8 ps
Hold slack at SS, FF, sign-off    +23.6, +7.2 ps    +22.0, +7.9 ps    +21.8, +9.1 ps
Setup, hold, flow                 +22.5, +7.3 ps    +54.7, +8.9 ps    +53.2, +9.2 ps
Overflow, router markers          0, 0              0, 0              0, 0
V6.S.1-2-3, M7.W.2                5,088, 12         0, 0              0, 0
Static drop VDD, VSS              3.49%, 1.99%      2.59%, 2.07%      1.69%, 1.38%
Worst VDD point                   FIFO bank 1       FIFO bank 1       memory word 3
Hold buffers                      4,313             4,077             4,400
Cells and macros                  50,788            50,206            50,667
Wire length                       405,086 um        387,181 um        388,703 um
================================  ================  ================  ================

Every quick group passed on both runs, clocks with 16 items of 16 and
drc with 3 of 3. The deck ran on 55 of the die's 273 windows each time,
and its markers in the 15 rules that stock blocks break too are not
judged. make flow-check passes on run 14, with placeable utilization
48.1% at placement and 51.2% on the routed layout, and make
flow-check-faults rejects all 15 broken inputs.

The worst VDD point of run 14 is memory word 3, half 1, in the west column
on the core edge (11.9 mV), with FIFO bank 1 next (11.7 mV). The worst
logic cell drops 6.3 mV.

Log excerpt (build/signoff/outline_drc_3/ir/VDD.log)::

  Worstcase IR drop: 1.19e-02 V
  Percentage drop  : 1.69 %

7 Open and unchecked
====================

* The whole sign-off run was not made on the new outline. Of the layout
  groups, antenna, lvs, corners, parasitics and the timing groups other
  than slack, electrical and clocks were not run, and the deck checked a
  fifth of the die.
* The memories are still clocked up to 65 ps after their target in
  run 14, and the advance of 40 ps ahead of their registers is not
  reached. Runs 12 and 14 differ only in the grid, yet their trees differ
  (35 against 27 ps of spread at SS), and so do their hold buffers, by
  323. The cause was not traced.
* The specification, sections 8.1, 8.2 and 9, still gives the first
  floorplan and a grid whose M8 straps lie over M6 straps. The new figures
  are in sections 1 to 3 of this record.
* The strip under the east columns, about 980 um2 of the placeable area,
  holds few cells in the layout picture. It was not measured.
* The M5 straps at 2.7 um stand over the pin edge of west column 0 (x =
  18.88 um) and 0.1 um from that of FIFO bank 1. The router left no
  markers there, but pin access was not looked at further.

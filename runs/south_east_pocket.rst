.. ==========================================================================
.. south_east_pocket.rst
.. What the pocket east of the FIFO holds, and why
.. ==========================================================================

=================================
The pocket east of the FIFO
=================================

1 Finding
=========

In the layout picture the south strip under the east memory columns, east
of the output FIFO, shows only filler, although out_data[75] to
out_data[127] have their pins below it. The area is a pocket of 39.92 x
29.95 um (x = 161.39 to 201.31 um, y = 2.16 to 32.11 um), 1,196 um2 of
placeable area. The FIFO's keep-out closes it on the west up to y = 37.92
um, and the east columns' keep-outs close it on the north from y = 32.11
um, 40 nm east of the FIFO's. Cells in it reach the middle only by wires
over the FIFO or a column.

The pocket is not empty. The picture draws the fill cells over the logic,
which hugs the pins in the lowest rows. Its content was counted in run 21
by a scratch script, by instance name, as given below.

====================================================  =======
Cells in the pocket, placed database of runs 18, 21   Count
====================================================  =======
Output FIFO slots, their logic, bank wrapper cells    670
Output FIFO read pointer and sequence count           14
Output port buffers                                   74
Input buffer cells of words 5 to 7                    167
Repair and slew buffers                               73
Other                                                 81
Total, 176.8 um2                                      1,079
====================================================  =======

The routed database holds 1,166 cells there, 184.8 um2 or 15% of the
pocket. The output FIFO's read data leaves both banks on their west faces,
passes three slots of 128 bits and ends at the south pins. The slots of the
bits whose pins lie below the pocket are placed there without a fence, and
so are read registers of the east words, among them those of word 7, whose
pins on the core-edge column face the channel between the east columns
that opens into the pocket.

2 Why no fence extends there
============================

Four other uses were weighed against the data flow. None was built.

* u_llr's fence cannot extend there. Its beats enter the FIFO through the
  banks' west faces, its minima take candidates from the combiner to the
  north, and its reserve for the final drop must stay beside it. A part of
  u_llr in the pocket would sit 25 um of FIFO away from the rest.
* A fence for the FIFO's read side would hold what already stands there.
  The slots of out_data[0] to out_data[74] belong west of the FIFO, above
  their own pins, and moving them into the pocket would lengthen every
  output path by up to 55 um.
* The FIFO cannot move into the pocket. It is 33.6 um high and would
  overlap the lowest memories of the columns (from y = 34.27 um) by 1.5
  um, and the columns already run from the core's top edge.
* The search units and the combiner connect to the middle and to the
  column pins that face it, and would be split by a column or the FIFO.

The pocket is therefore left to the output stage and the east read
registers, which follow the data flow there by themselves.

3 For the next outline
======================

The outline is derived from the placeable area at 51%, and the pocket
counts in it at its full 1,196 um2. In run 21 it holds 185 um2, so the
rest of the placeable area is filled to 52.4% while the floorplan check
reads 49.5%. An outline derived again in the same scheme will have a
pocket of about this size, and its rest will run about three points above
the figure that the check gives, unless the pocket's share is counted at
the fill that it reaches.

4 Not checked
=============

* No placement with a fence in the pocket was made, so the cost of the
  options in section 2 is estimated from the geometry, not measured.
* The counts are by instance name, and cells that repair renamed fall
  under repair buffers or other.

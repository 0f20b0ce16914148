.. ==========================================================================
.. signoff_full.rst
.. First whole sign-off run of the routed mdet
.. ==========================================================================

========================
First whole sign-off run
========================

1 Run
=====

Run 9 (final/mdet.def and mdet.gds of ``make final``) was given to the
whole sign-off once, with ``-j 4``, into build/signoff/full. It took 43
minutes and ended with SIGNOFF FAIL: 22 checks passed, six failed, one is
open on the project's pending list and five had nothing to judge.

The figures that it reported are given below.

=============================  ==============
Figure                         Value
=============================  ==============
Setup slack                    +28.7 ps
Hold slack                     +7.2 ps
Period                         0.943 ns
Cell area                      7,633 um2
Die, core                      28,550, 27,070 um2
Wire length                    405,090 um
Power                          112.4 mW
Cycles per subcarrier          32
Latency                        122 cycles
Synthesized cells              41,306
=============================  ==============

2 Failing checks
================

Each failing item is listed below with its figure. The drc and ir items
concern the layout. The rtl, structure and crossings items concern the
RTL, the synthesis and the sign-off configuration, which these stages do
not change, and the record item asks for a run with ``--record``.

==========  ========================  ==================================================
Check       Item                      Figure
==========  ========================  ==================================================
drc         rule/V6.S.1-2-3           5,088 markers, V6 spacing under 45 nm, in the
                                      supply grid's via arrays from M6 to M8, in the 62
                                      windows checked of 308
drc         rule/M7.W.2               12 markers, M7 wider than 640 nm across, one bar
                                      over each M8 strap from x = 2.18 to 210.15 um
ir          drop/VDD                  3.49% (at most 3%), 24.5 mV, at FIFO bank 1
                                      (205.99, 19.10 um)
rtl         registers                 2 of 9,683 points differ: the enable and write
                                      inputs of u_input_buffer.g_half[0].g_word[7]
rtl         macros                    the two word 8 memories are only in the netlist
structure   unread_input              27 unread inputs not under [[allow]],
                                      reg_wdata[12] to [16] and 22 more
crossings   unlisted/func             866 crossings with no [[crossing]] entry
record      run                       runs/signoff.csv has no row for mdet-base
==========  ========================  ==================================================

The sdc check is open on two items, the shift mode's port delays, for
which the specification's limits give no budget.

3 Causes seen
=============

Both drc rules lie in the supply grid. The M6 and M8 straps run the same
way, one over the other, and the connection between them builds a stack
whose M7 level is a bar as long as the strap, and V6 arrays whose cuts
stand closer than 45 nm. The deck's hint is a wider ``-cut_pitch`` on that
``add_pdn_connect``. The M7 bars need the connection to land on short M7
pieces, or M7 straps, instead.

The worst drop, 3.49%, is at the east FIFO bank in the south-east corner
of the core. Its cause was not traced. VSS passed.

The equivalence check of the final netlist against the synthesized one
passed (equiv, 6 of 6), so the rtl items lie between the RTL and the
synthesized netlist, not in the layout.

4 Not done
==========

No layout fix was made after this run, and no change to the grid was
tried. The deck ran on a fifth of the die, so the counts of the two rules
are those of the windows checked.

5 Fixes that followed
=====================

The three items that the layout stages do not change were fixed and
judged again on the same layout, with ``--only rtl,structure,crossings``
into build/signoff/fix1. All three passed.

==========  ==================================================  ============
Check       Fix                                                 After
==========  ==================================================  ============
rtl         A keep attribute on the memory wrapper's macro, so  7 of 7
            that the never-read word 8 memories stay in the
            RTL's view; the two word 7 registers then match
structure   The 27 write-data bits that no register field       7 of 7
            holds are listed under [[allow]], with the reason
crossings   The request and acknowledge synchronizers, and      6 of 6
            the held address, write data and read data, are
            listed under [[crossing]]
==========  ==================================================  ============

::

  PASS  structure    7 of 7 items passed, 39 s
  PASS  crossings    6 of 6 items passed, 93 s
  PASS  rtl          7 of 7 items passed, 306 s

The drc and ir items are left to the next layout, and the record item to
the next whole run.

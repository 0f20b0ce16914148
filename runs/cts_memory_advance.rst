.. ==========================================================================
.. cts_memory_advance.rst
.. Clock tree runs with the memories on the register tree
.. ==========================================================================

=====================================
Clock tree: memories on the register
=====================================

1 Cause
=======

The 20 memories have a 50 ps input hold at every corner, and about 1,600 of
their inputs come straight from registers. The design review (finding R8)
clocks each memory about 40 ps ahead of the registers that launch its
inputs, so that hold is met by skew rather than by buffers. The tree is built with the memory
clock pins taken off (flow/cts_prepare.tcl), and flow/cts_finish.tcl then
gives each memory a buffer of its own and hangs the buffer on a tree net.

In the first run each memory was joined to the clock root before its
target was measured. The 22 pins of 25 fF and their wires slowed the root
net by about 270 ps, every target came out 270 ps too late, and the
memories ended 75 to 157 ps behind their registers. Hold repair then took
4,851 buffers.

2 Fix
=====

The targets are taken before any memory is joined. Each buffer is placed
beside the driver of the tree net that its first guess picks, where the
rows have room, and two further passes measure the delay from the buffer's
input to the memory and move the input to the tree net within 20 um that
meets the target best. A BUFx6f drives each memory. The fences of the
placement are removed before the tree, as clock and repair buffers belong
to no region and the legaliser would push them out of every fence.

3 Results
=========

The table below gives how far each memory's clock comes ahead of the mean
arrival at its launching registers (positive is earlier), from
scripts/clock_report.tcl on 4_cts.odb with estimated wires, and the hold
buffers that the repair after the tree inserted.

==========================================  ===============  ===============  ============
Run                                         Ahead at SS, ps  Ahead at FF, ps  Hold buffers
==========================================  ===============  ===============  ============
2, targets after joining the root           -157 to -74      not measured     4,851
3, buffers placed by the repair command     -90 to +44       not measured     3,153
Beside the tree driver, re-measured         -50 to +45       not measured     3,386
4, guess, then two passes in 20 um (kept)   -36 to +32,      -38 to +13,      3,051
                                            mean +2.5        mean -11.5       (3,061 [#]_)
5, the same with BUFx12, 120 um reach       -54 to +40       -76 to +11       3,359
==========================================  ===============  ===============  ============

.. [#] With the scan port fix of the later run 9, whose tree and
   memory clocks came out the same to 0.5 ps.

The register tree itself, from run 9, is given below.

========  =====  ========  ==============  =======  =========
Clock     Pins   Corner    Insertion, ps   Spread   Slew, ps
========  =====  ========  ==============  =======  =========
clk       9,652  SS        252 to 277      25.0     55.2
clk       9,652  FF        135 to 157      21.9     39.0
cfg_clk   65     SS        114 to 120      5.8      24.8
cfg_clk   65     FF        61 to 63        1.5      13.5
========  =====  ========  ==============  =======  =========

Registers on port paths lie within -7.4 and +10.0 ps of their clock's
mean at SS, and -8.7 and +4.3 ps at FF (run 9). The tree builder reported 220
to 242 ps of latency on clk and 21 ps of skew before the memories were
hung. Sign-off's clock check, on the routed and extracted run 9, passed
all 16 items, clock pin slew and port register spread among them.

Log excerpt (layout/logs/asap7/mdet/base/4_1_cts.log)::

  [INFO CTS-0901]  Latency 220.4 - 241.5 ps, skew 21.1 ps, largest slew at a register 54.0 ps, wire 17595 um
  [INFO FLW-0965] u_input_buffer.g_half\[1\].g_word\[2\].u_sram.u_macro clocked at 227.1 ps, target 228.0 ps, ...
  [INFO FLW-0965] u_input_buffer.g_half\[0\].g_word\[3\].u_sram.u_macro clocked at 303.9 ps, target 225.4 ps, ...
  [INFO RSZ-0032] Inserted 3051 hold buffers.

The hold buffers of the final layout (run 9, scripts/hold_report.tcl)
number 4,313: 3,061 from the repair after the tree and 1,252 from the one
at global route. The pins behind their chains are given below. Most guard
the shift paths from one scan flop to the next, which are timed because
``scan_en`` is left free in the flow. The memory inputs, which the design
review expected to take 2 to 5 buffers each, needed chains at 93 pins.

========================  =====
Pins behind a chain       Count
========================  =====
Scan input                2,530
Register data or enable   593
Logic                     312
Memory input              93
========================  =====

4 Open
======

The advance of about 40 ps was not reached. The memories in the two west
columns face closed channels, so their buffers stand among the logic up to
90 um away, and the wire to the memory adds 50 to 90 ps. The nets of the
tree near those buffers do not arrive early enough to make up for it, and
the memories of words 3 and 7 and bank 1 of the FIFO stay 20 to 40 ps
behind their registers. A buffer placed at the memory pin, with a tree net
of its own from the upper levels, was not tried. The clock slew was read at
SS and FF only, not at the typical corner where its limit applies.

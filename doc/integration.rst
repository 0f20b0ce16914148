.. ==========================================================================
.. integration.rst
.. Fermoy-MDET integration notes for the modem top
.. ==========================================================================

================================
Fermoy-MDET integration notes
================================

1 Block
=======

Fermoy-MDET (``mdet``) is one flat hard block in ASAP7 with two clocks, 18
SRAM macros and two register-file macros inside. The modem top places four
copies, and each detects every fourth subcarrier. The block is delivered as
the views in the table below, which ``make handoff`` writes to
``build/mdet/VARIANT/handoff`` from the routed layout.

=====================  =====================================================
File                   Content
=====================  =====================================================
mdet.gds               Layout, in which the memory macros are empty cells
mdet.lef               Abstract with the outline, pins and obstructions
mdet_ss.lib            Timing view at SS (0.63 V, 100 C), library mdet_ss
mdet_ff.lib            Timing view at FF, library mdet_ff
mdet.v                 Routed netlist
mdet.spef              Extracted parasitics of the routed netlist (the
                       kit's extraction rules have one corner, so this one
                       file serves SS, TT and FF, as in sign-off)
mdet_func_ss.sdc       Functional constraints at SS, with plain port delays
mdet_func_ff.sdc       Functional constraints at FF
mdet_shift_ss.sdc      Scan shift constraints at SS
mdet_shift_ff.sdc      Scan shift constraints at FF
=====================  =====================================================

The ports, the record and LLR formats and the registers are defined in the
Fermoy-MDET interface specification. This document gives what the top needs
to place, route, power, time and test the block.

2 Measured figures
==================

Every measured figure of this document is in this section. The tables are
those that ``make handoff`` writes to handoff_figures/integration_tables.rst
and ``make revision-table`` to revisions.rst, so they can be refreshed from
a new layout. Unless a table says otherwise, its figures come from ``make
handoff`` on the base's layout in run 28, the release run, a clean rebuild
of commit fe81edc. That layout's final DEF is the same file as that of run
27, which went through the whole sign-off and ended SIGNOFF PASS, and run
27's hand-off wrote the same tables. The sign-off command's release bars
passed on the same files of both revisions (runs 29 and D7), and a clean
checkout of commit ca549e1 built both layouts again to the same files (runs
30 and D8). On a replaced machine, runs 31 and D9 built and signed off both
again, and ``make revision-table`` wrote the same threshold mix and IR drop
tables. The final drop's figures are kept apart in sections 2.7 and
2.8.

2.1 Outline and signal pins
---------------------------

The outline is 242.352 x 151.470 um, with an aspect ratio of 1.600. The
signal pins by edge are given below. Positions are pin centres along the
edge, from the south-west corner.

=====  ====  ======  ================  ==============
Edge   Pins  Layers  Centres, um       Pitch, um
=====  ====  ======  ================  ==============
south  263   M5      2.604 to 239.724  0.864 to 0.912
west   92    M4      2.316 to 30.012   0.288 to 0.336
north  0
east   0
=====  ====  ======  ================  ==============

The order of the pins along each edge is given below, west to east on the
south edge and south to north on the west edge.

=====  ===============  =====  =====  =========  ========
Edge   Pins in order    Count  Layer  First, um  Last, um
=====  ===============  =====  =====  =========  ========
south  in_data[0:127]   128    M5     2.604      117.564
south  in_valid         1      M5     118.476    118.476
south  in_last          1      M5     119.388    119.388
south  in_ready         1      M5     120.252    120.252
south  rst_n            1      M5     121.164    121.164
south  clk              1      M5     122.076    122.076
south  out_ready        1      M5     122.988    122.988
south  out_valid        1      M5     123.900    123.900
south  out_data[0:127]  128    M5     124.812    239.724
west   cfg_clk          1      M4     2.316      2.316
west   cfg_rst_n        1      M4     2.604      2.604
west   reg_req          1      M4     2.940      2.940
west   reg_we           1      M4     3.228      3.228
west   reg_addr[0:5]    6      M4     3.516      5.052
west   reg_wdata[0:31]  32     M4     5.340      14.796
west   reg_rdata[0:31]  32     M4     15.084     24.540
west   reg_ack          1      M4     24.828     24.828
west   scan_en          1      M4     25.116     25.116
west   scan_in[0:7]     8      M4     25.452     27.564
west   scan_out[0:7]    8      M4     27.900     30.012
=====  ===============  =====  =====  =========  ========

2.2 Supply pins
---------------

The supply pins are the straps in the table below. Centres are measured
from the west edge for vertical straps and from the south edge for
horizontal ones, and the extent is the strap's length along the other
axis.

===  =====  ==========  ======  =========  =========  =================  ================
Net  Layer  Direction   Straps  Width, um  Pitch, um  Centres, um        Extent, um
===  =====  ==========  ======  =========  =========  =================  ================
VDD  M8     horizontal  7       1.600      21.600     13.201 to 142.801  2.160 to 240.192
VDD  M9     vertical    11      1.600      21.600     16.960 to 232.960  2.151 to 149.319
VSS  M8     horizontal  7       1.600      21.600     7.417 to 137.017   2.160 to 240.192
VSS  M9     vertical    11      1.600      21.600     6.160 to 222.160   2.151 to 149.319
===  =====  ==========  ======  =========  =========  =================  ================

2.3 Clock arrival
-----------------

The clock arrival at the block's rising-edge flops, memories and clock
gates apart, is given below for the functional mode. Early and late
arrivals include the 5% derates, and the mean is midway between the early
and late means.

=======  ======  =========  ============  ==============  ========  =============  ==========
Clock    Corner  Registers  Earliest, ps  Early mean, ps  Mean, ps  Late mean, ps  Latest, ps
=======  ======  =========  ============  ==============  ========  =============  ==========
clk      SS      15856      236.0         247.2           267.9     288.7          301.1
clk      FF      15856      134.5         141.5           152.8     164.1          173.9
cfg_clk  SS      67         81.1          83.0            90.7      98.3           100.3
cfg_clk  FF      67         43.7          45.1            49.1      53.1           53.7
=======  ======  =========  ============  ==============  ========  =============  ==========

2.4 Port slack
--------------

The worst slack through each group of ports is given below, setup at SS
and hold at FF, under the project's SDC and under the hand-off SDC of the
same corner. The scan ports are timed in the shift mode and the others in
the functional mode.

====================================  ==================  ===================  =================  ==================
Ports                                 Setup, project, ps  Setup, hand-off, ps  Hold, project, ps  Hold, hand-off, ps
====================================  ==================  ===================  =================  ==================
in_data, in_valid, in_last            205.4               205.5                16.6               16.7
in_ready                              139.3               123.2                66.4               61.2
out_ready                             93.0                93.1                 32.4               32.6
out_data, out_valid                   192.2               176.1                25.7               20.5
reg_req, reg_we, reg_addr, reg_wdata  2863.8              2863.3               9.1                9.3
reg_rdata, reg_ack                    2798.6              2789.0               49.0               41.1
scan_in                               6773.2              6773.3               13.1               13.4
scan_out                              6615.1              6599.0               62.8               55.0
====================================  ==================  ===================  =================  ==================

2.5 Scan chains
---------------

The chains of the routed netlist are given below, from the flow's stitch
list. The shift simulation of that netlist in run 28 passed all eight.

=====  =======  ======  ==========  ===========
Chain  Clock    Length  Input       Output
=====  =======  ======  ==========  ===========
0      clk      2264    scan_in[0]  scan_out[0]
1      clk      2265    scan_in[1]  scan_out[1]
2      clk      2264    scan_in[2]  scan_out[2]
3      clk      2265    scan_in[3]  scan_out[3]
4      clk      2264    scan_in[4]  scan_out[4]
5      clk      2265    scan_in[5]  scan_out[5]
6      clk      2265    scan_in[6]  scan_out[6]
7      cfg_clk  63      scan_in[7]  scan_out[7]
=====  =======  ======  ==========  ===========

2.6 Threshold mix and IR drop
-----------------------------

The cells of each revision by threshold flavour are given below, from the
final DEF of run 27, which is the same file as that of run 28. Taps are
counted with the LVT cells, as in the floorplan check, so the cell area is
that of sign-off plus the taps.

========  ==============  =======  ========  =========  =======
Revision  Flavour         Cells    Cells, %  Area, um2  Area, %
========  ==============  =======  ========  =========  =======
base      LVT             76,283   88.6      12,080.7   92.4
base      SLVT            9,803    11.4      996.3      7.6
base      Cells           86,086   100.0     13,077.0   100.0
base      Fill and decap  105,029            12,670.5
base      Macros          20                 7,062.5
========  ==============  =======  ========  =========  =======

The static IR drop of each rail is given below, from the ir check of run
27's whole sign-off run. The power is that of the workload at the typical
corner, 130.4 mW in run 27, with 1.5 mW taken for every macro. The worst
place is the instance with the largest drop, at its position. On VDD it is
a buffer memory of the west columns, and on VSS the memory of word 7 in the
north-east corner.

========  ===  =======  ========  ====  ====================================================================  =======
Revision  Net  Drop, %  Drop, mV  Item  Worst place, um                                                       Verdict
========  ===  =======  ========  ====  ====================================================================  =======
base      VDD  1.71     11.9      pass  u_input_buffer.g_half[0].g_word[4].u_sram.u_macro (10.52, 92.4)       PASS
base      VSS  1.90     13.3      pass  u_input_buffer.g_half[0].g_word[7].u_sram.u_macro (231.832, 138.096)  PASS
========  ===  =======  ========  ====  ====================================================================  =======

2.7 Final drop, layout of runs D5 and D6
----------------------------------------

The final drop is laid out by placing its logic again on the base's
floorplan, read from the base's routed DEF (section 10). Its layout was
first made in run D5, and the release run's drop, run D6, made the same
final DEF (same checksum) and went through the whole sign-off with SIGNOFF
PASS. The figures below come from run D5's flow reports and its shift
simulation, beside the base's of run 27, whose final DEF is that of run 28.

=================================  ==============  ==============
Figure                             Base, run 27    Drop, run D5
=================================  ==============  ==============
Worst setup slack, func SS         +28.6 ps        +20.7 ps
Worst hold slack, FF               +8.9 ps         +8.2 ps
Cells, logic, buffers and taps     86,086          89,100
Cell area, floorplan check         13,077 um2      13,461 um2
Placeable utilization              50.8%           52.3%
Flops on each clk chain            2,264 or 2,265  2,316
Flops on the cfg_clk chain         63              63
Macros as in the base              20 of 20        20 of 20
=================================  ==============  ==============

The drop's chain lengths come from the shift simulation of its routed
netlist in run D5, which shifted all eight chains.

2.8 Final drop hand-off figures
-------------------------------

The drop's own clock arrival and port slack come from ``make handoff
VARIANT=drop`` in run D6, the release run's drop, on its routed layout. The
clock arrival at the registers is given below.

=======  ======  =========  ============  ==============  ========  =============  ==========
Clock    Corner  Registers  Earliest, ps  Early mean, ps  Mean, ps  Late mean, ps  Latest, ps
=======  ======  =========  ============  ==============  ========  =============  ==========
clk      SS      16216      240.8         250.8           271.2     291.5          305.7
clk      FF      16216      134.2         142.4           153.3     164.2          175.5
cfg_clk  SS      67         92.8          94.6            103.7     112.9          113.7
cfg_clk  FF      67         49.7          50.9            55.4      59.9           61.1
=======  ======  =========  ============  ==============  ========  =============  ==========

The port slack of the project's SDC and of the drop's hand-off SDC, timed
on the drop's layout, is given below.

====================================  ==================  ===================  =================  ==================
Ports                                 Setup, project, ps  Setup, hand-off, ps  Hold, project, ps  Hold, hand-off, ps
====================================  ==================  ===================  =================  ==================
in_data, in_valid, in_last            238.7               238.0                11.3               11.7
in_ready                              155.0               132.1                55.2               47.2
out_ready                             94.9                94.2                 21.9               22.3
out_data, out_valid                   168.3               145.5                22.9               19.0
reg_req, reg_we, reg_addr, reg_wdata  2856.4              2855.8               9.7                9.6
reg_rdata, reg_ack                    2791.6              2790.9               34.3               34.1
scan_in                               6721.1              6720.4               12.2               12.1
scan_out                              6557.0              6547.6               46.0               45.8
====================================  ==================  ===================  =================  ==================

The threshold mix and IR drop of both revisions from the release run (runs
28 and D6), as ``make revision-table`` wrote them, are given below.

========  ==============  =======  ========  =========  =======
Revision  Flavour         Cells    Cells, %  Area, um2  Area, %
========  ==============  =======  ========  =========  =======
base      LVT             76,283   88.6      12,080.7   92.4
base      SLVT            9,803    11.4      996.3      7.6
base      Cells           86,086   100.0     13,077.0   100.0
base      Fill and decap  105,029            12,670.5
base      Macros          20                 7,062.5
drop      LVT             72,886   81.8      11,754.2   87.3
drop      SLVT            16,214   18.2      1,707.1    12.7
drop      Cells           89,100   100.0     13,461.3   100.0
drop      Fill and decap  105,666            12,286.3
drop      Macros          20                 7,062.5
========  ==============  =======  ========  =========  =======

========  ===  =======  ========  ====  ====================================================================  =======
Revision  Net  Drop, %  Drop, mV  Item  Worst place, um                                                       Verdict
========  ===  =======  ========  ====  ====================================================================  =======
base      VDD  1.71     11.9      pass  u_input_buffer.g_half[0].g_word[4].u_sram.u_macro (10.52, 92.4)       PASS
base      VSS  1.90     13.3      pass  u_input_buffer.g_half[0].g_word[7].u_sram.u_macro (231.832, 138.096)  PASS
drop      VDD  1.71     11.9      pass  u_input_buffer.g_half[0].g_word[4].u_sram.u_macro (10.52, 92.4)       PASS
drop      VSS  1.90     13.3      pass  u_input_buffer.g_half[0].g_word[7].u_sram.u_macro (231.832, 138.096)  PASS
========  ===  =======  ========  ====  ====================================================================  =======

The base's figures of sections 2.3, 2.4 and 2.6 do not apply to the drop, whose cells, clock tree and timing
views are its own.

3 Abstract
==========

3.1 Outline and pins
--------------------

The block is a rectangle of the size given in section 2.1, with its rows
and cells 2.16 um inside each edge. Every signal pin lies on the south or
west edge, in the order of the baseband spine, so that the QR unit and the
decoder meet the block on its long south edge and the control bus and the
tester on its west edge. clk enters near the middle of the south edge. The
west pins stay in the lowest 28 um of the core, beside the register port.

Each pin is a shape of 0.024 x 0.084 um on the edge, on M5 on the south
edge and on M4 on the west edge. The pins stand on the block's M5 and M4
track grids (offset 0.012 um, pitch 0.048 um), so they stay on the top's
tracks when the block's origin lies on a multiple of 0.048 um.

3.2 Keep-out and routing over the block
---------------------------------------

The abstract obstructs every metal layer from M1 to M9 over the whole
outline, and the threshold implant layers too. The top may therefore route
no signal over the block, and reaches each signal pin from outside the
outline on the pin's own layer. Only the top's supply grid meets the block
inside the outline, on the supply pins of section 9. Signals inside the
block use M1 to M7, and M8 and M9 carry only the supply straps.

4 Clocks
========

The block has two clocks, asynchronous to each other in the functional
mode. Their periods are given below.

=========  =========  ==========  ========  =============================
Clock      Port       func        shift     Uncertainty, setup and hold
=========  =========  ==========  ========  =============================
clk        clk        0.943 ns    10 ns     28 ps, 8 ps
cfg_clk    cfg_clk    5.0 ns      10 ns     28 ps, 8 ps
=========  =========  ==========  ========  =============================

Each clock has a built tree inside the block. The insertion delay from the
clock pin to the flops is given in section 2.3 and carried by the timing
views. The top's tree must allow for it, so that the top's flops on paths
to and from the block are clocked near the block's mean arrival plus the
top's own delay to the block's clock pin. The memories inside the block are
clocked through buffers of their own and are not part of the mean.

5 Constraints
=============

5.1 Modes
---------

The block is timed in two modes, each with an SDC of its own. In func,
scan_en and scan_in are held at 0. In shift, scan_en is held at 1, every
scan flop takes its scan input, every clock gate is open, and both clocks
run at 10 ns. There is no separate capture mode. Both modes use 5% derates
on cells and nets, 10% on the memories (which have a typical view only), a
load of 5 fF on every port and a BUFx2 driver on every input.

The asynchronous reset inputs have a setup bound of one period of their
own functional clock and no hold check. The crossings between clk and
cfg_clk are bounded to one clk period, 943 ps, with no hold check, in both
modes.

5.2 Port budgets
----------------

The outside delays of the ports are the specification's, and they count
from the mean clock arrival at the block's registers, not from the clock
pin. The minimum outside delay is 0 everywhere. The table below gives each
budget and what it leaves inside the block for the path between the pin
and its register, which is the period less the outside delay and the setup
uncertainty.

==================  =======  ========  ===============  ===================
Ports               Clock    Period    Outside delay    Left for the block
==================  =======  ========  ===============  ===================
in\_ (func)         clk      943 ps    380 ps           535 ps
out\_ (func)        clk      943 ps    420 ps           495 ps
reg\_ (func)        cfg_clk  5.0 ns    2.0 ns           2.972 ns
every port (shift)  both     10 ns     3.0 ns           6.972 ns
==================  =======  ========  ===============  ===================

The top must deliver each input within its outside delay of the clock edge
at the block's registers, and must capture each output no later than its
outside delay before the next edge there. The slack that the block leaves
at its ports is given in section 2.4.

5.3 Hand-off SDC
----------------

The hand-off SDC of a mode and corner gives the same budgets as plain
delays against the clock at the block's clock pin, so it reads no other
file and can be used without the tools that built the block. Each plain
delay is the budget shifted by the registers' mean clock arrival at that
corner (section 2.3), as follows:

- an input's maximum delay is the budget plus the late mean;
- an input's minimum delay is the early mean;
- an output's maximum delay is the budget less the early mean;
- an output's minimum delay is the late mean negated.

The files therefore differ between corners, and each is valid only with
the timing view and parasitics of its own corner. The generated files are
checked for any path, file read, environment access, helper of the
sign-off command or delay that is not plain. Each is then timed on the
routed block, and its port slack is compared with that under the project's
SDC. ``make handoff`` fails if the hand-off SDC gives any group of ports
more than 5 ps more slack. In run 28 the inputs agree within 0.6 ps in
both modes and corners, and the hand-off SDC gives no group more than
0.3 ps more slack. Outputs show up to 16.2 ps less slack under the hand-off
SDC at SS and up to 7.9 ps less at FF (section 2.4), because the project's
reference register shares the clock tree with the launching flops, and the
shared part cancels there but not against a plain delay.

The timing views are written from the functional hand-off SDC of their
corner without the driving cell, which the top supplies. The views leave
out exceptions given with ``-to`` or ``-through``. In this block those are
only the crossings between the two clocks, which give the views no arc.

6 Resets
========

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Both are
asynchronous inputs, each sampled by a two-flop synchronizer of its own
domain, so every port output changes only at an edge of its own clock.
Each input must be held low for at least three rising edges of its running
clock, and both must be applied after power-up with both clocks running.
What each reset does at the ports is summarized below, with E1, E2, R2 and
R3 as the Fermoy-MDET interface specification, section 8, defines them.

=========  ======================================  ======================================
Reset      Ports during the reset                  Ports after it
=========  ======================================  ======================================
rst_n      in_ready and out_valid low from the     in_ready high in the cycle after R2,
           cycle after E2 until R2, so no beat     so a beat can transfer at R3. The
           transfers at E3 to R2. A beat can       next input beat is beat 0 of a record,
           still transfer at E1 and E2. reg_ack    and the sequence count starts at 0.
           does not change.                        The registers return to their reset
                                                   values.
cfg_rst_n  reg_ack low from the cycle after E2     The register port takes a new request
           until R2. A rise at E1 or E2 is no      once it sees the core's acknowledge
           acknowledge. The datapath and the       low. An access in progress at the
           registers keep running.                 reset is not acknowledged.
=========  ======================================  ======================================

A core reset drops every record in the buffer, every subcarrier in flight
and every beat in the output FIFO. A register access that meets a core
reset is performed once and acknowledged once. clk must run while the
register port is used.

7 Registers and LLR format
==========================

The register map, with addresses, access types and reset values, is given
in the Fermoy-MDET interface specification, section 7.2, and the
handshake in section 7.1.

CTRL.labels (CTRL bit 4) selects the bit labelling of the LLR beat: 0 for
IEEE 802.11 and 1 for 3GPP TS 36.211. It resets to 0. The beat format, the
two labellings and the LLR's range and sign are given in the Fermoy-MDET
interface specification, section 4. The values in CTRL when a subcarrier's
LLRs are formed are the ones used, so a change of CTRL.labels while
subcarriers are in flight can apply to any of them. The top should change
it only while the block is idle.

The base forms each LLR from its distance difference by the shift in
CTRL.llr_shift (CTRL bits 11 to 8, reset value 9), with rounding and
saturation, and ignores the record's nscale fields. The final drop scales
each stream's LLRs by the inverse noise scale of its record instead, with
rounding and saturation to the same range of -15 to +15. In the drop
CTRL.llr_shift can still be written and read, but it has no effect on the
LLRs. At the unit scale of 64 the drop gives the base's LLR at the reset
shift. The drop's format is defined in the Fermoy-MDET interface
specification, section 10. Both revisions keep the ports, the beat of 128
bits and the places of the LLRs in it, and the drop takes 4 more cycles to
the beat (section 10).

8 Scan
======

The block has eight chains, listed in section 2.5 for the base and in
section 2.7 for the final drop, each in one clock domain, so no lock-up
latch is needed. Chains 0 to 6 shift on clk and chain 7 on cfg_clk, both
at 10 ns. scan_en at 1 selects the shift, and holds
every clock gate open. The tester drives every input and strobes every
output 3 ns from its clock edge. No chain inverts, so a bit appears at
scan_out unchanged after as many shift cycles as the chain has flops. The
clk chains of the drop are longer than those of the base, so the shift
counts of the tester differ between revisions. The flops of the reset
synchronizers are on no chain.

In functional use scan_en and every scan_in must be held at 0, and each
scan_out is then 0, because it is gated by scan_en. The chains were
checked by a shift simulation of the routed netlist (Fermoy-MDET scan shift
test), in run 28 for the base and in run D5 for the drop. No test pattern
was generated for either revision.

9 Power
=======

9.1 Supply pins and the top's grid
----------------------------------

The block has one supply, VDD and VSS, whose pins are the M8 and M9 straps
of section 2.2. The top's grid must join the block on the M9 straps, on
which sign-off fed the block, either by M9 straps of its own that run on
exactly the block's straps (same net, position and width) or from the pad
layer through V9. With the block in R0, VSS straps stand at 6.160 um and
VDD straps at 16.960 um from its west edge, and every 21.6 um after that.
A top grid of 21.6 um on M9 therefore meets every strap when its phase
matches. The M8 straps join the M9 straps inside the block and end about
2.1 um inside the outline, under the obstruction, so the top cannot reach
them from outside. Every M9 strap of both nets must be fed.

9.2 Share of the IR drop limit
------------------------------

The specification's limit is 3% of the supply for the static drop on each
rail. Sign-off holds every M9 strap of the block at the supply along its
whole length, so the block's figure in section 2.6 covers only the drop
from the M9 straps down to the cells. The drop of the top's grid, from its
own sources to the block's M9 straps, adds to it. To keep the sum within
3%, the top's grid may drop at most 3% less the block's figure, at the
block's power of section 2.6. With the figures of run 27 that leaves 1.29%
on VDD and 1.10% on VSS.

A top that feeds the straps at points, such as bumps, also moves current
along the M9 straps inside the block, which the ideal feed of sign-off does
not. Its drop is therefore to be read at the block's cells, not at its
straps.

10 Base and final drop
======================

Both revisions ship. The final drop is built from the base by patches to
the frozen RTL (Fermoy-MDET design specification, section 11), and is laid
out by placing its logic again on the base's floorplan, which it reads from
the base's routed DEF. The outline, rows, tracks, pins, macros, keep-outs
and power grid are taken over and never placed again. In run D5 the drop's
layout script found all 417 macro, pin and keep-out shapes and all 158,516
grid shapes as in the base, and the sign-off's frozen check passed on the
pins, the pin order and the outline. The top can therefore place either
revision in the same site. The differences are
given below.

========================  =================================  =================================
Item                      Base                               Final drop
========================  =================================  =================================
LLRs                      Shifted by CTRL.llr_shift,         Scaled by each stream's inverse
                          rounded and saturated              noise scale, rounded and saturated
Record fields read        nscale ignored                     nscale read
CTRL.llr_shift            Sets the shift                     Read and written, no effect
Latency to the LLR beat   126 cycles                         130 cycles, the plan's limit
Synthesized cells         75,356                             76,761 (+1,405)
Layout figures            Sections 2.1 to 2.6                Section 2.7, hand-off in 2.8
Scan chains               Section 2.5                        Longer clk chains, section 2.7
Outline, pins, macros     As in section 2                    Unchanged, checked in D5 and D6
Supply pins               As in section 2.2                  Unchanged, grid taken from the base
Timing views, SDC         As in sections 2.3 and 5           The drop's own
========================  =================================  =================================

The latency counts edges from the capture of the record's read address to
the beat's transfer, as the Fermoy-MDET interface specification, section 5,
defines it. At an idle block a record whose last beat transfers at edge E
gives its LLR beat at edge E + 131 in the base and E + 135 in the drop. The
synthesized counts are those of ``make synth`` for each revision with the
same script, in run D4.

The revision table of section 2.6 is written by ``make revision-table``
for every revision named in REVISIONS (base and drop by default), and by
``make signoff`` for the revision just signed off. It fails if a
revision's final DEF or sign-off report is missing.

11 Not checked
==============

The following were not run or not read for these notes:

- The LEF abstract was not compared with the GDS by a tool, the drop's
  abstract was not compared with the base's, and no top has been routed
  against either.
- The timing views were not compared with flat timing of the netlist and
  its SPEF at a top.
- No top grid was built, so the join on M9 and the drop of section 9.2 are
  untried.
- The views and hand-off SDC exist at SS and FF only. There is no typical
  view.
- The decoder team's approval of the drop's LLR format is not on record.

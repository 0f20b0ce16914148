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
mdet.spef              Extracted parasitics of the routed netlist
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
handoff`` on the layout of run 17.
Run 18 took the same layout through the whole sign-off and ended SIGNOFF
OPEN, on the shift-mode port budgets alone. The final drop has no layout
yet, so it has no figures here.

2.1 Outline and signal pins
---------------------------

The outline is 203.472 x 127.170 um, with an aspect ratio of 1.600. The
signal pins by edge are given below. Positions are pin centres along the
edge, from the south-west corner.

=====  ====  ======  ================  ==============
Edge   Pins  Layers  Centres, um       Pitch, um
=====  ====  ======  ================  ==============
south  263   M5      2.556 to 200.940  0.720 to 0.768
west   92    M4      2.316 to 30.012   0.288 to 0.336
north  0
east   0
=====  ====  ======  ================  ==============

The order of the pins along each edge is given below, west to east on the
south edge and south to north on the west edge.

=====  ===============  =====  =====  =========  ========
Edge   Pins in order    Count  Layer  First, um  Last, um
=====  ===============  =====  =====  =========  ========
south  in_data[0:127]   128    M5     2.556      98.700
south  in_valid         1      M5     99.468     99.468
south  in_last          1      M5     100.236    100.236
south  in_ready         1      M5     100.956    100.956
south  rst_n            1      M5     101.724    101.724
south  clk              1      M5     102.492    102.492
south  out_ready        1      M5     103.260    103.260
south  out_valid        1      M5     104.028    104.028
south  out_data[0:127]  128    M5     104.748    200.940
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
VDD  M8     horizontal  6       1.600      21.600     13.201 to 121.201  2.160 to 201.312
VDD  M9     vertical    9       1.600      21.600     16.960 to 189.760  2.151 to 125.019
VSS  M8     horizontal  6       1.600      21.600     7.417 to 115.417   2.160 to 201.360
VSS  M9     vertical    10      1.600      21.600     6.160 to 200.560   2.151 to 125.019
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
clk      SS      9654       210.0         224.5           242.9     261.4          282.9
clk      FF      9654       113.9         125.6           135.3     145.0          160.6
cfg_clk  SS      67         88.5          90.3            98.9      107.5          109.0
cfg_clk  FF      67         48.1          48.7            53.0      57.3           57.9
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
in_data, in_valid, in_last            256.7               256.8                12.9               13.1
in_ready                              228.9               214.0                74.9               67.1
out_ready                             68.3                68.3                 29.7               29.9
out_data, out_valid                   155.4               140.5                23.2               18.9
reg_req, reg_we, reg_addr, reg_wdata  2855.1              2855.5               11.6               11.7
reg_rdata, reg_ack                    2733.9              2733.5               33.8               33.9
scan_in                               6776.9              6776.9               11.5               11.6
scan_out                              6634.3              6625.4               43.8               39.5
====================================  ==================  ===================  =================  ==================

2.5 Scan chains
---------------

The chains of the routed netlist are given below, from the flow's stitch
list.

=====  =======  ======  ==========  ===========
Chain  Clock    Length  Input       Output
=====  =======  ======  ==========  ===========
0      clk      1378    scan_in[0]  scan_out[0]
1      clk      1379    scan_in[1]  scan_out[1]
2      clk      1378    scan_in[2]  scan_out[2]
3      clk      1379    scan_in[3]  scan_out[3]
4      clk      1378    scan_in[4]  scan_out[4]
5      clk      1379    scan_in[5]  scan_out[5]
6      clk      1379    scan_in[6]  scan_out[6]
7      cfg_clk  63      scan_in[7]  scan_out[7]
=====  =======  ======  ==========  ===========

2.6 Threshold mix and IR drop
-----------------------------

The cells of each revision by threshold flavour are given below, from the
final DEF. Taps are counted with the LVT cells, as in the floorplan check,
so the cell area is that of sign-off plus the taps.

========  ==============  ======  ========  =========  =======
Revision  Flavour         Cells   Cells, %  Area, um2  Area, %
========  ==============  ======  ========  =========  =======
base      LVT             48,202  95.3      7,470.7    96.9
base      SLVT            2,373   4.7       237.3      3.1
base      Cells           50,575  100.0     7,708.0    100.0
base      Fill and decap  60,380            7,409.2
base      Macros          20                7,062.5
========  ==============  ======  ========  =========  =======

The static IR drop of each rail is given below. It comes from sign-off's
ir check run alone on the run 17 layout (``signoff run --only ir``, hence
the verdict PARTIAL), which gave the figures of the whole run 18 again.
The power is that of the workload at the typical corner, 112.3 mW in run
18, with 1.5 mW taken for every macro. The worst place is the instance
with the largest drop, at its position.

========  ===  =======  ========  ====  =================================================================  =======
Revision  Net  Drop, %  Drop, mV  Item  Worst place, um                                                    Verdict
========  ===  =======  ========  ====  =================================================================  =======
base      VDD  1.69     11.9      pass  u_input_buffer.g_half[1].g_word[3].u_sram.u_macro (10.52, 91.152)  PARTIAL
base      VSS  1.37     9.6       pass  u_output_fifo.g_bank[0].u_regfile.u_macro (142.196, 18.72)         PARTIAL
========  ===  =======  ========  ====  =================================================================  =======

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
more than 5 ps more slack. On the run 17 layout inputs agree within 0.4 ps
(section 2.4). Outputs show up to 15 ps less slack under the hand-off SDC,
because the project's reference register shares the clock tree with the
launching flops, and the shared part cancels there but not against a plain
delay.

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

The final drop scales each stream's LLRs by the inverse noise scale of its
record (the nscale fields, which the base ignores), with rounding and
saturation. Its LLR format is defined in the Fermoy-MDET interface
specification, final drop LLR format. What is known so far is that the drop
keeps the ports and the beat of 128 bits, and that its scaling is budgeted
at 4 cycles (Fermoy-MDET design specification, section 11).

8 Scan
======

The block has eight chains, listed in section 2.5, each in one clock
domain, so no lock-up latch is needed. Chains 0 to 6 shift on clk and chain
7 on cfg_clk, both at 10 ns. scan_en at 1 selects the shift, and holds
every clock gate open. The tester drives every input and strobes every
output 3 ns from its clock edge. No chain inverts, so a bit appears at
scan_out unchanged after as many shift cycles as the chain has flops. The flops of the reset synchronizers are on
no chain.

In functional use scan_en and every scan_in must be held at 0, and each
scan_out is then 0, because it is gated by scan_en. The chains were
checked by a shift simulation of the netlist (Fermoy-MDET scan shift
test). No test pattern was generated for the block.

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
block's power of section 2.6. With the figures of run 18 that leaves 1.31%
on VDD and 1.63% on VSS.

A top that feeds the straps at points, such as bumps, also moves current
along the M9 straps inside the block, which the ideal feed of sign-off does
not. Its drop is therefore to be read at the block's cells, not at its
straps.

10 Base and final drop
======================

The final drop is built from the base by a patch to the frozen RTL, and is
laid out again in the same outline with the same pins and macro placement.
The differences planned in the Fermoy-MDET design specification, section
11, are given below. The drop's measured figures will stand in section 2
once it is routed and signed off.

========================  =================================  =================================
Item                      Base                               Final drop
========================  =================================  =================================
LLRs                      Unscaled                           Scaled by each stream's inverse
                                                             noise scale, rounded and saturated
Record fields read        nscale ignored                     nscale read
Latency to the LLR beat   122 cycles (limit 130)             Up to 4 cycles more, by budget
Cells                     41,474 synthesized                 About 4,000 more, by budget
Placeable utilization     51.0%                              About 55%, by plan
Outline, pins, macros     As in section 2                    Unchanged
Abstract, supply pins     As in sections 2 and 3             Unchanged by plan, to be measured
Timing views, SDC         As in sections 2.3 and 5           New, from the drop's layout
========================  =================================  =================================

The revision table of section 2.6 is written by ``make revision-table``
for every revision named in REVISIONS (base and drop by default), and by
``make signoff`` for the revision just signed off. It fails if a
revision's final DEF or sign-off report is missing.

11 Not checked
==============

The following were not run for these notes:

- The LEF abstract was not compared with the GDS by a tool, and no top has
  been routed against it.
- The timing views were not compared with flat timing of the netlist and
  its SPEF at a top.
- No top grid was built, so the join on M9 and the drop of section 9.2 are
  untried.
- The views and hand-off SDC exist at SS and FF only. There is no typical
  view.
- The final drop has no layout, so none of its figures is measured.

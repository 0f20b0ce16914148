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
copies, and each detects every fourth subcarrier. These notes cover
release 1.1. Both revisions, the base and the final drop (section 10),
carry a fabric of spare cells (section 12), and the register port's
handshake after its own reset was fixed (section 11) by a metal-only ECO of
each revision's routed layout.

Each revision is therefore laid out twice, as given below. The pre-ECO
layouts, base and drop, are built from release 1.0's RTL with the spare
cells, and serve only as the starting point of the ECO. They do not ship.
The ECO layouts, base-eco and drop-eco, ship.

========  ===================  ==================================  ===  =====
Layout    Build folder         Content                             Run  Ships
========  ===================  ==================================  ===  =====
base      build/mdet/base      Base of release 1.0, with spares    32   No
drop      build/mdet/drop      Final drop of release 1.0, with     D10  No
                               spares
base-eco  build/mdet/base-eco  base after the register-port ECO    E1   Yes
drop-eco  build/mdet/drop-eco  drop after the register-port ECO    E2   Yes
========  ===================  ==================================  ===  =====

One ``make signoff`` from a clean checkout of the release commit (runs 34,
D12, E5 and E6, run record of release 1.1, section 5.2) signed off the four
layouts, and the working tree, built again on the same machine, made the
same four DEFs, byte for byte, and for both ECO layouts the same hand-off
views, byte for byte but for the GDS files, which a layout comparison of
their cells, layers and shapes finds equal, and the same tables of this
document.

The block is delivered as the views in the table below. ``make handoff
VARIANT=base-eco`` writes them for the base to
``build/mdet/base-eco/handoff``, and ``make handoff VARIANT=drop-eco`` for
the final drop to ``build/mdet/drop-eco/handoff``, each from its ECO layout.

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

The abstracts written in runs E1 and E2 are the same file, byte for byte,
as that of release 1.0, so the top places release 1.1 in the same site. The
ports, the record and LLR formats and the registers are defined in the
Fermoy-MDET interface specification. This document gives what the top needs
to place, route, power, time and test the block.

2 Measured figures
==================

The measured figures of the layouts are in this section, and those of the
spare cells in section 12. The tables are those that ``make handoff`` writes
to handoff_figures/integration_tables.rst and ``make revision-table`` to
revisions.rst, so they can be refreshed from a new layout. Unless a table
says otherwise, the base's figures come from ``make handoff
VARIANT=base-eco`` on the base's ECO layout in run E1. The final drop's are
kept apart in sections 2.7 and 2.8 and come from ``make handoff
VARIANT=drop-eco`` on the drop's ECO layout in run E2. These are the two
layouts that ship.

The outline, the signal and supply pins and the scan chains are as in
release 1.0. The clock arrival and the port slack changed, because the
pre-ECO layouts (runs 32 and D10) were placed and routed again with the
spare cells, and their clock trees take the spare flops as leaves. The ECO
layouts keep those trees. The threshold mix and IR drop of sections 2.6 and
2.8 come from the whole sign-off runs of E1 and E2.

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
and late means. The registers include the spare flops of section 12, 122 on
clk and 8 on cfg_clk, which are leaves of the trees whether an ECO uses them
or not.

=======  ======  =========  ============  ==============  ========  =============  ==========
Clock    Corner  Registers  Earliest, ps  Early mean, ps  Mean, ps  Late mean, ps  Latest, ps
=======  ======  =========  ============  ==============  ========  =============  ==========
clk      SS      15978      233.6         245.2           265.3     285.5          298.2
clk      FF      15978      129.8         140.7           151.6     162.6          171.3
cfg_clk  SS      75         92.5          94.2            102.6     111.0          113.1
cfg_clk  FF      75         49.4          51.3            55.6      59.9           61.4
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
in_data, in_valid, in_last            235.2               234.6                21.9               22.4
in_ready                              144.4               133.4                72.7               67.7
out_ready                             82.4                81.7                 29.4               29.9
out_data, out_valid                   156.3               145.2                38.5               20.4
reg_req, reg_we, reg_addr, reg_wdata  2834.9              2834.7               11.4               11.4
reg_rdata, reg_ack                    2754.6              2754.5               36.1               36.2
scan_in                               6743.0              6742.3               13.3               13.3
scan_out                              6633.9              6620.4               47.8               48.0
====================================  ==================  ===================  =================  ==================

2.5 Scan chains
---------------

The chains of run E1's routed netlist are given below, from the stitch list
of its pre-ECO layout (run 32), which the ECO leaves as it is. They are as
in release 1.0, and no spare flop is on them. The shift simulation of the
routed netlist in run E1 passed all eight.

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

The cells of the base's ECO layout by threshold flavour are given below,
from the final DEF of run E1. Taps are counted with the LVT cells, as in
the floorplan check, so the cell area is that of sign-off plus the taps.
The spare cells are counted in their flavour, LVT.

========  ==============  =======  ========  =========  =======
Revision  Flavour         Cells    Cells, %  Area, um2  Area, %
========  ==============  =======  ========  =========  =======
base-eco  LVT             76,756   88.4      12,151.8   92.3
base-eco  SLVT            10,114   11.6      1,009.6    7.7
base-eco  Cells           86,870   100.0     13,161.4   100.0
base-eco  Fill and decap  105,102            12,586.2
base-eco  Macros          20                 7,062.5
========  ==============  =======  ========  =========  =======

The static IR drop of each rail is given below, from the ir check of run
E1's whole sign-off run. The power is that of the workload at the typical
corner, 130.3 mW in run E1, with 1.5 mW taken for every macro. The
worst place is the instance with the largest drop, at its position. On VDD
it is a buffer memory of the west columns, and on VSS the memory of word 7
in the north-east corner.

========  ===  =======  ========  ====  ====================================================================  =======
Revision  Net  Drop, %  Drop, mV  Item  Worst place, um                                                       Verdict
========  ===  =======  ========  ====  ====================================================================  =======
base-eco  VDD  1.71     11.9      pass  u_input_buffer.g_half[0].g_word[4].u_sram.u_macro (10.52, 92.4)       PASS
base-eco  VSS  1.90     13.3      pass  u_input_buffer.g_half[0].g_word[7].u_sram.u_macro (231.832, 138.096)  PASS
========  ===  =======  ========  ====  ====================================================================  =======

2.7 Final drop, layout of run E2
--------------------------------

The final drop is laid out by placing its logic again on the base's
floorplan, read from the base's routed DEF (section 10). In release 1.1 the
pre-ECO drop was laid out in this way on run 32's routed base, with the
spare cells, in run D10, and its ECO layout was made from it in run E2. The
figures below come from the final reports and the floorplan checks of both
ECO layouts, runs E1 and E2. Cells and areas include the spare cells.

=================================  ================  ==================
Figure                             Base, run E1      Drop, run E2
=================================  ================  ==================
Worst setup slack, func SS         +20.0 ps          +12.1 ps
Worst hold slack, FF               +9.1 ps           +10.1 ps
Cells, logic, buffers and taps     86,870            89,932
Cell area, floorplan check         13,161 um2        13,588 um2
Placeable utilization              51.1%             52.8%
Spare cells                        1,228, 26 in use  1,228, 25 in use
Flops on each clk chain            2,264 or 2,265    2,316
Flops on the cfg_clk chain         63                63
Macros                             20                20, as in the base
=================================  ================  ==================

The chain lengths come from the shift simulations of the routed netlists
in runs E1 and E2, which shifted all eight chains of each. They are as in
release 1.0.

2.8 Final drop hand-off figures
-------------------------------

The drop's own clock arrival and port slack come from ``make handoff
VARIANT=drop-eco`` in run E2, on the drop's ECO layout. Its outline, signal
pins and supply straps are those of sections 2.1 and 2.2. The clock arrival
at the registers, with the 122 spare flops on clk and the 8 on cfg_clk, is
given below.

=======  ======  =========  ============  ==============  ========  =============  ==========
Clock    Corner  Registers  Earliest, ps  Early mean, ps  Mean, ps  Late mean, ps  Latest, ps
=======  ======  =========  ============  ==============  ========  =============  ==========
clk      SS      16338      245.1         254.5           275.3     296.0          309.3
clk      FF      16338      132.3         143.3           154.3     165.3          175.8
cfg_clk  SS      75         93.1          95.4            104.7     114.0          116.1
cfg_clk  FF      75         50.0          50.9            55.5      60.1           61.1
=======  ======  =========  ============  ==============  ========  =============  ==========

The port slack of the project's SDC and of the drop's hand-off SDC, timed
on the drop's layout, is given below.

====================================  ==================  ===================  =================  ==================
Ports                                 Setup, project, ps  Setup, hand-off, ps  Hold, project, ps  Hold, hand-off, ps
====================================  ==================  ===================  =================  ==================
in_data, in_valid, in_last            240.8               239.9                25.3               25.5
in_ready                              117.3               107.2                41.9               37.4
out_ready                             95.9                95.1                 36.5               36.6
out_data, out_valid                   174.0               163.8                22.4               17.9
reg_req, reg_we, reg_addr, reg_wdata  2834.6              2833.6               11.0               10.6
reg_rdata, reg_ack                    2789.3              2788.2               34.4               34.1
scan_in                               6690.5              6689.7               11.8               11.5
scan_out                              6607.5              6597.3               46.4               46.1
====================================  ==================  ===================  =================  ==================

The threshold mix and IR drop of both ECO layouts, as ``make
revision-table`` wrote them from runs E1 and E2, are given below.

========  ==============  =======  ========  =========  =======
Revision  Flavour         Cells    Cells, %  Area, um2  Area, %
========  ==============  =======  ========  =========  =======
base-eco  LVT             76,756   88.4      12,151.8   92.3
base-eco  SLVT            10,114   11.6      1,009.6    7.7
base-eco  Cells           86,870   100.0     13,161.4   100.0
base-eco  Fill and decap  105,102            12,586.2
base-eco  Macros          20                 7,062.5
drop-eco  LVT             73,240   81.4      11,813.0   86.9
drop-eco  SLVT            16,692   18.6      1,775.4    13.1
drop-eco  Cells           89,932   100.0     13,588.4   100.0
drop-eco  Fill and decap  104,785            12,159.2
drop-eco  Macros          20                 7,062.5
========  ==============  =======  ========  =========  =======

========  ===  =======  ========  ====  ====================================================================  =======
Revision  Net  Drop, %  Drop, mV  Item  Worst place, um                                                       Verdict
========  ===  =======  ========  ====  ====================================================================  =======
base-eco  VDD  1.71     11.9      pass  u_input_buffer.g_half[0].g_word[4].u_sram.u_macro (10.52, 92.4)       PASS
base-eco  VSS  1.90     13.3      pass  u_input_buffer.g_half[0].g_word[7].u_sram.u_macro (231.832, 138.096)  PASS
drop-eco  VDD  1.71     11.9      pass  u_input_buffer.g_half[0].g_word[4].u_sram.u_macro (10.52, 92.4)       PASS
drop-eco  VSS  1.90     13.3      pass  u_input_buffer.g_half[0].g_word[7].u_sram.u_macro (231.832, 138.096)  PASS
========  ===  =======  ========  ====  ====================================================================  =======

The base's figures of sections 2.3, 2.4 and 2.6 do not apply to the drop,
whose cells, clock tree and timing views are its own.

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
more than 5 ps more slack. In run E1 the inputs agree within 0.7 ps in
both modes and corners, and the hand-off SDC gives no group more than
0.5 ps more slack. Outputs show up to 13.5 ps less slack under the hand-off
SDC at SS and up to 18.1 ps less at FF (section 2.4), because the project's
reference register shares the clock tree with the launching flops, and the
shared part cancels there but not against a plain delay. In run E2 the
inputs agree within 1.1 ps, no group gains more than 0.2 ps, and outputs
lose up to 10.3 ps at SS and 12.4 ps at FF.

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
clock. Both must be applied after power-up and after scan shift, with both
clocks running, in the order of section 11. What each reset does at the
ports is summarized below, with E1, E2, R2 and R3 as the Fermoy-MDET
interface specification, section 8, defines them.

=========  ======================================  ======================================
Reset      Ports during the reset                  Ports after it
=========  ======================================  ======================================
rst_n      in_ready and out_valid low from the     in_ready high in the cycle after R2,
           cycle after E2 until R2, so no beat     so a beat can transfer at R3. The
           transfers at E3 to R2. A beat can       next input beat is beat 0 of a record,
           still transfer at E1 and E2. reg_ack    and the sequence count starts at 0.
           does not change.                        The registers return to their reset
                                                   values.
cfg_rst_n  reg_ack low from the cycle after E2     The register port flushes its
           until R2. A rise at E1 or E2            crossing to the core before it takes
           acknowledges the access in progress.    a new request (section 11). An access
           The datapath and the registers keep     in progress at the reset is not
           running.                                acknowledged unless reg_ack rose at
                                                   E1 or E2.
=========  ======================================  ======================================

A core reset drops every record in the buffer, every subcarrier in flight
and every beat in the output FIFO. A register access that meets a core
reset is performed once and acknowledged once. From release 1.1 the
register port can be used while clk is stopped, and a request then waits
for clk (section 11).

7 Registers and LLR format
==========================

The register map, with addresses, access types and reset values, is given
in the Fermoy-MDET interface specification, section 7.2, and the
handshake in section 7.1. The port's behaviour after its own reset changed
in release 1.1 (section 11).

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
synchronizers are on no chain, and neither are the spare flops (section
12), including those that carry the register port's flush.

In functional use scan_en and every scan_in must be held at 0, and each
scan_out is then 0, because it is gated by scan_en. The chains were
checked by a shift simulation of the routed netlist (Fermoy-MDET scan shift
test), in run E1 for the base and in run E2 for the drop. No test pattern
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
block's power of section 2.6. With run E1's figures, 1.71% and 1.90% as in
release 1.0, that leaves 1.29% on VDD and 1.10% on VSS.

A top that feeds the straps at points, such as bumps, also moves current
along the M9 straps inside the block, which the ideal feed of sign-off does
not. Its drop is therefore to be read at the block's cells, not at its
straps.

10 Base and final drop
======================

Both revisions ship, each as its ECO layout, and both take the same
register-port fix. The final drop is built from the base by patches to the
frozen RTL (Fermoy-MDET design specification, section 11), and is laid out
by placing its logic again on the base's floorplan, which it reads from the
base's routed DEF. The outline, rows, tracks, pins, macros, keep-outs and
power grid are taken over and never placed again. In runs D5 and D10 the
drop's layout script found all 417 macro, pin and keep-out shapes and all
158,516 grid shapes as in the base, and in run D5 the sign-off's frozen
check passed on the pins, the pin order and the outline. The top can
therefore place either revision in the same site. The differences are given
below.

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
Outline, pins, macros     As in section 2                    Unchanged, checked in D5, D6 and
                                                             D10
Supply pins               As in section 2.2                  Unchanged, grid taken from the base
Timing views, SDC         As in sections 2.3 and 5           The drop's own
Spares taken by the ECO   19 gates, 7 flops, section 12.3    18 gates, 7 flops, section 12.3
========================  =================================  =================================

The latency counts edges from the capture of the record's read address to
the beat's transfer, as the Fermoy-MDET interface specification, section 5,
defines it. At an idle block a record whose last beat transfers at edge E
gives its LLR beat at edge E + 131 in the base and E + 135 in the drop. The
synthesized counts are those of ``make synth`` for each revision with the
same script, in run D4, on release 1.0's RTL, from which the pre-ECO
layouts are built.

The revision table of section 2.6 is written by ``make revision-table``
for every layout named in REVISIONS (all four by default). ``make signoff``
writes it for each layout as it is signed off, and then for all four. It
fails if a layout's final DEF or sign-off report is missing.

11 Register port after its own reset
====================================

From release 1.1 a register-port reset is followed by a flush of the
port's crossing into the clk domain, before the port takes a new request
(Fermoy-MDET design specification, section 6). The pins, the handshake of
an access with clk running and its bounds are as in release 1.0. What a
requester sees after a cfg_rst_n reset and while clk is stopped is compared
with release 1.0 below, as the Fermoy-MDET interface specification,
sections 7.1 and 8.3, defines it.

==============================  ===============================  ======================================
Case                            Release 1.0                      Release 1.1
==============================  ===============================  ======================================
Port used while clk is stopped  Not allowed                      Allowed. A request waits with reg_ack
                                                                 low and is performed once clk runs.
First request after the reset   Taken once the core's            Waits with reg_ack low until the flush
                                acknowledge is low               has returned, then is performed and
                                                                 acknowledged once, with its own read
                                                                 data.
reg_ack rising at E1 or E2      No acknowledge                   Acknowledges the access in progress,
                                                                 which has been performed.
Access cut by the reset         Not acknowledged. Whether it     Not acknowledged unless reg_ack rose
                                takes effect is free.            at E1 or E2. It can still take effect,
                                                                 with its own address and data, also
                                                                 once a stopped clk runs again.
reg_rdata after the reset       Held until the next read         Cleared at E3, then as the interface
                                                                 specification, section 7.1, gives.
==============================  ===============================  ======================================

While clk is stopped the flush cannot pass, so a request raised after the
reset waits until clk runs again, as does any request raised while clk is
stopped. The Fermoy-MDET interface specification, section 7.1, bounds these
waits, also where a core reset delays the same request. At a lower clk
frequency only the wait grows, and an acknowledge still belongs to the
request that it answers.

The requester must be reset with the port, and its reg_req must keep to
the Fermoy-MDET interface specification, section 8.3. Both resets must be
applied after power-up and after scan shift, with both clocks running, and
rst_n may rise only once cfg_rst_n has been low for at least four rising
edges of cfg_clk (Fermoy-MDET interface specification, section 8.1). The
flops of the crossing in the clk domain are outside the core reset, and
only the flush that follows a register-port reset clears them.

Release 1.0's behaviour was the weakness that the Fermoy-MDET design
specification, section 10, lists. With clk stopped, a request in the first
cfg_clk cycle after a register-port reset could be acknowledged with the
previous read's data, so release 1.0 required clk to run while the port was
used. Release 1.1 drops that requirement.

The flush adds a crossing from cfg_clk into clk and one back. Both fall
under the bounds between the two clocks of section 5.1, so the constraints
did not change. Its registers are spare flops of the register-port corner,
which keep their spare names in the routed netlist and the parasitics
(section 12.3).

12 Spare cells
==============

12.1 Fabric
-----------

Both revisions carry a fabric of spare cells, so that a late fix inside the
block can be made in the metal layers alone, as release 1.1's register-port
fix was (Fermoy-MDET design specification, sections 8.5 and 13). The spares
are placed in clusters after global placement of the pre-ECO layout, and
the ECO layout keeps every cell where it was. In each cluster a tie cell
holds every gate input and each flop's data input low, and every output is
open. The cells of a cluster and of the whole block are given below, from
the placement logs of runs 32 and D10, which agree, with the spares that
release 1.1's ECO took in runs E1 and E2.

=========  ========  ===========  ========  =========  =========  =========
Type       Cell      Per cluster  In block  Area, um2  Taken, E1  Taken, E2
=========  ========  ===========  ========  =========  =========  =========
nand2      NAND2x1   1            122       10.67      6          5
nor2       NOR2x1    1            122       10.67      2          3
inv0 and   INVx1     2            244       10.68      7          6
inv1
aoi21      AOI21x1   1            122       14.23      2          2
oai21      OAI21x1   1            122       14.23      2          2
buf        BUFx2     1            122       8.89       0          0
ao22       AO22x1    1            122       16.01      0          0
dff_clk    DFFHQNx1  1            122       35.58      2          2
dff_cfg    DFFHQNx1  1, corner    8         2.33       5          5
                     only
tielo      TIELOx1   1            122       5.34       0          0
All                  10 or 11     1,228     128.6      26         25
=========  ========  ===========  ========  =========  =========  =========

The clusters stand on a lattice of 8.1 um counted from the core's
south-west corner, at (2.16, 2.16) um in the block. Column k lies at
x = 2.16 + (k + 0.5) x 8.1 um and row j at y = 2.16 + (j + 0.5) x 8.1 um.
The clusters by place are given below, from the routed DEFs of runs E1 and
E2, which agree.

=======================  =========  ========  =====================  ===================
Place                    Pitch, um  Clusters  Lattice points         Spare flops
=======================  =========  ========  =====================  ===================
Register-port corner     8.1        8         k 0 to 1, j 0 to 3     8 on clk, 8 on
                                                                     cfg_clk
Rest of the south strip  8.1        12        k 2 to 4, j 0 to 3     12 on clk
Rest of the core         16.2       102       even k and j           102 on clk
All                                 122                              122 on clk, 8 on
                                                                     cfg_clk
=======================  =========  ========  =====================  ===================

The south strip lies under the west memory columns and holds the register
port and the input registers. A grid point over a macro, its keep-out or a
blocked channel moves to a free place nearby, or is dropped where there is
none. The fabric of each pre-ECO layout is summarized below, from its
placement log.

=======================================  ============  =============
Figure                                   Base, run 32  Drop, run D10
=======================================  ============  =============
Grid points moved                        13            20
Grid points dropped                      27            27
Spare area                               128.6 um2     128.6 um2
Share of the standard-cell area, placed  1.01%         0.99%
Placeable utilization added              0.50 points   0.50 points
Farthest placeable point from a cluster  15.0 um       15.4 um
=======================================  ============  =============

The spare clusters of the base's ECO layout are drawn below, with the
spares that its ECO took in a second colour (``make spare-map`` in run E1).

.. figure:: spare_map.png
   :width: 100%

   Spare clusters of the base's ECO layout, run E1

12.2 Use in an ECO
------------------

A fix that the top needs inside the block can be made as a metal-only ECO
of the block's routed layout. No cell is added, removed or moved, so the
outline, the pins, the abstract and the base layers stay as they are, and
the top takes new timing views, hand-off SDC, netlist, parasitics and GDS. In release 1.1
the ECO changed shapes on M1 to M6 and V1 to V5 alone and rerouted 40 nets
in the base and 39 in the drop, as the comparison of each ECO layout with
its pre-ECO layout gives (runs E1 and E2).

Every spare is named spare_<k>_<j>_<type>, with k and j of its lattice
point in two digits and the type of section 12.1. The tie net of a cluster
is spare_<k>_<j>_lo. A cluster that was moved keeps the name of its lattice
point. An ECO takes a gate of the type it needs by the pattern
spare_*_<type>, the nearest free one first by placed location, and a new
register the nearest free spare flop on its clock. It moves the inputs that
it uses from the tie net onto the new logic, and the rest of the cluster
stays tied. Gates, tie cells and tie nets are dont_touch in the layout
database, and a DEF does not keep the attribute. An ECO must therefore
clear it on each spare that it uses and on that cluster's tie net before
rewiring them.

The clock pin of each spare flop is a leaf of its clock's tree. The dff_clk
flop of every cluster is clocked by clk, and the dff_cfg flop of each
register-port corner cluster by cfg_clk, so a new cfg_clk register can be
made only in the corner. The spare flops are plain DFFHQNx1 flops with an
inverted output and no reset, so a register built on one takes its reset
through the logic on its data input.

The spare flops are on no scan chain, and an ECO does not stitch them in. A
spare flop put into use therefore changes neither the chain lengths nor the
tester's shift counts of section 8, and the logic on it is covered by
functional tests alone.

12.3 Spares taken in release 1.1
--------------------------------

Release 1.1's ECO took 19 gates and 7 flops in the base (run E1) and 18
gates and 7 flops in the drop (run E2), from 1,106 free spares in each,
which are all the spares but the tie cells. All lie in clusters of the
register-port corner, apart from the NAND2 of spare_02_00 in the base,
which lies in the south strip. Seven registers are new and are built on
spare flops. Three registers keep their own cells and take new logic on
their data inputs. A gate that feeds more than one register is listed with
each. The registers of the base and the spares on them, from the ECO's
patch report and rewiring of run E1, are given below.

===================================  =======  ===================  =====================================
Register                             Clock    Spare flop           Spare gates on its data input
===================================  =======  ===================  =====================================
u_reg_port.flush                     cfg_clk  spare_00_00_dff_cfg  spare_00_01_nand2, spare_00_01_aoi21
u_reg_port.flush_wait                cfg_clk  spare_00_01_dff_cfg  spare_00_01_inv1, spare_00_01_oai21
u_reg_port.flush_end                 cfg_clk  spare_01_00_dff_cfg  spare_01_01_oai21, spare_01_02_nand2,
                                                                   spare_01_01_aoi21
u_reg_port.u_flush_sync.stage1       clk      spare_00_00_dff_clk  spare_00_00_inv1
u_reg_port.u_flush_sync.stage2       clk      spare_01_00_dff_clk  spare_00_00_inv0
u_reg_port.u_flush_done_sync.stage1  cfg_clk  spare_01_01_dff_cfg  spare_01_01_inv0
u_reg_port.u_flush_done_sync.stage2  cfg_clk  spare_00_02_dff_cfg  spare_01_02_inv0
u_reg_port.req_q                     cfg_clk  none, own cell       spare_00_00_nand2, spare_01_00_nand2,
                                                                   spare_01_00_inv0, spare_01_01_nand2,
                                                                   spare_00_01_nor2
u_reg_port.u_request_sync.stage1     clk      none, own cell       spare_02_00_nand2, spare_01_00_inv1
u_reg_port.u_request_sync.stage2     clk      none, own cell       spare_01_01_inv0, spare_01_01_nor2
===================================  =======  ===================  =====================================

The registers of the drop and the spares on them, from the ECO's patch
report and rewiring of run E2, are given below.

===================================  =======  ===================  =====================================
Register                             Clock    Spare flop           Spare gates on its data input
===================================  =======  ===================  =====================================
u_reg_port.flush                     cfg_clk  spare_00_01_dff_cfg  spare_00_01_nand2, spare_00_01_aoi21
u_reg_port.flush_wait                cfg_clk  spare_01_00_dff_cfg  spare_00_00_inv1, spare_01_01_oai21
u_reg_port.flush_end                 cfg_clk  spare_00_00_dff_cfg  spare_00_01_oai21, spare_00_02_nand2,
                                                                   spare_01_01_aoi21
u_reg_port.u_flush_sync.stage1       clk      spare_00_01_dff_clk  spare_00_01_inv1
u_reg_port.u_flush_sync.stage2       clk      spare_00_00_dff_clk  spare_00_01_inv0
u_reg_port.u_flush_done_sync.stage1  cfg_clk  spare_01_01_dff_cfg  spare_01_01_inv0
u_reg_port.u_flush_done_sync.stage2  cfg_clk  spare_00_02_dff_cfg  spare_01_02_inv0
u_reg_port.req_q                     cfg_clk  none, own cell       spare_00_00_nand2, spare_00_00_inv0,
                                                                   spare_01_00_nand2, spare_01_01_nand2,
                                                                   spare_00_01_nor2
u_reg_port.u_request_sync.stage1     clk      none, own cell       spare_01_01_inv0, spare_01_01_nor2
u_reg_port.u_request_sync.stage2     clk      none, own cell       spare_01_01_inv0, spare_01_00_nor2
===================================  =======  ===================  =====================================

The new registers keep their spare names in the routed netlist and the
parasitics. The net on each one's output is named after its register
(eco_q_u_reg_port_flush__DFFE_PP_ for u_reg_port.flush, for example), so
the top's checks of the crossings can find the flush's synchronizers. In
both revisions 120 of the 122 clk spare flops remain free, and 3 of the 8
on cfg_clk (those of clusters 00_03, 01_02 and 01_03).

13 Not checked
==============

The following were not run or not read for these notes:

- The register port's full sweeps ran on the patched RTL only. The
  sign-off command's gate-level runs took the bench's short form of them
  on the synthesized and the routed netlists of runs E1 and E2, and the
  routed netlists were proved equivalent to the patched RTL.
- The LEF abstract was not compared with the GDS by a tool, and no top has
  been routed against either revision.
- The timing views were not compared with flat timing of the netlist and
  its SPEF at a top.
- No top grid was built, so the join on M9 and the drop of section 9.2 are
  untried.
- The views and hand-off SDC exist at SS and FF only. There is no typical
  view.
- The decoder team's approval of the drop's LLR format is not on record.

14 The 1.2 GHz grade
====================

14.1 Views and site
-------------------

The grade (design specification, section 14) ships both revisions at a
clk period of 833 ps: ``make handoff VARIANT=grade-base`` and
``VARIANT=grade-drop`` write the same set of views as section 1 under
build/mdet/grade-base/handoff and grade-drop/handoff, from the
grade's constraints (constraints/mdet1200). The LEF abstracts of both grade
revisions are the same file, byte for byte, as those of release 1.1's
revisions, so the grade takes release 1.1's site on the chip: outline,
pins, pin order, supply straps and obstructions are unchanged. The
figures below are from the working tree's layouts of runs G6 (base) and
G5 (drop) of runs/grade_1200.rst, which the sign-off runs named with them
judged.

14.2 What differs from release 1.1
----------------------------------

====================================  ==========================================  ==========================================
Item                                  Base, grade (release 1.1 base-eco)          Drop, grade (release 1.1 drop-eco)
====================================  ==========================================  ==========================================
clk period at SS                      833 ps (943 ps)                             833 ps (943 ps)
Port budgets                          unchanged: 380 ps in and out of the record  unchanged
                                      ports, 420 ps on the LLR ports
clk insertion delay, mean, SS / FF    278.3 / 158.7 ps (265.3 / 151.6 ps)         279.1 / 158.9 ps (275.3 / 154.3 ps)
cfg_clk insertion delay, mean, SS     104.8 ps (102.6 ps)                         127.4 ps (104.7 ps)
Scan chain 7 (cfg_clk)                66 flops (63)                               66 flops (63)
Hold buffers                          2,293 (2,083)                               2,342 (2,495)
SLVT cells                            14,819, 16.9% (10,114, 11.6%)               16,533, 18.1% (16,692, 18.6%)
Placeable utilization (floorplan      51.4% (51.1%)                               53.6% (52.8%)
check)
====================================  ==========================================  ==========================================

Scan chain 7 is longer because the grade's RTL holds the register port's
flush (section 11) in three cfg_clk registers of its own, which go on the
chain like every other register; release 1.1 built them as a metal-only
ECO on spare flops, which stay off the chains. The flush's two
synchronizers stay off the chains in both. Test patterns of release 1.1
therefore do not fit the grade's chain 7; chains 0 to 6 keep their lengths.

14.3 Timing at the ports
------------------------

The port budgets do not change with the period, so the block's inside
has 110 ps less on each port path. The slack at the pins, from the
hand-off sessions of each corner on the routed layout and its SPEF (the
project's SDC, and the hand-off SDC with plain port delays), is given
below beside release 1.1's, in ps; setup at SS, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Ports
     - Setup, base grade (1.1)
     - Setup, drop grade (1.1)
     - Hold, base grade (1.1)
     - Hold, drop grade (1.1)
   * - in_data, in_valid, in_last
     - 111.7 (235.2)
     - 136.7 (240.8)
     - 11.1 (21.9)
     - 14.9 (25.3)
   * - in_ready
     - 77.9 (144.4)
     - 183.1 (117.3)
     - 83.9 (72.7)
     - 54.9 (41.9)
   * - out_ready
     - 30.4 (82.4)
     - 28.3 (95.9)
     - 39.8 (29.4)
     - 36.5 (36.5)
   * - out_data, out_valid
     - 104.1 (156.3)
     - 165.1 (174.0)
     - 24.9 (38.5)
     - 22.0 (22.4)
   * - reg_req, reg_we, reg_addr, reg_wdata
     - 2840.5 (2834.9)
     - 2835.5 (2834.6)
     - 7.1 (11.4)
     - 10.3 (11.0)
   * - reg_rdata, reg_ack
     - 2793.0 (2754.6)
     - 2752.0 (2789.3)
     - 40.2 (36.1)
     - 33.6 (34.4)

out_ready keeps the least: it ends at the output queue's clock-gate
enables, whose clock arrives ahead of the mean arrival that the budget
counts from. A top that takes more than the budget of 420 ps on out_ready
has 30 ps (base) or 28 ps (drop) to give, against 82 ps and 96 ps in
release 1.1. The Liberty views carry the arcs that give these figures; the
views of release 1.1 do not hold for the grade.

14.4 Power and the IR drop
--------------------------

The power and the static IR drop of each grade revision are given below
from the whole sign-off runs of the clean call, runs G11 (base) and G12
(drop), beside release 1.1's (runs E5 and E6). The power is that of the
workload at the typical corner and the grade's period, with 1.7 mW taken
for every macro (1.5 mW at 1.06 GHz, scaled by frequency), and rests on the
macros' typical-only views, so it is an estimate. The top's share is 3% of
the supply less the block's drop, at the block's power.

=================  ==============  ===============  ===============  ===============
Figure             Base, grade     Drop, grade      Base, 1.1        Drop, 1.1
=================  ==============  ===============  ===============  ===============
Power              147.6 mW        148.6 mW         130.3 mW         131.1 mW
IR drop, VDD       1.93%           1.93%            1.71%            1.71%
IR drop, VSS       2.14%           2.14%            1.90%            1.90%
Top's share, VDD   1.07%           1.07%            1.29%            1.29%
Top's share, VSS   0.86%           0.86%            1.10%            1.10%
=================  ==============  ===============  ===============  ===============

The worst places are those of release 1.1: a buffer memory of the west
columns on VDD and the memory of word 7 in the north-east corner on VSS.

A top built to release 1.1's notes (section 9.2) gave its grid 1.29% on
VDD and 1.10% on VSS at release 1.1's power. At 1.2 GHz the block's own
drop is higher and the top's current rises too, so such a top must be
checked again against the grade's figures above.

14.5 Not checked for the grade
------------------------------

- The views were not used at a top, and no top grid was built for the
  grade.
- Chain 7's patterns were not written for the grade; the scan shift
  simulation shifts every chain of the routed netlist, chain 7 included.

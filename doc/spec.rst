.. ==========================================================================
.. spec.rst
.. Fermoy-MDET design specification
.. ==========================================================================

=================================
Fermoy-MDET design specification
=================================

1 Design
========

Fermoy-MDET is one slice of a 4x4 soft-output MIMO detector for 64-QAM, for
the receiver of an LTE and Wi-Fi handset modem. The modem places four copies
of the block, and each detects every fourth subcarrier. The block is one flat
partition named ``mdet`` in ASAP7, clocked at 1.06 GHz (943 ps) at the slow
corner (SS, 0.63 V, 100 C).

For each subcarrier the QR unit writes a 576-bit record into a ping-pong
buffer of 18 single-port macros. Two search units run in parallel over the
last two layers of two triangular factors of the channel, following the
QRD-QLD candidate search (the QRD-QLD soft sphere detection paper,
GLOBECOM 2008, section III). Each keeps the best M partial candidates of its
two layers. A combiner forms the M x M full candidates and their complete
distances, and a max-log unit keeps the smallest distance for each value of
each of the 24 bits and writes 24 five-bit LLRs to an output FIFO of two
register-file macros. The ports, record format and registers are given in
the Fermoy-MDET interface specification.

The survivor count M is set in the package ``mdet_pkg``. The planned value
is 8, and the allowed range is 6 to 8. Section 7 records the choice.

2 Units
=======

The block has the units below, one module each, instantiated once in
``mdet`` except the search unit, which is instantiated twice.

==================  ==================  ================================================
Instance            Module              Function
==================  ==================  ================================================
u_input_buffer      mdet_input_buffer   Input port registers, write pipeline, half
                                        ownership, 18 SRAM wrappers, record read
u_sequencer         mdet_sequencer      Start of each subcarrier, slot timing, FIFO
                                        credits, record field delay line
u_search_a          mdet_search_unit    Search over R rows 3 and 4 (ordered columns 3, 4)
u_search_b          mdet_search_unit    Search over Rr rows 3 and 4 (ordered columns 2, 1)
u_combiner          mdet_combiner       M x M full candidates and complete distances
u_llr               mdet_llr_unit       48 per-bit minima, LLR difference, shift, round,
                                        saturate, stream order
u_output_fifo       mdet_output_fifo    Two register-file wrappers, 128 beats, output
                                        register
u_reg_port          mdet_reg_port       Four-phase port on cfg_clk and its crossing
u_regs              mdet_regs           Control and status registers on clk
==================  ==================  ================================================

3 Detection arithmetic
======================

All arithmetic in this section is on exact integers, and the RTL and the
reference model compute the same values bit for bit.

3.1 Constellation and bits
--------------------------

A 64-QAM symbol has an index k from 0 to 63. Its in-phase level index is
``kI = k[5:3]`` and its quadrature level index ``kQ = k[2:0]``. Level index i
stands for the PAM-8 level ``L(i) = 2i - 7``, so the symbol is
``s(k) = L(kI) + j L(kQ)``. The six bits of a symbol are
``b[5:3] = g(kI)`` and ``b[2:0] = g(kQ)``, where ``g(i) = i XOR (i >> 1)`` is the
Gray code.

3.2 Scaling and the distance term
---------------------------------

A record value v is used as the integer in its 11 bits. Matrix entries
multiply symbol levels directly. Receive values are scaled by 8 into the same
units: ``Z = 8z``. A complex residual e is reduced to a distance term as
follows, for each of its real and imaginary parts x:

- ``q(x) = clamp(x >>> 3, -255, 255)``, where ``>>>`` is the arithmetic shift
  (division by 8 rounded toward minus infinity);
- ``d(e) = q(e.re)^2 + q(e.im)^2``, at most 130,050.

With a diagonal entry of about 256, neighbouring levels lie 64 apart after
``q``, so the clamp only acts on residuals of about four level spacings or
more.

3.3 Search unit
---------------

The search unit runs on four factor entries and two receive values. Unit A
uses R44, R34, R33, Z4 and Z3 and finds symbols for ordered columns 4 (level
1) and 3 (level 2). Unit B uses Rr44, Rr34, Rr33, Zr4 and Zr3 and finds
symbols for ordered columns 1 (level 1) and 2 (level 2), because column 4 of
the reversed channel is ordered column 1. Below, the entries are written
``a44, a34, a33, Y4, Y3``.

Level 1. For every index k from 0 to 63 in turn:

- ``P1(k) = d(Y4 - a44 s(k))``.

The level-1 list keeps the M candidates that come first in the order of
(P1, k).

Level 2. For each level-1 survivor in list order (rank r from 0 to M - 1,
symbol k1 and distance P1):

- the interference-cancelled value is ``c = Y3 - a34 s(k1)``, with a complex
  product;
- its children are the 16 symbols s(k) with the smallest exact squared
  distance ``E(k) = |c - a33 s(k)|^2``, with no scaling and no clamp, and the
  lower k first on equal E;
- child j, from 0 to 15, is the child's place in the order of (E, k), and
  its symbol index is k2;
- its distance is ``P2 = P1 + d(c - a33 s(k2))`` and its candidate number is
  ``n = 16r + j``.

The level-2 list keeps the M candidates that come first in the order of (P2,
n). Each entry holds k1, k2 and P2, which is at most 260,100 (18 bits). For
a33 other than 0, ``E(k) = a33^2 |c / a33 - s(k)|^2``, so the children are
the 16 symbols nearest the estimate ``c / a33`` whatever the sign of a33.
With a33 = 0 every E is equal and the children are k = 0 to 15.

The search unit orders the children without a divider. With ``x = c.re``,
``y = c.im`` and g equal to -1 if a33 is negative and +1 otherwise,
``E = |c|^2 + 2 |a33| (|a33| + F)`` where ``F = h(x, i) + h(y, q)`` for
k = 8i + q and

- ``h(x, i) = |a33| (L(i)^2 - 1) / 2 - g x L(i)``, a whole number of at
  most 19 bits, since ``(L^2 - 1) / 2`` is 0, 4, 12 or 24.

F, of 20 bits, therefore orders the children as E does, and F is taken as 0
for a33 = 0. The order of the quadrature levels by (h(y, q), q) is the same
for every in-phase level. Level q goes ahead of a lower level p exactly when
``g y > |a33| m`` for ``m = p + q - 7``, so the order follows from the count
of m in -6 to 6 with ``g y > |a33| m``. Section 3.6 compares these children
with the window of earlier revisions.

3.4 Combiner
------------

For every pair of an entry of unit A's list (k4, k3, P2A) and an entry of
unit B's list (k1, k2), with ``s1 = s(k1)`` and so on, the complete distance is

- ``e2 = Z2 - R22 s2 - R23 s3 - R24 s4``;
- ``e1 = Z1 - R11 s1 - R12 s2 - R13 s3 - R14 s4``;
- ``D = P2A + d(e2) + d(e1)``, at most 520,200 (19 bits).

Unit B's distances choose its list only. The combiner computes e2 and e1 as
the difference of a part that depends only on unit A's entry
(``Z2 - R23 s3 - R24 s4`` and ``Z1 - R13 s3 - R14 s4``) and a part that
depends only on unit B's entry (``R22 s2`` and ``R11 s1 + R12 s2``).

3.5 LLRs
--------

Bit position (c, j) is bit j of the symbol of ordered column c. Over the M x M
full candidates, ``min0(c, j)`` and ``min1(c, j)`` are the smallest D among
the candidates whose bit (c, j) is 0 and 1. A set with no candidate is empty.
With the shift S from CTRL.llr_shift, the LLR of the position is

- +15 if the set for bit value 1 is empty, and -15 if the set for 0 is empty;
- otherwise, with ``x = min1 - min0``, ``clamp((x + 2^(S-1)) >>> S, -15, 15)`` for
  S from 1 to 15, and ``clamp(x, -15, 15)`` for S = 0.

Transmit stream t takes the LLRs of the lowest ordered column c whose
order[c] equals t. A stream that no column names gets LLRs of 0. The bits
j above are the design's symbol bits of section 3.1, which carry the IEEE
802.11 labelling. Their places in the LLR beat, and the negation that gives
the 3GPP TS 36.211 labelling, are given in section 4 of the interface
specification.

3.6 Window study
----------------

Earlier revisions took as a survivor's children the window, the 4 x 4 block
of the four PAM-8 levels nearest the estimate in each dimension. The
reference model keeps that rule for a study of the difference. The figures
below were made by ``python3 model/window_study.py`` at M = 8, and its
output is kept in the case folder as ``window_study.txt``.

Over a grid of estimates with a step of 1/16 level, the window holds the
eight nearest children at every one of the 50,625 points inside the outer
levels (144 of them with a tie for eighth place). In the band from the outer
level to 9 level units it misses one at 7,840 of 32,896 points (23.8%). The
estimate (-8.5, 0.75) is one of them: its eighth nearest child (-7, 5) lies
at 20.31 level units squared and outside the window.

The table below compares the LLRs of the window with those of the 16 nearest
children, at shift 9 and an SNR of 10 to 30 dB. Most differences come from
the child number, which now follows E and so breaks ties of P2 differently.

=====================  =======  =========  ==========  =========  ==========
Set                    Records  Differing  LLR values  Differing  Largest
=====================  =======  =========  ==========  =========  ==========
Workload case          400      2          9,600       10         4
Further records        2,000    40         48,000      107        30
=====================  =======  =========  ==========  =========  ==========

Far beyond an edge the window is not the set of nearest children. At the
estimate (20, 0) the eight nearest children are the whole column I = 7, at
170 to 218 in units of a33 squared, and the window holds four of them
(part d of the study). Every kept candidate would then have an inner Q
level, and the LLR of symbol bit 1 would saturate although the nearest outer
child lies only 24 beyond the nearest inner one. Records 16 and 17 of the
edge case reproduce the estimate. The window gives -15 for that bit, and the
16 nearest children, which are the design's, give -5 and -4.

4 Micro-architecture
====================

4.1 Slots and the pipeline
--------------------------

A slot is 32 cycles. Level 1 takes 64 candidates at 2 a cycle, level 2 takes
16M children at 4 a cycle, and the combiner and the minima take M x M pairs
at 2 a cycle, so at M = 8 every stage fills its slot exactly. Each stage
spans more than a slot from its first input to its last result, so it
overlaps the same stage of the next subcarrier, and four subcarriers can be
in flight.

Record fields travel with their subcarrier in a delay line in the sequencer.
Its stage k is loaded 3 + 32k cycles after the subcarrier's cycle 0, from
stage k - 1, so a subcarrier's fields stay in stage k for at least the 32
cycles that follow, whatever the spacing of later starts. Stage 2 feeds the
combiner and stage 3 the layer order of the LLR unit.

The level-1 survivor list of a search unit is read by level 2 for 20 cycles
after it is complete, while the level-1 sorter already takes the next
subcarrier's candidates. The unit therefore keeps two survivor banks, used by
alternate subcarriers. The combiner captures both lists in cycle 83 and forms
the partial sums of each row of pairs one cycle before the row. With starts
at least 32 cycles apart, the next capture comes after the last row has been
formed, so one set of lists and partial sums is enough. The margin is zero
at a spacing of exactly 32 cycles, which the workload run exercises.

The sorter list updates and the per-bit minima are one-cycle loops. Their
candidates are pre-sorted in the pipeline ahead of the loop, so the loop
holds one compare per list entry and candidate, a rank and a select.

4.2 Latency
-----------

The latency at M = 8 is given in the table below. Cycle 0 is the edge at
which the read address is captured at the buffer macros, and each step ends
at the edge that loads its last register. The table follows the RTL.

==================================================  ======  =======
Step                                                Cycles  Ends at
==================================================  ======  =======
SRAM read and record register                       2       2
Distribution register at each unit                  1       3
Operand capture and level-1 multiples               1       4
Level 1 issue, 64 at 2 a cycle                      32      36
Level 1 distance pipeline and last list update      3       39
Level 2 cancellation, terms and engine load         3       42
Engine starts of survivors 1 to 3, one a cycle      3       45
Level 2 children, two rounds of 16 at 4 a cycle     32      77
Level 2 distance lanes, pre-sort, last list update  5       82
Combiner capture and first partial sums             1       83
Combiner issue, 64 pairs at 2 a cycle               32      115
Complete distance pipeline                          3       118
Lane compare and last minima update                 2       120
LLR difference, shift, round, saturate, labelling   2       122
FIFO write, FIFO read, output register              3       125
Beat transfer at out_data                           1       126
==================================================  ======  =======

The plan allows 130, so 4 cycles are held in reserve for the final drop. At
M = 6 and 7 level 2 still runs two rounds, with the lanes of the missing
survivors empty, and the combiner waits for the cycles it does not need, so
the latency stays 126.

4.3 Level 2
-----------

A shared term unit takes one survivor a cycle. It forms c, then the eight
in-phase and eight quadrature terms h and the count that fixes the
quadrature order, and loads one of four enumeration engines. Engine e takes
survivors e and e + 4, 16 cycles each, and starts one cycle after engine
e - 1, in cycles 0 to 3 and 16 to 19 of level 2.

An engine has one column for each in-phase level i, which takes its
quadrature levels in the common order. Each cycle it emits the column whose
head F is smallest, the lower column on a tie, and advances that column, so
16 cycles give the 16 children in the order of (E, k). A column holds its
head and the F of its next place. The column taken in the previous cycle
has its next value refilled as its new head plus the step between the two
places of the quadrature order, through one adder an engine. A column that
has given all eight levels holds a head above every F.

The children of engines 0 to 2 are delayed by 3, 2 and 1 cycles, so that in
every cycle the four lanes carry one subcarrier, one round and one child
number j. Each lane forms the residuals, magnitudes and squares of its own
child from its survivor's c and P1. The four children of a cycle come from
four survivors, so the level-2 sorter is keyed by (P2, n) with the 7-bit
candidate number ``n = 16r + j``. Its pre-sort orders the four lanes by P2
alone, because their n rise with the lane.

5 Memories
==========

The block holds 20 macros of the kit, each behind a wrapper with the
project's own simulation model. Both macro types have only a typical
Liberty view, so their timing arcs take a 10% derate, and every figure that
rests on them is an estimate.

==================  ==================  =====  ==============================================
Use                 Macro               Count  Organization
==================  ==================  =====  ==============================================
Input buffer        fakeram7_128x64     18     Two halves of 9. A record is 9 words at one
                                               address, word w in macro w of the half.
Output FIFO         fakeregfile_128x64  2      128 beats of 128 bits, 64 bits in each macro
==================  ==================  =====  ==============================================

The record's field groups follow their consumers, so each macro feeds one
region of the floorplan. The use of each buffer word is given below.

=====  ==========================================  ===============================
Word   Content                                     Read by
=====  ==========================================  ===============================
0-3    Group A bits 0-255 (values 0 to 23)         Unit A (values 0-7), combiner
4      Group A bits 256-263, unread bits 264-319   Combiner
5-6    Group B, unread bits 408-447                Unit B
7      Layer order, noise scales, unread bits      LLR unit
8      Unread bits 512-575                         Nothing
=====  ==========================================  ===============================

The writer fills one half while the reader owns the other, so a single-port
macro is never read and written in one cycle. Half ownership and flow
control are given in section 6 of the interface specification.

6 Clocks, resets and modes
==========================

The two clocks are asynchronous to each other in the functional mode.

=========  =========  ==========  ========  ===============================
Clock      Port       func        shift     Setup / hold uncertainty
=========  =========  ==========  ========  ===============================
clk        clk        0.943 ns    10 ns     28 ps / 8 ps
cfg_clk    cfg_clk    5.0 ns      10 ns     28 ps / 8 ps
=========  =========  ==========  ========  ===============================

The port budgets are the specification's. They count from the mean clock
arrival at the port registers, and the minimum outside delays are 0. The
budgets of each mode are given below.

============  =========  ==================  ==================
Ports         Clock      func                shift
============  =========  ==================  ==================
in\_          clk        380 ps              3.0 ns of 10 ns
out\_         clk        420 ps              3.0 ns of 10 ns
reg\_         cfg_clk    2.0 ns              3.0 ns of 10 ns
scan_in       both       not used            3.0 ns of 10 ns
scan_out      both       not used            3.0 ns of 10 ns
============  =========  ==================  ==================

The modes are func, with scan_en held at 0, and shift, with scan_en held at
1 and both clocks at 10 ns. There is no separate capture mode. Each scan
chain stays in one clock domain, so no lock-up latches are needed. Chains 0
to 6 are on clk and chain 7 on cfg_clk. The flip-flops of the synchronizers
stay off the chains.

Clock gates are the kit's integrated clock gate behind the clock_gate
wrapper, with the test enable tied to scan_en. The gated groups are the input
port registers, the record delay line, the survivor lists, the minima and
the register file. Every gate's enable includes its domain's reset, so gated
registers take their reset values.

Each reset input has a synchronizer of two flip-flops in its own domain,
without an asynchronous clear, so the synchronized reset asserts and
releases at a clock edge. Its flip-flops stay off the scan chains. The rest
of the domain uses the synchronized reset as a synchronous reset, and it
also holds in_ready, out_valid and reg_ack low and enables every clock gate
of the domain. No port output or clock-gate enable therefore changes between
edges of its own clock when a reset input falls. What each reset does at the
ports is given in section 8 of the interface specification.

The register port crosses into clk by a four-phase handshake. The request is
registered on cfg_clk and passes a two-stage synchronizer into clk, and the
acknowledge passes one back. Address, write data and read data are held
stable while the handshake that qualifies them is high. The clk side of the
crossing (the request synchronizer, the acknowledge and the read data
register) is outside the core reset. The acknowledge rises when the core
performs the access, which it does only outside reset, and falls only once
the synchronized request is low. A core reset therefore neither repeats a
completed access nor lowers reg_ack while reg_req is high.

From release 1.1 a register-port reset is followed by a flush of the
crossing, with a four-phase handshake of its own, before the port takes a
new request. The core may still hold the acknowledge of the request that
the reset cut, or, where clk was stopped, still have that request in its
synchronizer with the access not yet made. After the reset's R2 the port
raises a flush request, once the return of any earlier flush is low, and
the request passes a two-stage synchronizer into clk. While the core sees
it, it holds the request synchronizer clear, so the acknowledge falls and
no access starts, and the flush returns through a second synchronizer into
cfg_clk. The port clears the flush request once it sees the return, and
takes a new request only once the return has fallen again. Waiting for the
earlier return to fall keeps a return that is still on its way from before
a second reset from being taken for the new flush's.

By then the core has sampled the crossing request low, so neither a held
acknowledge nor a request left in the clk-side synchronizer can meet a new
request, and the held address and write data change only when no stale
request can sample them. The port raises reg_ack only in answer to a
request that it has passed to the core after the flush. A cut request that
the core performs before the flush reaches it is performed with its own
fields. The flush synchronizers, like the request synchronizer, are outside
both resets.

The block has a single level, so timing across a hierarchy of hardened
partitions does not apply.

7 Sizing
========

The survivor count M sets the size of both search units and of the combiner.
It was chosen on the first synthesis of the full RTL, to bring the netlist
nearest 50,000 instances within the allowed 6 to 8. The figures are given
in the table below. The count at M = 8 comes from the block's synthesis
(``make synth``). The counts at M = 6 and 7 are estimates, formed from the
M = 8 count and the differences seen in trial syntheses of the search unit
and the combiner alone at each M.

=====  ====================  ==========================================
M      Synthesized cells     Source
=====  ====================  ==========================================
8      41,306 and 20 macros  Block synthesis, ``make synth``
7      about 40,000          Estimate from unit trial syntheses
6      about 38,600          Estimate from unit trial syntheses
=====  ====================  ==========================================

M = 8 is the value nearest 50,000 and is the one in ``mdet_pkg``. The
instance count after scan insertion, taps and placement repair was 46,062
on the first floorplan (``make place``, run 1), and the routed count on the
frozen outline was 50,667, of which 20 macros and 2,063 taps, without fill
(``make final``, run 14). After the second review's fixes the RTL
synthesizes to 41,474 cells, and the routed count is 50,595 with the 20
macros, without fill (run 17).

The exact children of section 3.3 replace the window in the level-2
datapath of section 4.3. The block synthesis of that RTL (``make synth``)
gives 75,356 cells and 20 macros, with a standard-cell area of 11,008 um2
against 6,266 um2 for the window. Each search unit holds four engines of
about 2,560 cells with their survivor contexts, a term unit of about 1,900,
four lanes of about 890 and about 4,000 cells of cancellation, delays,
pre-sort and control. The routed layout on the outline of section 8.1 holds
86,086 cells with the taps and 20 macros, without fill (run 27).

The block is therefore about 70% above the requirements' estimate of
50,000 instances. The engines are the cost of the exact rule: one child a
cycle needs an 8-way minimum of 20-bit values and a column update in every
engine, and four engines a unit are needed for four children a cycle. The
specification's cell ceiling of 100,000 holds. M stays 8. A smaller M was
not synthesized with the exact children; level 2 keeps its four engines and
lanes at any M (section 4.2), so it would save only part of the lists and
the combiner.

8 Floorplan
===========

8.1 Outline
-----------

The first floorplan was sized from the plan's estimate before synthesis.
Synthesis area grows by 15 to 35% up to routing, through scan flops, the
clock tree, repair and hold buffers, so the estimate took 50,000 instances
at 0.14 um2 and added 25%, which gave 8,750 um2 of cells. At 51% this needed
17,200 um2 of placeable area, and with the macros, halos and channels a die
of 212.328 x 134.460 um.

The outline was fixed at RTL freeze from the cell area of the first routed
database (run 9 in the run table), which was 7,698 um2 of logic, buffers and
taps, without fill or decap. Utilization is this area over the placeable
area, which is the core less the macros, their halos and the channels
blocked to placement. The floorplan check measures it, because the sign-off
command's utilisation figure counts the macros. The derivation is given
below.

===============================================  ==============
Step                                             Value
===============================================  ==============
Placeable area at 51%, 7,698 / 0.51              15,094 um2
Blocked by memory columns, FIFO and keep-outs    9,412 um2
Core area needed                                 24,506 um2
Die at 1.6:1, core 2.16 um inside on each side   (W + 4.32) = 1.6 (H + 4.32)
Core height, rounded to 455 rows of 0.27 um      122.850 um
Core width, 3,688 sites of 0.054 um              199.152 um
===============================================  ==============

The exact children of section 3.3 nearly doubled the logic after the
freeze, so the outline was derived again in the same way. A first layout of
the new netlist on an outline sized from its synthesis area (run 24, core
238.464 x 147.42 um) held 13,095 um2 of logic, buffers and taps after
routing, on 25,876 um2 of placeable area (50.6%). The derivation from that
area is given below. The macros, their halos, the channels and the FIFO's
keep-out block the same 9,278 um2 whatever the core's size, because the
columns hang from the core's top edge.

===============================================  ==============
Step                                             Value
===============================================  ==============
Placeable area at 51%, 13,095 / 0.51             25,676 um2
Blocked by memory columns, FIFO and keep-outs    9,278 um2
Core area needed                                 34,954 um2
Die at 1.6:1, core 2.16 um inside on each side   (W + 4.32) = 1.6 (H + 4.32)
Core height, rounded up to 545 rows of 0.27 um   147.150 um
Core width, 4,408 sites of 0.054 um              238.032 um
===============================================  ==============

The outlines are compared below. The current outline holds the base
revision and the final drop.

=============================  ======================  ======================  ======================
Figure                         First floorplan         First frozen outline    Current outline
=============================  ======================  ======================  ======================
Die                            212.328 x 134.460 um    203.472 x 127.170 um    242.352 x 151.470 um
Die area                       28,550 um2              25,876 um2              36,709 um2
Core                           208.008 x 130.140 um    199.152 x 122.850 um    238.032 x 147.150 um
Aspect ratio of the die        1.58                    1.600                   1.600
Macro area                     7,063 um2               7,063 um2               7,063 um2
Placeable area                 17,805 um2              15,117 um2              25,748 um2
=============================  ======================  ======================  ======================

The final drop is laid out in the current outline, at about 55%.

8.2 Regions
-----------

The floorplan follows the data flow. The 128-bit write bus runs from the
south pins to the macros through one pipeline stage, and the 576-bit read is
kept beside its readers. The buffer macros stand in columns at the west and
east edges of the core, hanging from its top edge. The west columns are
five high and the east columns four, so the south strip under the west
columns is 31.2 um high on the taller core. The columns are listed below,
west to east.

========  ===========================  =============  ==========================
Column    Words and halves             Orientation    Pins face
========  ===========================  =============  ==========================
West 0    3, 4, half 1 of word 2       MY             East
West 1    0, 1, half 0 of word 2       MY             East
East 1    5, 6                         R0             West
East 0    7, 8                         R0             West
========  ===========================  =============  ==========================

Words 0 to 4 feed unit A and the combiner and sit at the west edge, and words
5 to 8 feed unit B and the LLR unit at the east. Only R0 and MY are used, so
the macros' M4 pins stay on horizontal tracks. Halos are 2.16 um, and the
channel between columns is 4.32 um, enough for each pin to drop to M5. The
channels are blocked to placement.

An east column of four takes 92.88 um of the core's height with its
keep-out, which leaves 49 um under it. The two FIFO register files stand
there on the south edge, above the out_data pins, with their pins facing
west towards u_llr. Both lie on the 144 nm period of the M3 and M5 tracks,
so that their pins route clean. East of them the pocket under the east
columns keeps about 14 um of width for the output registers of the upper
out_data bits and their port buffers.

The logic is fenced by unit during placement. The strip under the west
columns holds u_reg_port with u_regs and a free stretch for the input port
registers and the write pipeline. East of it u_sequencer and then u_llr
rise from the strip as far as the FIFO pins, and u_llr's fence is sized for
4,000 more cells at 70% fill, which leaves room for the final drop's
multipliers. u_search_a, u_combiner and u_search_b stand above them,
u_search_b beside the east columns. The fences are lifted before the clock
tree, so that clock and repair buffers can stand anywhere.

8.3 Pins
--------

The south edge carries 263 pins and the west edge 92. North and east carry
none. The south order runs west to east along the baseband spine: in_data[0]
to in_data[127], in_valid, in_last, in_ready, rst_n, clk, out_ready,
out_valid, out_data[0] to out_data[127], so clk enters near the middle of the
edge. The west pins lie in the lowest 28 um of the west edge, beside the
register port and below the columns' keep-outs.

8.4 Clock tree
--------------

The tree is built from the clk pin with the memory clock pins taken off.
Each memory is then clocked through two buffers of its own. A buffer at the
memory's clock pin keeps the pin's 25 fF off the tree, and a tap buffer
beside a pin of an earlier tree net drives the wire to it. The tap moves
between tree nets, and the pin buffer is sized within a clock slew of 70 ps
at SS, until each memory leads the mean arrival at the registers that drive
it by about 40 ps at the slow corner. The 50 ps input hold of the memories
is then met partly by skew. In the routed layout of run 21 the memories
lead by 34.1 to 77.0 ps at SS (mean 43.6) and by 15.1 to 32.4 ps at FF
(mean 19.7), and the worst hold slack at a memory input is +17.5 ps at FF.
Port registers stay near the mean arrival. The cfg_clk domain in the
south-west corner has a tree of its own.

Once the tree is built, the scan chains are stitched again in depth-first
order of the tree, so that consecutive flops of a chain share a clock net
wherever they can. A link between two clock nets needs hold margin for the
skew between them and for the derated latency below their common buffer.
The chains keep the lengths, ports and output gates of the first stitch.

8.5 Spare cells
---------------

The block carries a fabric of spare cells, so that a late logic fix can be
made in the metal layers alone. The spares are added after global placement,
ahead of repair and legalisation, in clusters on a regular grid over the
standard-cell area. Each cluster holds the LVT cells listed below. Its tie
cell drives every input of the gates and the data input of each flop, and
every output is left unconnected.

==========  =====  ==================================================
Cell        Count  Use
==========  =====  ==================================================
NAND2x1     1      Gate
NOR2x1      1      Gate
INVx1       2      Gate, or the select inverter of the multiplexer
AOI21x1     1      Gate
OAI21x1     1      Gate
BUFx2       1      Buffer or delay
AO22x1      1      Gate, or with an inverter the 2:1 multiplexer that
                   the kit lacks
DFFHQNx1    1      Register on clk, and in the register-port corner
                   a second on cfg_clk
TIELOx1     1      Ties all inputs low
==========  =====  ==================================================

The clusters stand on a lattice of 8.1 um (30 rows, 150 sites) counted from
the core's lower-left corner. Column k lies at x = 2.16 + (k + 0.5) x 8.1 um
and row j at y = 2.16 + (j + 0.5) x 8.1 um. Over most of the core the grid
takes the points of even k and j, a pitch of 16.2 um. Only the part of the
south strip that lies under the west memory columns takes every point, a
pitch of 8.1 um: the register-port corner, which holds the register port,
the registers and the input registers, from the core's west edge to the
east edge of the west columns' keep-outs (x up to about 40 um, y up to the
keep-outs' lower edge at about 31 um). The rest of the south strip, east
of the west columns, has the 16.2 um lattice of the rest of the core, and
its farthest placeable point is 15 um from a cluster, as everywhere else.
The corner is dense because it is where a fix of the register port lands,
on the only spare flops on cfg_clk, and its fences leave the least room to
move cells; a lattice of 8.1 um over the whole strip would take about
65 um2 more, which the base's utilization ceiling of 51.5% cannot spare
(design review, finding G3 of the 1.2 GHz grade). The dense part and the
register-port corner are found from the memory columns' keep-outs and from
the fence of u_reg_port and u_regs.

A point over a macro, its keep-out or a blocked channel moves to the
nearest place within its own grid cell where the whole cluster fits on a
free row. It is dropped where there is no such place, or where the place
lies within half the local pitch of another cluster. A cluster inside a
fence joins the fence's group, so that the legaliser keeps it there. After
routing the median cluster spans 3.2 x 0.8 um, and none is wider than
5.1 um or taller than 2.7 um.
Every placeable point of the core lies within 15.0 um of a cluster's grid
point.

The fabric of the base revision, as placed in run 32, is summarized below.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Clusters                               122, of which 8 in the
                                       register-port corner
Grid points dropped                    27
Spare cells                            1,228 (130 flops, 8 on cfg_clk)
Spare area                             128.6 um2, 1.0% of the cells
Placeable utilization, routed          51.1% (50.8% without spares)
=====================================  ===============================

Every spare is named spare_<k>_<j>_<type>, with k and j of its lattice
point in two digits and one of the types nand2, nor2, inv0, inv1, aoi21,
oai21, buf, ao22, dff_clk, dff_cfg and tielo. The tie net of the cluster is
spare_<k>_<j>_lo. A cluster that was moved keeps the name of its lattice
point, so an ECO takes a spare of the type it needs by the pattern
spare_*_<type>, nearest first by placed location, and finds the rest of
that cluster by its prefix.

Gates, tie cells and tie nets are dont_touch, so that repair neither
removes, sizes nor buffers them. The database refuses to disconnect a pin
of a dont_touch cell, so an ECO must clear the attribute on each spare it
uses and on that cluster's tie net before rewiring them. The attribute is
kept in the layout database only and is lost in a DEF.

Each spare flop has its clock pin on the clock port's net before the tree
is built, so that the tree builder gives it a leaf. Flops of dff_clk are
clocked by clk. Those of dff_cfg, in the register-port corner only, are
clocked by cfg_clk. The flops are not dont_touch, because the tree builder
cannot move the clock pin of a dont_touch sink onto a leaf.

The spare flops are plain DFFHQNx1 and stay outside the scan chains. They
are added after the flops are swapped for scan flops and after the first
stitch, and the stitch after the tree takes scan flops only. A spare put
into use by an ECO therefore changes neither the chains' lengths nor their
shift patterns, and needs no new stitch in the metal layers. Its logic is
covered by functional tests alone.

The flow check requires every cluster to be complete, its gates and tie
cell dont_touch with every input on the cluster's tie net, and each spare
flop tied low, clocked from its own port and on no chain. The floorplan
check accepts a plain flop only where it is such a spare.

9 Power grid
============

The grid uses M1 and M2 rails, M5 straps at a 2.7 um pitch, M6 straps at
5.4 um, vertical M7 straps in pairs every 10.8 um, and M8 and M9 straps at
21.6 um, which are the block's supply pins. M6 joins M8 through the M7
straps, with the V6 cuts 78 nm apart. Signals route on M1 to M7 only. The M5
straps cross the macros and join their M4 supply bars. The IR budget is 3%
of the supply on each rail, with 1.5 mW taken for every macro, all active.
The M5 pitch was halved, and the M7 straps added, after the first full pass
showed 3.49% on VDD at the east FIFO bank, where current between M8 rows ran
on the thin M5 straps.

10 Verification and sign-off
============================

The sign-off command is configured in ``signoff/mdet.toml``, which includes
the specification's limits. Its testbench runs, coverage and mutants run on
the RTL, and the whole run also on the netlists and the layout. The project's
own scripts cover what the command does not measure:

- the flow check: unconstrained endpoints, constraints that match nothing,
  illegal macros and unconnected supplies;
- the floorplan check: placeable utilization and the density of each fence,
  keep-outs, pin sides and order, macro orientation, the SLVT share, scan
  chains and routing layers;
- the equivalence proofs of the placed netlist (``make equivalence``) and of
  the routed netlist (``make equivalence-final``) against the RTL, with
  scan_en held at 0;
- the scan shift simulation, which shifts a pattern through each of the
  eight chains of a netlist and checks it at scan_out after exactly the
  chain's length;
- the four-state reset simulation, in which no control output is unknown
  after both resets, on the RTL and on a netlist;
- the clock report, which gives insertion delay, skew and the advance of
  each memory clock at the slow and fast corners;
- the long counter run of the testbench (``test=long_count``), described
  below;
- the search-unit check, which compares one unit's lists with the model's
  on random operands that are valid in the start cycle only.

The sign-off command's comparison of the RTL with the synthesized netlist
is not a full proof on this block: in the release runs it decided 61 of
49,556 compare points of the base (registers of the combiner: row_a and the
lanes' distances) and 744 of 50,636 of the final drop (registers spread over
the LLR columns, the level-2 term units and engines and the combiner) by
20,000 random cycles (runs 29 and D7, release record). The project's proofs
of the placed and the routed netlist against the RTL are complete for both
revisions (runs 30 and D8), and a routed netlist of one revision against
the other's RTL fails the proof.

The block is flat, so timing across a hierarchy of partitions does not
apply. The mutants that survive the testbench, and what was found about
each, are listed below. None of them can be seen at the ports within the
specification's clocks and the length of the sign-off command's runs.

=================================================  =============================================
Mutant                                             Why no run of the bench fails
=================================================  =============================================
Upper half of SUBCARRIERS_OUT not counting         Shows only after 65,536 beats, about 2.1
                                                   million cycles, far beyond the runs' length.
                                                   The long counter run fails on it
FIFO register-file write clock inverted            All write inputs come from rising-edge
                                                   registers and no read meets a write address,
                                                   so a zero-delay simulation cannot tell it
Unit B's Y3 real-part register loading in every    The distribution register holds the record
cycle but the start cycle                          until transfer at every legal start spacing.
                                                   The search-unit check fails on it
Register port accepting a request while the        The synchronized acknowledge is low whenever
synchronized acknowledge is high                   a request can arrive with clk running
Register port dropping its crossing request as     reg_ack then falls sooner after reg_req
the acknowledge phase begins                       falls, which the interface allows, since it
                                                   bounds that delay from above only
=================================================  =============================================

The long counter run takes about 4.3 million clk cycles. The sign-off command
repeats every run of the bench for its gate-level runs and mutants, so this
run is made by ``make long-count`` instead, within ``make ci`` and ``make
signoff``. It first sends 65,538 records of one beat, which RECORDS_DROPPED
must count up to 0xFFFF and hold there, and checks that a clear restarts
it. It then sends 131,373 workload records at full rate, with every LLR
beat checked. A clear of SUBCARRIERS_OUT keeps RECORDS_IN 300 records ahead,
so that each counter passes 2^16 on its own. With both streams stopped, the
run reads both counters exactly one below, at and one above each carry, and
after a clear of RECORDS_IN at 0x1FFFF, and SUBCARRIERS_OUT must reach
0x20001. While records stream, both counters are read every 4,096 beats,
and each value must lie between the bench's counts at the request and at
the acknowledge. Bits 18 to 31 of the two counters never rise, and the wrap
at 2^32, which would take about 1.4 x 10^11 cycles, is not reached.

Unit B's Y3 survivor follows from the schedule. A start in cycle s loads the
capture registers at its edge, and transfer copies them into the level-2 set
at the edge that ends cycle s + 32. The mutant's register instead holds the
value of cycle s + 31 at that edge. With scan_en at 0 the sequencer loads
the distribution register only in reset or one cycle before a start, and its
slot counter puts the next start in cycle s + 32 or later, whatever the
spacing of the input beats. The register therefore holds the same record
from cycle s to at least s + 31, and both forms transfer the same value. A
difference needs a start 31 cycles or less after the previous one, and a
core reset between start and transfer clears the level-1 issue, so no
transfer follows it. The rate run sweeps the start spacing from 33 to 45
cycles, six records each, with every LLR and the beat spacing checked. It
passes on a copy of the RTL with the mutant, as the eleven other runs do,
and the search-unit check fails on that copy with 3,446 of 4,000 lists wrong
(run record of the operand capture).

The order of level 2 is checked by the directed records of the ``children``
case, which the edge run sends back to back at full rate. They hold a tie at
the M-th place whose order of arrival differs from the order of n, a33 = 0
with c of both signs, estimates far beyond each edge and corner at a33 = 8,
64 and 1000, ties among children on a lattice point, midway between levels,
at the grid centre and on a negative a33, and a record whose last
survivor's 16th child is kept. A record is kept only if a broken form of its
rule that changes the unit's list also changes the LLRs. Copies of the RTL
with one such fault each failed the edge run, as listed in the table below
(run record of the children case).

============================================  ==============================================
Fault in a copy of the RTL                    Records of the edge run that fail
============================================  ==============================================
Level-2 sorter keyed by P2 alone              Children 2 and 3 (the M-th place tie) only
Engine pair stage ties to the higher column   Negative 5 and 10, children 4 to 11
Column refilled past its eighth place         Edge 0 and 10, negative 5 and 10, children 4
                                              to 11, 14, 15, 30, 31, 46 and 47
Terms not forced to 0 at a33 = 0              Negative 10, children 4 to 11
============================================  ==============================================

With M = 8 a child after an emptied column is kept only where the clamp of
d ties it with earlier children, so a fault that changes only those children
shows in records 0, 1 and 44 to 47 alone. The order count at a33 = 0 only
reorders the first column, which the list then keeps whole, so a fault there
cannot be seen at the ports.

The testbench takes E1 of a reset as the first edge at which it samples the
input low. A zero-delay simulation samples exactly, so the case in which an
input that changes close to an edge counts one edge later is not exercised.

One weakness was found by reasoning and probes in release 1.0. With clk
stopped, a request in the first cfg_clk cycle after a register-port reset
is acknowledged with the previous read's data, and the interface of release
1.0 requires clk to run while the port is used. Release 1.1 fixes it by the
flush of section 6 (bench runs ``test=port_reset_stopped_clk`` and
``test=port_flush``, section 13). An earlier weakness, read data mixed from the old and the reset
values when a core reset cut a read, went with the fix of design review
R11, since a core reset no longer repeats a read or touches its data.

11 Final drop
=============

11.1 Function
-------------

The final drop scales each stream's LLRs by its noise scale from the
record, with rounding and saturation, in u_llr. Its fixed-point format is
given in section 10 of the interface specification. It was budgeted at
about 4,000 cells and 4 cycles. Both revisions ship. The drop is kept as
unified diffs against the frozen base in eco/, which the Makefile applies to
a copy under ``build/mdet/drop/src`` (``VARIANT=drop``), so the base's own
files are not changed.

=================  ==================================================
Patch              Content
=================  ==================================================
eco/rtl.patch      Noise scales from the record to u_llr, scale lanes
eco/model.patch    LLR functions of the model, their checks, generator
eco/tb.patch       Latency, the noise-scale cases in the bench, and
                   the cases' description
eco/cases.patch    Cases written by the drop's model (``make
                   eco-cases``)
=================  ==================================================

11.2 Micro-architecture
-----------------------

The input buffer reads the four noise scales with the layer order from word
7, and they follow the order through the record register and the four
stages of the sequencer's delay line. Stage 3 is loaded at edge 99 and next
at edge 131 at the earliest, so u_llr reads the order and the scales there
until its last column is taken at edge 125, and keeps no copy.

The minima and the 24 LLR differences are formed as in the base. Six scale
lanes, one for each symbol bit, then take one ordered column a cycle,
column 0 first. Each lane multiplies the 20-bit difference by the 10-bit
scale of the column's stream, rounds and saturates in one cycle, and the
result goes into a register of that column. Once column 3 is held, the
stream order and the labelling form the beat as in the base. The lanes
replace the base's 24 shift units, which is why the drop adds far fewer
cells than its budget.

The LLR part of the latency is given in the table below. The steps before
it are those of section 4.2.

==================================================  ======  =======
Step                                                Cycles  Ends at
==================================================  ======  =======
Lane compare and last minima update                 2       120
LLR difference                                      1       121
Scale lanes, one ordered column a cycle             4       125
Stream order, labelling, beat register              1       126
FIFO write, FIFO read, output register              3       129
Beat transfer at out_data                           1       130
==================================================  ======  =======

The drop spends the 4 cycles that the base holds in reserve, so its latency
is 130, the plan's limit.

11.3 Size and bench
-------------------

Both revisions were synthesized by the same script (``make synth`` and
``make synth VARIANT=drop``), and their bench was run in the simulator
(``make bench``) in run D4 of the run table. The figures are given in the
table below.

=============================  ==========  ==========  ==========
Figure                         Base        Drop        Change
=============================  ==========  ==========  ==========
Synthesized cells              75,356      76,761      +1,405
Registers                      15,923      16,283      +360
Cell area with macros, um2     17,750.0    17,994.4    +244.4
Bench runs passed              12 of 12    12 of 12
Cycles a subcarrier            32          32
Latency, cycles                126         130         +4
=============================  ==========  ==========  ==========

11.4 Layout
-----------

The drop is laid out on the base's routed layout by flow/drop_layout.tcl.
It reads the outline, rows, tracks, pins, macros, keep-outs and power grid
from the base's DEF, never places them again, and stops if any of them
differs at its end. It offers two ways to place the logic, which
``DROP_MODE`` selects:

- ``replace``, the default: the drop's netlist is put on the base's
  floorplan with fences for its own cells, then placed, given a clock tree
  and routed again by the flow's steps;
- ``eco``: only the logic whose function the drop changes (all of u_llr,
  the new registers, and what read removed registers) is built from the
  drop's netlist into the base's routed layout, logic left without loads is
  removed, the scan chains are stitched again, the new cells are placed
  among the locked old ones, and only nets whose connections changed are
  routed again.

The trials of both options are runs D2 and D3 of the run table. The floorplan
check holds the macros' places and orientations to the base's DEF, and the
sign-off's frozen check holds pins, pin order and outline.

The drop is laid out by the ``replace`` option. The ECO trial (run D3) did
not route clean, and its repair resized 17,482 cells of a base that was to
be kept, so it saved none of the base's layout. Placing the logic again
reached GDS with no router marker on both bases (runs D2 and D5). The
figures of run D5, the drop's layout on the base with the exact children,
are given in the table below.

=================================  ================
Figure                             Run D5
=================================  ================
Worst setup slack, sign-off, SS    +20.7 ps
Worst hold slack, sign-off, FF     +8.2 ps
Router markers after detailed      0
route
Cells, logic, buffers and taps     89,100
Cell area                          13,461 um2
Placeable utilization              52.3% of 25,748 um2
Macros as in the base              20 of 20
=================================  ================

The drop's ceiling is 55.5% in the floorplan check and 55% (14,161 um2) in
the sign-off's goal.

12 RTL freeze
=============

The RTL is frozen at the commit that keeps the never-read word 8 memories in
every view, after the first full pass. That pass called for no other RTL
change: timing was met at sign-off, and the register-port, crossing and
structure items were settled in the sign-off configuration. From the freeze
on, an RTL change needs a reason from a report, a review finding or a
failing test, and the run record names it.

The second review of the plan (design review R9 to R13) changed the RTL
after the freeze: the reset synchronizers, the clk side of the register
port, the level-2 slicer, the LLR placement and CTRL.labels. The outline,
the pins and the macro placement did not change, and the layout was built
again from the frozen floorplan (run 17).

Design review R10 and the model's failing check then replaced the level-2
window by the exact children (sections 3.3 and 4.3), which took the block
from 41,474 to 75,356 synthesized cells. The outline was derived again from
the first routed layout of that netlist (section 8.1), with the same
scheme of macro columns by consumer, pin order along the spine and reserve
in u_llr's fence. The freeze is declared again at the commit that holds
this outline: the die of 242.352 x 151.470 um (36,709 um2), the core of
238.032 x 147.150 um from (2.16, 2.16), the macro placement of section 8.2
and the pins of section 8.3 are fixed from here on, for the base revision
and the final drop.

13 Release 1.1
==============

13.1 Change
-----------

Release 1.1 adds the spare fabric of section 8.5 to both revisions and uses
it for the register port's flush of section 6, made as a metal-only ECO of
each revision's routed layout. Each revision is therefore built twice: the
pre-ECO layout with spares from the RTL of release 1.0 (``VARIANT=base``
and ``VARIANT=drop``), and the ECO layout from the pre-ECO layout and the
patched RTL (``VARIANT=base-eco`` and ``VARIANT=drop-eco``). The RTL and
bench changes are the patches eco/port_rtl.patch and eco/port_tb.patch,
which make applies to a copy, on top of the drop's own patches for the
drop. The ECO layouts ship.

The sign-off command allows twelve bench runs, so the register port's
trials run inside two of them: ``test=reset_regs`` ends with the trials
with clk stopped and ``test=reset_traffic`` with those of the flush. Those
runs take a short form of each sweep, a few points of each case, so that
the command's gate-level runs, which repeat every run eight times at about
1 us of simulated time a second, stay short. ``make port-sweep`` runs the
full sweeps on the RTL of a patched variant, in CI and in ``make
signoff``.

``make crossing-sim`` runs the patched register port alone under random
requests, resets of either domain and clk stops, from random power-up
states, with the RTL's synchronizer and with a model whose first stage
resolves a change one edge late at random (tests/crossing). It checks
that every access is performed once, for its own request and with its own
read data, and the bounds of the interface specification (section 7.1)
with one edge added for each synchronizer on the way. It runs in CI and in
``make signoff`` for the ECO variants.

13.2 Metal-only ECO
-------------------

No tool computes a functional patch, so the ECO stage finds one. The
patched RTL is synthesized as before. Every data pin of a register, clock
gate and memory, and every output, of that netlist is compared with the
same pin of the pre-ECO routed netlist by random simulation of 2,048
vectors, with registers, memory outputs and inputs as shared sources and
scan_en at 0. A pin whose values differ, or a register that is new, is
changed. From each changed pin the script walks back through the new
netlist until it reaches a net whose values some net of the layout has, and
that net is reused. What lies between is written as a small module, which
synthesis maps onto the cell types of the fabric alone. Each mapped cell
takes the nearest free spare of its type, and each new register the nearest
spare flop on its clock. The router then rewires the spares and the changed
pins in the pre-ECO database, clears the wires of every net whose pins
changed, and routes those nets alone. A net left without loads loses its
driver's pin. No cell is added, removed or moved, and the script stops if
the router leaves a marker or if a cell moved.

Random simulation only selects the logic. The equivalence of the ECO's
routed netlist with the patched RTL is proved in full by the project's
equivalence check and by the sign-off command's, which compares the final
netlist with the resynthesized patched RTL register by register.

The ECO's variant of the sign-off configuration holds a [frozen] table
that keeps the base layers, pins, pin order and outline of the pre-ECO
layout, and the flow check takes the list of spares that the ECO used, so
that those may drive logic. scripts/eco_compare.py counts the cells and
nets that changed and the mask layers that hold changed shapes, from the
two DEFs.


14 The 1.2 GHz grade
====================

14.1 What it is
---------------

The grade is a faster bin of both shipping revisions, for modems that run
the baseband spine at 1.2 GHz: the base and the final drop of release 1.1,
each with the register-port fix of section 13 in its RTL, laid out anew
from synthesis at a clk period of 833 ps at the slow corner, with the spare
fabric of section 8.5. Its sign-off configuration is signoff/mdet1200.toml
with the variants base and drop, beside the specification's limits of the
grade (mdet1200.limits.toml); make builds it as ``VARIANT=grade-base`` and
``VARIANT=grade-drop``. Its RTL is the patched copy of each ECO variant:
the grade changes no RTL, no bench and no case, so each revision keeps its
latency of 126 or 130 cycles and its throughput of 32 cycles a subcarrier.

Everything else is as released: uncertainty of 28 ps for setup and 8 ps for
hold, 5% on-chip variation (10% on the memories), the three corners, the
register port at 200 MHz, scan shift at 100 MHz, the port budgets of
380 ps in and 420 ps out on the record and LLR ports, 2.0 ns on the register
port and 3 ns in shift. The outline, the pins and their order, and the
macro places are those of release 1.1, so that the grade takes the same
site on the chip: the sign-off frozen check holds pins, pin order and
outline against release 1.1's routed layout of the same revision, and the
floorplan check holds the macro places against release 1.1's base.

14.2 Constraints and flow
-------------------------

constraints/mdet1200/func.sdc and shift.sdc are those of release 1.1 with
833 ps in place of 943 ps in the clock and in the bounds of one clk period
(the reset input and the register port's crossings). flow/mdet1200.mk reads
release 1.1's flow settings and changes three things, each for the grade
alone; release 1.1's layouts do not read it, and their stages' inputs are
unchanged, so that ``make`` builds release 1.1's DEFs byte for byte as
released (``make release-1.1-check``).

====================================  =========================================================
Setting                               Reason
====================================  =========================================================
Synthesis at high effort              At 833 ps it gave the base 181 um2 less than medium
                                      effort and more slack after global route (runs G2, G5)
Flush synchronizers off the chains    Release 1.1's scan swap lists release 1.0's
                                      synchronizers; release 1.1 built the flush's two on spare
                                      flops. The grade's hook puts their four flops back to
                                      plain flops after the swap (run G2)
Hold margin of 5 ps in the base       The base has about 100 um2 below its ceiling of 51.5%;
                                      the margin of 10 ps took 2,553 hold buffers (run G5),
                                      5 ps took 2,293 and left the base at 51.4% (run G6)
====================================  =========================================================

Settings that were tried and not kept, with their runs, are in
runs/grade_1200.rst: repair limited to cells of no larger area (G3), an
area recovery step after global route (G4) and a setup margin for the
drop (G7).

14.3 Where the time goes
------------------------

Release 1.1's netlists at 833 ps (run G1) missed most on the two sorter
loops of each search unit (the list update of u_level2's engines), the
drop's scale lanes (u_sequencer's stream order and noise scales into the
multiplication of u_llr), the LLR unit's per-bit minimum, the combiner and
out_ready. Synthesis at the grade's period, at high effort, and the
repairs of the flow closed them without an RTL change: the threshold mix
goes to the repairs, which take SLVT cells where a path needs them, up to
the floorplan check's 32%. The loops stay one cycle.

out_ready ends at the output queue's clock-gate enables (pop, which
out_ready and out_valid form), and the gates' clock arrives well ahead of
the mean arrival that the port budget counts from. The review of the grade
expected it to miss (design review, finding G4); in the grade it met, and
the restructuring that the review proposed (a clock-gate enable that does
not wait for the pop) was not needed and was not made.

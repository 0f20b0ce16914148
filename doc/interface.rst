.. ==========================================================================
.. interface.rst
.. Fermoy-MDET ports, record format and registers
.. ==========================================================================

==================================
Fermoy-MDET interface specification
==================================

1 Overview
==========

Fermoy-MDET (``mdet``) takes one 576-bit record for each subcarrier from the
QR unit and returns one 128-bit beat of log-likelihood ratios (LLRs) for it.
Records arrive over a 128-bit valid/ready bus, are detected in the order in
which they arrived, and leave in the same order over a second 128-bit
valid/ready bus. A request/acknowledge register port on its own clock holds
the control and status registers. This document gives everything that is
seen at the pins. The detection arithmetic is defined in section 3 of the
design specification (Fermoy-MDET design specification, section 3).

2 Ports
=======

All ports are listed in the table below. Widths are in bits. The clock column
gives the clock that samples an input or launches an output.

=============  =====  =====  =========  ======  ===========================================
Port           Dir    Width  Clock      Edge    Function
=============  =====  =====  =========  ======  ===========================================
clk            in     1                 south   Core clock, 943 ps
rst_n          in     1      async      south   Core reset, active low
in_data        in     128    clk        south   Record beat from the QR unit
in_valid       in     1      clk        south   in_data holds a beat
in_last        in     1      clk        south   The beat is the last of a record
in_ready       out    1      clk        south   The block takes a beat at this edge
out_data       out    128    clk        south   LLR beat
out_valid      out    1      clk        south   out_data holds a beat
out_ready      in     1      clk        south   The decoder takes the beat at this edge
cfg_clk        in     1                 west    Register-port clock, 5 ns
cfg_rst_n      in     1      async      west    Register-port reset, active low
reg_req        in     1      cfg_clk    west    Four-phase request
reg_we         in     1      cfg_clk    west    1 for a write, 0 for a read
reg_addr       in     6      cfg_clk    west    Word address
reg_wdata      in     32     cfg_clk    west    Write data
reg_rdata      out    32     cfg_clk    west    Read data, valid while reg_ack is high
reg_ack        out    1      cfg_clk    west    Acknowledge
scan_en        in     1                 west    Scan shift enable, 0 in functional mode
scan_in        in     8                 west    Scan chain inputs
scan_out       out    8                 west    Scan chain outputs
=============  =====  =====  =========  ======  ===========================================

clk may stop, or run slower than its stated period, at any time, and the
block resumes where it stopped.

Chains 0 to 6 are clocked by clk and chain 7 by cfg_clk. The south pins run
west to east in this order: in_data[0] to in_data[127], in_valid, in_last,
in_ready, rst_n, clk, out_ready, out_valid, out_data[0] to out_data[127].

3 Record
========

3.1 Fields
----------

A record is a 576-bit vector ``rec[575:0]``. Every matrix and vector value is
an 11-bit two's complement integer. The values come from two triangular
factors of the ordered channel: R, the factor of the ordered channel, and Rr,
the factor of the same channel with its columns in reverse order. ``z`` and
``zr`` are the receive vector rotated by the matching unitary factor. Indices
run from 1 to 4, row first. The diagonal entries are real, and the entries
above the diagonal are complex, with the real part first. A diagonal entry
may take any value of its range, negative and zero included, because a QR
unit that does not normalize the sign of its diagonal delivers such values.

The table below gives the fields in the order in which they are packed. The
value with index i of a group occupies ``rec[B+11i+10 : B+11i]``, where B is
the group's base bit.

=====  ====  ===================================================================
Group  Base  Values, index 0 first
=====  ====  ===================================================================
A      0     R44, R34.re, R34.im, R33, z4.re, z4.im, z3.re, z3.im, R24.re,
             R24.im, R23.re, R23.im, R22, z2.re, z2.im, R14.re, R14.im, R13.re,
             R13.im, R12.re, R12.im, R11, z1.re, z1.im (24 values, bits 0 to 263)
B      320   Rr44, Rr34.re, Rr34.im, Rr33, zr4.re, zr4.im, zr3.re, zr3.im
             (8 values, bits 320 to 407)
=====  ====  ===================================================================

The layer order and the noise scales occupy bits 448 to 495.

===========  ==========  =====================================================
Bits         Field       Meaning
===========  ==========  =====================================================
449:448      order[0]    Transmit stream of ordered column 1
451:450      order[1]    Transmit stream of ordered column 2
453:452      order[2]    Transmit stream of ordered column 3
455:454      order[3]    Transmit stream of ordered column 4
465:456      nscale[0]   Inverse noise scale of transmit stream 0, unsigned
475:466      nscale[1]   Inverse noise scale of transmit stream 1
485:476      nscale[2]   Inverse noise scale of transmit stream 2
495:486      nscale[3]   Inverse noise scale of transmit stream 3
===========  ==========  =====================================================

The remaining 176 bits hold the rows of Rr and zr that the block stores but
never reads. They form the vector ``u[175:0]`` of the 16 values Rr11,
Rr12.re, Rr12.im, Rr13.re, Rr13.im, Rr14.re, Rr14.im, Rr22, Rr23.re, Rr23.im,
Rr24.re, Rr24.im, zr1.re, zr1.im, zr2.re and zr2.im, value i at
``u[11i+10:11i]``. ``u[55:0]`` is placed at ``rec[319:264]``, ``u[95:56]`` at
``rec[447:408]`` and ``u[175:96]`` at ``rec[575:496]``. The base revision
does not use the noise scales.

3.2 Beats and framing
---------------------

A record is sent in five beats, lowest bits first. Beat k (k = 0 to 3) carries
``rec[128k+127:128k]`` on in_data[127:0]. Beat 4 carries ``rec[575:512]`` on
in_data[63:0], and in_data[127:64] is ignored on that beat. in_last is high on
beat 4 and low on the others.

A beat transfers at a rising edge of clk at which in_valid and in_ready are
both high. in_valid may rise and fall in any cycle, and gaps between beats of
one record are allowed. in_ready does not depend on in_valid in the same cycle.

Every transfer with in_last high ends a record. A record is kept only if it
ends on its fifth beat. A record that ends on another beat, or that runs past
five beats before its in_last, is dropped whole when its in_last transfers,
the RECORDS_DROPPED counter counts it once, and the next beat starts a new
record. A record that ends with the beat held in the input port register
(section 6) is dropped and counted when the half passes. A dropped record
is never detected and produces no LLR beat.

4 LLR beat
==========

Each kept record produces exactly one beat on out_data, in the order in which
the records were kept. The beat format is given in the table below.

===========  ==========================================================
Bits         Field
===========  ==========================================================
5p+4 : 5p    LLR of bit b(i) of transmit stream t, where p = 6t + i,
             for t = 0 to 3 and i = 0 to 5
127:120      Sequence count
===========  ==========================================================

Bit b(0) is the first of the six bits that the transmitter's mapper takes for
a 64-QAM symbol. CTRL.labels selects the labelling of the two standards,
which differ in the order of the bits and in their values. With the 802.11
labelling (CTRL.labels = 0), bits b(0) b(1) b(2) select the in-phase level
and b(3) b(4) b(5) the quadrature level. With the 36.211 labelling
(CTRL.labels = 1), bits b(0) b(2) b(4) select the in-phase level and b(1)
b(3) b(5) the quadrature level. Each group of three bits, first bit on the
left, selects a level as the table below gives, for the in-phase and the
quadrature level alike.

=====================  ====  ====  ====  ====  ====  ====  ====  ====
Level                  -7    -5    -3    -1    +1    +3    +5    +7
=====================  ====  ====  ====  ====  ====  ====  ====  ====
IEEE 802.11, 64-QAM    000   001   011   010   110   111   101   100
3GPP TS 36.211, 64QAM  111   110   100   101   001   000   010   011
=====================  ====  ====  ====  ====  ====  ====  ====  ====

The two labellings are complements of each other. The block forms every LLR
for the 802.11 labelling, as section 3.5 of the design specification defines,
and for the 36.211 labelling it places the negated value of the matching
802.11 bit. The LLRs of the 802.11 bits b(0) to b(5) of a stream are those
of the design's symbol bits 5 down to 0. The LLRs of the 36.211 bits b(0) to
b(5) are the negated LLRs of the design's symbol bits 5, 2, 4, 1, 3 and 0.

Each LLR is a 5-bit two's complement value from -15 to +15. A positive LLR
means that the bit is more likely 0. The sequence count is 0 for the first
beat after a core reset and increments by one for each beat, modulo 256.

A beat transfers at a rising edge of clk at which out_valid and out_ready are
both high. While out_valid is high and out_ready is low, out_data and
out_valid hold. out_valid does not depend on out_ready in the same cycle.

5 Throughput and latency
========================

At most one subcarrier is started every 32 cycles. With records available
to the reader (section 6) and out_ready held high, LLR beats leave exactly
32 cycles apart.

Cycle 0 of a subcarrier is the clk edge at which its record's read address
is captured by the buffer macros. Its LLR beat is loaded into the output
register at edge 125, so out_valid is high for it from the cycle after edge
125, and with out_ready high it transfers at edge 126. The latency figure is
this count of 126 edges, and the plan allows at most 130. For a record whose
last beat transfers at edge E while the buffer holds no unread record, the
block is idle, CTRL.run is 1 and the output FIFO is not full, cycle 0 is edge
E + 5, so the beat transfers at edge E + 131. When out_ready is low,
the beat waits in the output FIFO and the latency grows by the wait.

6 Buffering and flow control
============================

The input buffer holds two halves of 128 records. The writer fills one half
while the reader takes records from the other. A half passes to the reader
once the reader has taken every record of its own half, if the writer's
half then holds 128 records, or at least one complete record and no partly
received record. The writer then continues in the half that the reader
released. A complete record therefore waits while a record after it in the
writer's half is partly received, until that record's last beat transfers.

The reader has taken a record at its cycle 0 (section 5), so a half can pass
at that edge of the reader's last record. A record of a half that passes at
edge P starts at edge P + 4 at the earliest.

in_ready is low from the edge after the one at which the last beat of the
writer's 128th record transfers until the reader releases its half. A beat
that transfers at that edge waits in the input port register until the half
passes.

A subcarrier starts only when a record is waiting, at least 32 cycles have
passed since the last start, CTRL.run is 1, and the output FIFO has an entry
free for it that no started subcarrier has reserved. The output FIFO holds
128 beats, the one at out_data included. Once started, a subcarrier is never stalled. Back-pressure on
out_data therefore stops new starts once 128 beats are held or reserved, then
fills the input buffer, and finally lowers in_ready.

7 Register port
===============

7.1 Handshake
-------------

The port uses a four-phase handshake on cfg_clk. The requester sets reg_we,
reg_addr and reg_wdata, then raises reg_req, and holds all four until it sees
reg_ack high. The block performs the access in the clk domain, then raises
reg_ack, with reg_rdata valid for a read. The requester then lowers reg_req,
after which the block lowers reg_ack. A new request may be raised once reg_ack
is low. reg_rdata changes only when reg_ack rises, and at E2 and E3 of a
register-port reset (section 8.1), which clears it at E3. It holds a read's
data until the next read's acknowledge or a register-port reset. Before the
first read after a register-port reset, a write's acknowledge may load any
value.

The round trip spans both clocks. With clk running at its stated period,
from the rising edge of cfg_clk that first samples reg_req high to the rise
of reg_ack takes at most 4 cfg_clk cycles plus 4 clk cycles, and from the
edge that first samples reg_req low to the fall of reg_ack the same. An
access that a core reset delays is acknowledged within 4 cfg_clk cycles plus
4 clk cycles of the reset's R2 (section 8).

The port may be used while clk is stopped. A request then waits with
reg_ack low, and once clk runs again it is performed and acknowledged within
16 cfg_clk cycles plus 14 clk cycles of clk's first rising edge. The first
request after a register-port reset is acknowledged within 14 cfg_clk
cycles plus 12 clk cycles of the later of its rise and the reset's R2
(section 8.3). Where a core reset also delays that request, the later of
the two bounds holds. These bounds take clk at its stated period while it runs,
and each synchronizer at its two edges. A synchronizer's first stage can
resolve a change one edge late, which adds one edge of that
synchronizer's clock: at most 1 cfg_clk plus 1 clk cycle to the round
trip, and 3 of each to the bounds after a clk restart and after a
register-port reset. The handshake itself holds at any clk frequency, and the port never
acknowledges a request with read data or a write effect other than that
request's own access, whatever clk does.

7.2 Registers
-------------

Registers are 32 bits wide and addressed by word. The table below lists them.
Addresses not listed read 0 and ignore writes.

=======  ================  ======  ==============  ===========================================
Address  Name              Access  Reset           Content
=======  ================  ======  ==============  ===========================================
0x00     ID                RO      0x4D444554      Block identifier
0x01     CTRL              RW      0x00000901      [0] run, [4] labels, [11:8] llr_shift, others read 0
0x02     STATUS            RO      0x00000000      [0] busy, [1] buffer_full, [15:8] fifo_level
0x03     RECORDS_IN        RC      0               Records kept since the last clear
0x04     RECORDS_DROPPED   RC      0               Records dropped for framing, saturates at 0xFFFF
0x05     SUBCARRIERS_OUT   RC      0               LLR beats transferred since the last clear
=======  ================  ======  ==============  ===========================================

CTRL.run allows new subcarriers to start. Clearing it lets started ones
finish and keeps the input port running until the buffer is full. CTRL.llr_shift
is the shift S of the LLR scaling in section 3.5 of the design specification.
CTRL.labels selects the bit labelling of the LLR beat (section 4): 0 for
IEEE 802.11 and 1 for 3GPP TS 36.211. The values in CTRL when a subcarrier's
LLRs are formed are the ones used, so a change while subcarriers are in
flight can apply to any of them.

STATUS.busy is 1 while a complete record is held in the buffer, a
subcarrier is in flight or the output FIFO holds a beat. STATUS.buffer_full
is 1 while in_ready is low outside reset. STATUS.fifo_level counts the beats
held in the output FIFO, the one at out_data included (0 to 128).

A counter of access RC reads its value and is cleared by a write of any data.
When an event that it counts comes in the cycle of the clearing write, the
counter reads 1 afterwards, so no event is lost. RECORDS_IN and
SUBCARRIERS_OUT wrap at 2^32.

8 Resets
========

8.1 Reset synchronization
-------------------------

rst_n and cfg_rst_n are asynchronous inputs. Each passes through two
flip-flops clocked by its own domain's clock, without an asynchronous clear,
so the synchronized reset both asserts and releases at a clock edge. Every
register, clock-gate enable and port output of a domain takes its reset from
that synchronizer, so in_ready, out_valid and reg_ack change only at a
rising edge of their own clock.

Let E1 be the first rising edge at which a reset input is sampled low. The
synchronized reset is asserted after edge E2, and the registers of the
domain take their reset values at edge E3. Let R1 be the first edge at which
the input is sampled high again. The synchronized reset is released after
edge R2, and the domain runs from the cycle after R2. When the input changes
too close to an edge, that edge may or may not count as E1 or R1, so the
first edge of each pair can come one cycle later. Each reset input must be
held low for at least three rising edges of its running clock. Both resets
must be applied after power-up and after scan shift, with both clocks
running, and rst_n must then be released only after cfg_rst_n has been low
for at least four rising edges of cfg_clk. The register port's
synchronizers and acknowledge in the clk domain are outside the core reset,
and only the flush that follows a register-port reset clears them (section
8.3).

8.2 Core reset
--------------

A core reset stops both buses before its logic is reset. in_ready and
out_valid are low in every cycle from the cycle after E2 until edge R2, so
no beat transfers at edges E3 to R2. A beat can still transfer at E1 and E2,
because the logic behind the port is not yet in reset. An input beat taken
then is lost with the record that it belongs to, and an output beat taken
then has left the block.

The reset empties both buffer halves, drops a record that is partly
received, drops every subcarrier in flight and every beat in the output
FIFO, restarts the sequence count at 0, and returns the registers of section
7.2 to their reset values. in_ready is high in the cycle after R2, so a beat
can transfer at edge R3. The writer then expects beat 0 of a new record. The
QR unit restarts at a record boundary. A QR unit that is not reset and
resumes mid-record sends a record of fewer than five beats, which is dropped
and counted (section 3.2), and framing is regained at its in_last.

The register port's request synchronizer, its acknowledge and its read data
register in the clk domain are outside the core reset. A core reset
therefore never changes reg_ack, and it performs no access while it is
asserted. An access that the core has performed before its synchronized
reset asserts is not performed again, and a write that it made is then
undone by the reset. An access that the core has not yet performed is
performed in the first cycle after R2, against registers with their reset
values. In both cases the request is acknowledged exactly once, and reg_ack
stays high until reg_req falls.

8.3 Register-port reset
-----------------------

A cfg_clk reset holds reg_ack low from the cycle after its E2 until its R2.
reg_ack can still rise at its E1 and E2. Such a rise acknowledges the
access in progress, which has then been performed, with valid read data
for as long as reg_ack is high. The reset lowers reg_ack after E2 even
though reg_req is high.

It returns the port's handshake to idle and leaves the registers and the
datapath running. The requester is reset with the port: reg_req may stay
high until E3 and must be low from then until R2. The reset then flushes the crossing to the
core after R2, by a four-phase handshake of its own. The flush is raised
once the return of any earlier flush is low, and while the core sees it,
its acknowledge falls and no access starts. The port takes a new request
only once the flush has returned and the return has fallen again, and it
raises reg_ack only for a request that it passed to the core after that. A
request raised in the meantime waits with reg_ack low. While clk is stopped the
flush cannot pass, so a request waits until clk runs (section 7.1).

An access in progress when the reset came is not acknowledged, unless
reg_ack rose at E1 or E2. Whether it takes effect depends on whether the
core had already seen it, and where clk was stopped with the request on its
way in, the core can still perform it once clk runs, before the flush
reaches it. Address, write enable and write data are held in registers
that the reset does not change, so such an access is the cut request's
own. The first request after the reset
is performed and acknowledged exactly once, with its own read data.

9 Requests that meet
====================

The cases in which two requests meet on one address or resource, and their
outcome, are listed in the table below.

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
Counter cleared in the cycle of an event   The counter reads 1
CTRL written while subcarriers are in      Each subcarrier uses the value present when its
flight                                     LLRs are formed; the order is free
Writer and reader on one buffer half       Cannot occur; a half has one owner at a time
Output FIFO written and read in one cycle  Both happen; the level does not change
Core reset during a register access        Performed once, before the reset or in the first
                                           cycle after it, and acknowledged once (8.2)
cfg_clk reset during a register access     Not acknowledged unless reg_ack rose at E1 or
                                           E2; whether it takes effect in the core is free
Request after a cfg_clk reset              Waits for the flush of the crossing, with clk
                                           stopped until clk runs; then performed once and
                                           acknowledged once with its own data (8.3)
in_last on a beat other than the fifth     The record is dropped and counted once
=========================================  ===================================================

10 LLR scaling of the final drop
================================

The final drop of the block scales the LLRs of each transmit stream by the
stream's noise scale from the record (section 3.1), in place of the shift
that the base revision takes from CTRL.llr_shift. Everything else in this
document holds for both revisions, except the latency given at the end of
this section. This section is the one definition of the drop's format.

For a bit position of ordered column c with both sets present, the LLR
difference x is ``min1 - min0`` (Fermoy-MDET design specification, section
3.5), and the scale s is ``nscale[order[c]]``, the noise scale of the
stream that the column carries. Their formats and that of the product are
given in the table below. Q notation gives the integer bits, sign included,
and the fraction bits.

==============  ===============  =====  ========  ================================
Quantity        Format           Width  Fraction  Range
==============  ===============  =====  ========  ================================
Difference x    signed, Q20.0    20     0         -520,200 to +520,200
Scale s         unsigned, UQ4.6  10     6         0 to 1023/64 (15.984), unit 64
Product x s     signed, Q24.6    30     6         magnitude below 2^29
LLR             signed, Q5.0     5      0         -15 to +15
==============  ===============  =====  ========  ================================

One LLR unit is 2^9 units of the difference at unit scale, so the product
has 15 bits below the LLR's unit. The LLR is

- +15 if the set for bit value 1 is empty, and -15 if the set for 0 is empty,
  whatever the scale;
- otherwise ``clamp((x s + 2^14) >>> 15, -15, 15)``, where ``>>>`` is the
  arithmetic shift.

Half an LLR unit is added before the floor, so a product that lies exactly
half way between two LLR values (a tie) is rounded up, toward plus
infinity. A tie of +2.5 gives +3 and a tie of -2.5 gives -2. The rounded
value is then saturated to the five-bit range of -15 to +15. A scale of 0
gives 0 for every position with both sets present. The 36.211 labelling
negates the saturated LLR of the 802.11 bit (section 4), so there a tie of
the 802.11 value +2.5 is placed as -3.

The base revision forms ``clamp((x + 2^(S-1)) >>> S, -15, 15)`` for S from
1 to 15, and ``clamp(x, -15, 15)`` for S = 0, where S is CTRL.llr_shift,
and does not read the noise scales. At the unit scale of 64 the drop gives
the base's LLR at the reset shift S = 9. In the drop, CTRL.llr_shift is
written and read as section 7.2 gives, but it has no effect on the LLRs.

The drop forms the LLRs in four more cycles than the base. Its LLR beat is
loaded into the output register at edge 129 and transfers at edge 130, so
the latency figure of section 5 is 130, the plan's limit, and a record whose
last beat transfers at edge E at an idle block gives its beat at edge
E + 135.

The decoder team's approval of this format is not on record.

.. ==========================================================================
.. port_flush.rst
.. Register-port flush after its own reset, bench runs
.. ==========================================================================

==============================================
Register-port flush, bench runs on each form
==============================================

1 Case
======

The design specification (section 10) listed a weakness of release 1.0:
with clk stopped, a request in the first cfg_clk cycle after a
register-port reset is acknowledged with the previous read's data. The
bench case was written first, as eco/port_tb.patch, and run on release
1.0's RTL. It cuts a read of CTRL with a register-port reset once the core
holds its acknowledge, with clk stopped, raises a read of ID in the first
cfg_clk cycle after R2, keeps clk stopped for 40 cfg_clk cycles and then
starts it. Release 1.0 failed as expected::

  BENCH FAIL at 225.000 ns: read of ID after a register-port reset that cut a read of CTRL, clk stopped with reg_ack and reg_req high: reg_ack rose 12.500 ns after the request with clk stopped (reg_rdata 0x00000501), expected it low until clk runs

followed by the read returning 0x00000501 in place of ID's 0x4D444554. A
new write in the same place was acknowledged and never performed::

  CTRL reads 0x00000501 afterwards, expected the write's own 0x00000a01

2 Forms of the fix
==================

The fix took three forms, each reviewed before its RTL and run on the
bench as it grew (design review, section 5). The table below gives the
port runs on each form, with the bench of the final patch. All twelve
earlier runs passed on every form, and their logs on release 1.0's RTL are
byte for byte those of the release bench, so their stimulus did not
change.

===========================  ==============  ===============  ===============  ==============
Run                          Release 1.0     Tag, then flush  Flush through    Flush with own
                                             (second form)    the acknowledge  handshake
                                                              (dropped)        (patch)
===========================  ==============  ===============  ===============  ==============
test=port_reset_stopped_clk  FAIL, 278       PASS             PASS             PASS
test=port_flush              FAIL, 301       FAIL, 450        PASS             PASS
===========================  ==============  ===============  ===============  ==============

The tag form was dropped on review before the port runs held the cases
that break it, so it has no column. The second form fails the slow-clock
case of design review R24::

  BENCH FAIL at 533535.000 ns: read of ID after a register-port reset 1 cycles after the request of a read of CTRL fell, clk 10.000 ns at 0 ps: read data 0x00000501, expected ID 0x4d444554

The third form in its first version, which raised the flush at once after
the reset, passes the bench. Its fault (design review R29) needs a
synchronizer stage that resolves late, which a zero-delay simulation does
not model, and a random test of the port module alone with single clk
edges and random resets (11,000 to 15,000 requests a run) found no double
write on it. The patch raises the flush only once the earlier return is
low, and moves the flush after R2.

Where the bounds of the interface specification (section 7.1) apply, the
longest first acknowledge after a register-port reset was 57.5 ns of the
81.3 ns allowed (14 cfg_clk plus 12 clk cycles), and the longest after clk
restarted 56.0 ns of 93.2 ns (16 plus 14). Each new check was seen to fail
on a bench copy broken on purpose, for example::

  BENCH FAIL at 95.000 ns: first request after a register-port reset: reg_ack rose 42.500 ns after reg_req, over the 41.317 ns bound

The sign-off command's mutant check of the patched base (run E1) left one
control mutant alive that release 1.0 did not have: the clear of the
request synchronizer, which the flush drives, loads 1 in place of 0, so the
core could perform the last request's access again during a flush. A
trial was added at the end of the flush trials: a clear of RECORDS_IN as
the last access, three records counted, a register-port reset alone, and a
read of RECORDS_IN in the first cycle after R2. On a copy of the RTL with
that mutant it fails::

  BENCH FAIL at 61295.000 ns: read of RECORDS_IN after a register-port reset on an idle port, with a clear as the last access before it: RECORDS_IN reads 0, expected 3, so the clear was performed again during the flush

and on the patched RTL all twelve runs and both full sweeps pass. In the
four-state simulator the mutant also fails five earlier checks of
test=reset_traffic, through an access with fields that are still unknown
after power-up, which the sign-off command's two-state runs do not show.

3 Crossing stress, runs X1 and X2
=================================

``make crossing-sim`` drives the patched register port alone
(tests/crossing/reg_port_tb.sv), with both reset synchronizers in front of
it, through random traffic: four-phase requests, register-port resets
anywhere in a handshake and a second one up to 23 cfg_clk cycles after the
first one's R2, core resets, and clk at its stated period, at 2.0 to
11.9 ns, or stopped, changing every 20 to 420 ns and often with a reset.
The bench stands in for the core with a scoreboard: a write is performed at
most once and, if acknowledged, exactly once before its acknowledge; no
access is performed that no request asked for; a read is acknowledged with
the data of its own access, made after the request rose; reg_ack rises only
for the request in progress or at E1 or E2 of a register-port reset; and
with clk at its stated period throughout, each request meets the interface
specification's bound (section 7.1) plus one edge of each synchronizer on
its way. The port, its synchronizers and the reset synchronizers start
from a random two-state power-up state drawn from the run's seed, and the
checks start once each domain's reset has asserted.

Each seed runs twice: with the RTL's synchronizer, and with
tests/crossing/sync_2ff_late.sv in its place, whose first stage keeps its
old value for one edge with a chance of one half wherever its input
differs from it, as a stage that resolves late would, and is never late
twice in a row. The power-up state comes from the simulator's random
two-state start, an option that its release marks as a trial. Run X1 is
``make crossing-sim VARIANT=base-eco`` and run X2 the same for drop-eco,
both at commit 0dda872; the drop's port, synchronizer, reset synchronizer
and clock-gate files are the same bytes as the base's, and the two runs'
logs are the same. With seeds 1 to 8 and 20,000 requests a run, all
sixteen runs passed. Seed 1 with the late model::

  crossing: power-up state: request synchronizer 10, core acknowledge 0, port state 10, reset synchronizers 11 00
  crossing: 20000 requests, 18027 acknowledged, 194 at E1 or E2 of a reset, 2519 cut (37 accesses of cut requests performed)
  crossing: reg_port_tb.dut.u_request_sync resolved late at 19298 edges
  CROSSING PASS

Across the sixteen runs, 159 to 219 acknowledges a run came at E1 or E2
of a register-port reset, 2,041 to 2,539 requests a run were cut by one,
and 20 to 38 of the cut accesses were still performed, once each. With the
late model, the request synchronizer resolved late at 19,136 to 19,686
edges a run, the acknowledge's at 18,281 to 18,704, and the flush's and
its return's at 3,695 to 4,075.

With clk at its stated period throughout and no core reset in the
request, the longest access took 24.99 ns with the RTL's synchronizer,
against the specification's bound of 26.27 ns (half a cfg_clk cycle, as
the request rises at a falling edge, plus 4 cfg_clk and 4 clk cycles),
and 29.99 ns with the late model, over that bound and within the 32.21 ns
of one more edge of each clock. The longest first request after a
register-port reset took 59.99 to 69.99 ns and 74.99 to 84.99 ns, against
the specification's 81.32 ns and the 101.65 ns of three more edges of
each clock and half a cfg_clk cycle. The bounds of the interface
specification did not allow for a synchronizer that resolves late; section
7.1 now adds those edges (design review R31).

Two bad inputs must fail, and did::

  bad input, release 1.0's port, seed 1: fail; CROSSING FAIL at 3777.500 ns: acknowledge: request 46 acknowledged after 0 accesses
  bad input, core reset released early after power-up, seed 1: fail CROSSING FAIL at 6.136 ns: write of 0x041c71f1 to address 5 that no request asked for

The second releases rst_n four clk edges into power-up, before cfg_rst_n
has been low for four cfg_clk edges as the interface specification
(section 8.1) asks; seeds 1 and 7 of the eight then perform an access that
the power-up state of the crossing held (design review R20), and the
other six pass. With the order that section 8.1 asks, no seed performed
one.

The first form of the flush with its own handshake, which raised the flush
at once after the reset (tests/crossing/flush_no_wait.patch, design review
R29), passed all eight seeds with the late model. It also passed a trial
on a copy of the bench, not kept, in which clk was slow (3.4 to 15.3 ns)
or stopped and two resets in three were followed by another, six seeds
of 30,000 requests with each synchronizer model. The double write of R29
was not reproduced, so the patch's wait for the earlier return rests on
the review's case.

4 Not checked
=============

The bench and the crossing stress order edges in zero delay. The late
model moves a change by one whole edge; a stage that resolves to an
undefined level, or late by part of a cycle into the next stage's setup, is
not modelled. The crossing stress holds the scoreboard's core to the
register port alone, so a core reset during a flush is simulated there
with the port's view of the core, and not with the registers of the
design. A reg_req held high through a register-port reset, which section
8.3 forbids, is simulated in one trial of the bench only. The bench runs
used the simulator with 1 or 2 threads and seed 1.

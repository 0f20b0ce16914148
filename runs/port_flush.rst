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

3 Not checked
=============

A zero-delay simulation orders edges and does not model metastability, so
the sweeps of clk's restart in 50 ps steps show orderings and not captures
that resolve late. Arbitrary power-up states of the unreset crossing flops
(design review R20), a core reset during a flush, and a reg_req held high
through a register-port reset other than in one trial are not simulated.
The runs used the simulator with 1 or 2 threads and seed 1.

.. ==========================================================================
.. review_fixes.rst
.. Layout and sign-off after the second review's fixes
.. ==========================================================================

==================================================
Layout and sign-off after the second review's fixes
==================================================

1 Cause
=======

The second review of the plan (design review R9 to R13) found four faults
that needed RTL changes after the freeze. The reset synchronizers asserted
asynchronously and gated in_ready, out_valid, reg_ack and the clock-gate
enables between clock edges. A core reset cleared the register port's
acknowledge, so a write held high across it was performed again. The level-2
slicer placed the window at the mirror position for a negative diagonal
entry. The LLR beat had no defined labelling. The fixes are described in the
design review. They added CTRL.labels, a sign choice in each slicer and a
label step in the LLR unit, and took three registers of the register port
out of the core reset.

The layout was built again by ``make final`` from the frozen floorplan, with
the same outline, pins and macro placement and unchanged flow settings.

2 Checks on the RTL before the fixes
====================================

Each new check was run once on the RTL as it stood before the fixes, at
commit ac806d8, and failed there. The lines below are from those runs.

=======  ====================================================================
Case     Check and failure on the earlier RTL
=======  ====================================================================
R9       Bench assertion, run reset_traffic with rst_n falling 10 ps before
         an edge: ``in_ready 0, out_valid 0 changed between rising edges of
         clk`` (169.259 ns), and ``reg_ack 0 changed between rising edges of
         cfg_clk`` (4025.000 ns)
R11      Run reset_access: ``CTRL 0x00000a01 after a core reset that followed
         the write's acknowledge, expected 0x00000901, the write was repeated
         after the reset``, and 14 phase trials alike
R12      Model check of the slicer example (a33 = -100, c.re = -300): the
         earlier rule starts the window at level index 1 and leaves out +3;
         a scratch bench of level 2 gave 7,408 window mismatches against the
         new rule on 3,142 survivors
R13      Run regmap: ``CTRL.labels written alone: reads 0x00000000, expected
         0x00000010``
R10      Model check ``test_window_far_beyond_edge`` fails on the design as
         it stands and is kept as a listed miss
=======  ====================================================================

Against the new cases every record of the earlier RTL mismatches, because
the beat's bit order changed for both labellings, so the negative-diagonal
case could not be shown on its own at the ports. The level-2 bench and the
model check show it.

3 Run 17
========

Run 17 is ``make signoff RECORD=--record`` on that layout. Synthesis gave
41,474 cells (41,306 before), and the routed database holds 50,595
instances with the macros, of which 4,086 hold buffers (4,400 before). The
placeable utilization is 51.0%. Global routing ended with an overflow of 2
on M6, and detailed routing with no violation. Every check passed except
two, as the lines below show.

::

  OPEN  sdc          19 of 21 items passed
  FAIL  gatesim      22 of 24 items passed
          fail synth/test=reset_traffic: fails from seed1, seed2, ones: BENCH FAIL at
          1492.769 ns: core reset 2 beats into a record, rst_n falling mid-cycle: no
          record was partly received at E3
  SIGNOFF FAIL mdet-base (not signed off): 26 passed; failed: gatesim; open: sdc

The sdc items are the shift-mode port budgets of the pending list. The
gate-level failure was in the testbench. Its trial raised a register read
before timing rst_n from a falling clk edge, and the read returns on a
cfg_clk edge, whose phase follows the random seed. With seeds 1 and 2, rst_n
then fell one cycle late, the record completed at E2, and no partial record
was left to drop. The same runs failed on the RTL with those seeds, so the
netlists were not at fault. The trial now waits for a falling clk edge after
the read and clears its partial-record flag first. All twelve runs then
passed on the RTL from seeds 1, 2, 3 and 11.

4 Run 18
========

Run 18 repeats the whole run on the same layout with the corrected
testbench.

The verdict is SIGNOFF OPEN, as for run 16 on the frozen RTL: 27 checks
passed, six had nothing to judge, and sdc is open on the two shift-mode
items of the pending list. The block is therefore not signed off. The run
took 43 minutes with ``-j 4`` (its last check ended at 2,550 s) and
wrote runs/signoff.csv.

::

  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 55 of the die's 273 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  sdc          19 of 21 items passed
  SIGNOFF OPEN mdet-base (not signed off): 27 passed; open: sdc

The worst setup path at SS runs from a per-bit minimum to the LLR
difference register of u_llr (+30.5 ps), the path that was worst at
placement too. The worst hold path at FF ends at a scan input in the
combiner (+7.0 ps). The crossings check accepts the reset inputs, which now
reach only the first flop of each synchronizer.

5 Figures
=========

The figures of the two runs on this layout and of run 16 on the frozen RTL
are compared below. Slacks are in ps, at SS for setup and the worst corner
for hold, in the functional mode.

=================================  ================  ================
Figure                             Run 16            Runs 17 and 18
=================================  ================  ================
Setup, func, SS / TT / FF          +64.8 / +211.8 /  +30.5 / +192.5 /
                                   +271.3            +258.2
Hold, SS / TT / FF                 +21.8 / +14.9 /   +26.0 / +14.9 /
                                   +9.1              +7.0
Setup, shift, SS                   +464.9            +483.1
Synthesized cells                  41,306            41,474
Routed instances with macros       50,667            50,595
Hold buffers                       4,400             4,086
Placeable utilization              51.2%             51.0%
Cell area (sign-off)               7,679 um2         7,648 um2
IR drop, VDD / VSS                 1.69% / 1.38%     1.69% / 1.37%
Power, workload at TT              112.6 mW          112.3 mW
SLVT share                         6.8%              4.7%
Coverage, lines / branches         100% / 99.5%      100% / 99.5%
Mutants, all / control             28 of 30, 18 of   27 of 30, 18 of
                                   20                20
=================================  ================  ================

The mutant draw now leaves five survivors, one more than run 16. The new
one drops the register port's crossing request as the acknowledge phase
begins, so reg_ack falls sooner after reg_req falls. The interface bounds
that delay from above only, so no test can fail it. It was caught before
only because a held request was then performed again after a core reset,
which R11 removed. The survivors are listed in section 10 of the design
specification.

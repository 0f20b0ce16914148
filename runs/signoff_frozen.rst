.. ==========================================================================
.. signoff_frozen.rst
.. Whole sign-off run on the frozen outline
.. ==========================================================================

=======================================
Whole sign-off run on the frozen outline
=======================================

1 Run
=====

Run 16 is ``make signoff RECORD=--record`` on the layout of run 14 (frozen
outline, M5 at 2.7 um), at commit 57cad6e, whose RTL, constraints and flow
are those of the freeze. It ran the flow and floorplan checks on the routed
database, the scan shift simulation of the final netlist, the reset
simulation of the RTL and of the final netlist, the hold report, and the
whole sign-off run with ``-j 4`` into build/signoff/mdet-base, which took
49 minutes and wrote runs/signoff.csv.

The verdict is SIGNOFF OPEN: 27 checks passed, five had nothing to judge,
and sdc is open on the two items of the pending list, the shift mode's port
budgets, for which the specification's limits give none. The block is
therefore not signed off.

::

  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 55 of the die's 273 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
  OPEN  sdc          19 of 21 items passed
  SIGNOFF OPEN mdet-base (not signed off): 27 passed; open: sdc

2 Figures
=========

The slacks of each mode and corner are given below, in ps.

======  ======  =======  ======
Mode    Corner  Setup    Hold
======  ======  =======  ======
func    SS      +64.8    +21.8
func    TT      +211.8   +14.9
func    FF      +271.3   +9.1
shift   SS      +464.9   +21.8
shift   TT      +611.1   +14.9
shift   FF      +692.3   +9.1
======  ======  =======  ======

The other figures of the run and of the project's own checks follow.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Die, core                          25,876 um2, 24,466 um2 (203.472 x 127.170 um)
Placeable utilization              51.2% (floorplan check, routed database)
Routed instances                   50,667: 48,584 logic, 2,063 taps, 20 macros
SLVT share                         6.8% of cells (3,431)
Static IR drop                     1.69% on VDD (11.9 mV), within 3%
DRC, LVS                           0 markers beyond a stock block's, LVS clean
Router markers                     0
Clock latency, skew (clk, SS)      233 ps mean arrival, 32 ps skew
Port skew                          19.6 ps
Power on the workload              112.6 mW, 95.4 mW of it in the macros
Hold buffers                       4,400, of which 2,536 on scan inputs
Scan shift, final netlist          8 of 8 chains pass
Reset simulation                   4 of 4 outputs known, RTL and final netlist
=================================  ==========================================

The macros' power and every path through them rest on their typical-only
Liberty views, so those figures are estimates.

3 Not checked
=============

The deck ran on 55 of the 273 windows of the die, as the sign-off command
samples a die of this size. The memory clocks did not reach the planned 40
ps of advance over their registers (outline_freeze.rst). The shift mode's
port budgets stand open until the limits carry them.

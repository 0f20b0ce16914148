.. ==========================================================================
.. outline_exact.rst
.. Outline derived again for the exact children
.. ==========================================================================

=============================================
Outline derived again for the exact children
=============================================

1 Cause
=======

The exact level-2 children took the block from 41,474 to 75,356 synthesized
cells (exact_children.rst), which the first frozen outline of 203.472 x
127.170 um could not hold: placement stopped with no free row area in the
combiner's fence. Before the change, the window base went through the
whole sign-off once more under the specification's limits that now carry
the shift-mode port budgets (run 24): SIGNOFF PASS, 29 checks passed, with
setup +30.5 ps at SS and hold +7.0 ps at FF, the figures of run 18.

2 First layout and derivation
=============================

Run 25 placed the new netlist on an outline sized from its synthesis area
at 51% and 1.6:1 (core 238.464 x 147.42 um). With the old columns of four
the south strip grew to 54.5 um on the taller core, and the floorplan
stopped::

  [INFO FLW-0910] South strip 54.528 um high, middle 63.120 to 200.704 um, FIFO 175.168 to 200.664 um.
  [ERROR FLW-0904] Row at y 51.56: 5451 um2 of cells for 73.7 um of width.

The west columns were made five high, which brings the strip back to
31.2 um, and the sequencer left the strip for the foot of the middle. Run
25 then routed with no router marker and held 13,095 um2 of logic, buffers
and taps on 25,876 um2 of placeable area (50.6%). The design specification,
section 8.1, derives the outline from that area: core 238.032 x 147.15 um
and die 242.352 x 151.47 um (36,709 um2).

In run 26, on that outline, the FIFO register files moved from the middle
into the pocket under the east columns, above the out_data pins, and u_llr
now runs from the sequencer to their pins. The floorplan check first
failed on the new position, and was changed to hold the register files
under the east columns; it rejects a register file moved back into the
middle::

  FAULT macro: u_output_fifo.g_bank\[1\].u_regfile.u_macro is not on the south edge west of the east columns with its pins west
  check_floorplan rejected fifo_middle: FAULT macro: u_output_fifo.g_bank\[0\].u_regfile.u_macro is not on the south edge under the east columns with its pins west

The first CI run on this floorplan failed the placed layout's region check
(``search_a lies outside its row``), because the check ended the strip at
the memories' edge while the floorplan script ends it at their keep-out.
The check now ends it at the keep-out too, and still rejects the region
faults of ``make flow-check-faults``.

3 Sign-off
==========

Run 27 rebuilt run 26's layout from a clean checkout of commit f60c044 at
6 threads and ran ``make signoff RECORD=--record``. The layout came out the
same as run 26, and the verdict line was::

  SIGNOFF PASS mdet-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in that checkout, which has no locked
limits beside it. The figures are compared with the window's below.

==================================  ========================  ========================
Figure                              Window, run 24            Exact children, run 27
==================================  ========================  ========================
Synthesized cells (sign-off count)  41,474                    75,336
Routed cells with taps              50,575                    86,086
Cell area, floorplan check          7,648 um2                 13,077 um2
Placeable utilization               51.0%                     50.8%
Die area                            25,876 um2                36,709 um2
Setup, func SS / TT / FF            +30.5 / +192.5 / +258.2   +28.6 / +210.9 / +268.0
Setup, shift SS / TT / FF           +483.1 / +623.1 / +696.6  +495.2 / +626.1 / +698.0
Hold, SS / TT / FF, both modes      +26.0 / +14.9 / +7.0      +28.8 / +16.8 / +8.9
Hold buffers                        4,086 (run 18's flow)     2,247
Static IR drop, VDD / VSS           1.69% / 1.37%             1.71% / 1.90%
SLVT share of cells                 4.7% (run 17)             11.4%
Power on the workload               112.3 mW                  130.4 mW
Latency, cycles per subcarrier      122, 32                   126, 32
Mutants caught, all / control       27 of 30 / 18 of 20       28 of 30 / 19 of 20
==================================  ========================  ========================

Slacks are in ps. After detailed placement, with ideal clocks and estimated
wires, the worst setup slack at SS was -33.8 ps (TNS -132.6 ps) with the
exact children, against -2.8 ps (TNS -8.8 ps) for the window in run 24. The
repair after the clock tree closed it. The worst routed path at SS now runs
inside a level-2 engine, from a column head to the child register (engine 0
of unit B, +28.6 ps), the engine's one-cycle step of the design
specification, section 4.3. At the clock
tree the memories lead the mean arrival of their registers by 22.9 to 51.9
ps at SS (mean 40.3), the plan's 40 ps of design review R8.

Of the 2,247 hold buffers, 38 sit on scan inputs, where
run 18 had 2,536, because the chains are stitched again in clock-tree order
(scan_tree_order.rst). The worst VSS drop is at the memory of word 7 in the
north-east corner. The DRC deck ran on 80 of the die's 400 windows with no
marker beyond a stock block's.

4 Not checked
=============

Power rests on the memories' typical views and is an estimate. The deck
covers a sample of windows only, and no antenna rules exist for the kit.

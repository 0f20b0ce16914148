.. ==========================================================================
.. memory_clock_taps.rst
.. Memory clocks through tap buffers
.. ==========================================================================

==================================
Memory clocks through tap buffers
==================================

1 Cause
=======

The plan clocks each memory about 40 ps ahead of the mean arrival at the
registers that drive it, at the slow corner, so that the memories' 50 ps
input hold is met partly by skew (design review R8). Up to run 18 the
memories came -15.8 to +39.2 ps ahead at SS in the tree step (mean +13.7),
and -1.0 to +37.5 ps in the routed layout (mean +16.0).

Each memory had one buffer, placed at its clock pin and fed from the tree
net nearby whose arrival best met the target. The west columns face closed
channels, so the legaliser put that buffer up to 48 um from its pin, and
the stage took 60 to 100 ps. Its choice of tree net assumed 25 ps for the
buffer, and the two later passes looked only within 20 um, where no net
arrived early enough. The clock path of word 3, half 0, at SS in run 18's
tree step shows it (target 218.5 ps)::

     9   32.2   61.7   49.0  178.9 ^ clkbuf_2_2__f_clk/Y (BUFx8_ASAP7_75t_L)
     1   32.8   78.7   57.8  236.7 ^ memory_clkbuf4802/Y (BUFx6f_ASAP7_75t_L)
               101.9   39.3  276.0 ^ u_input_buffer.g_half[0].g_word[3].u_sram.u_macro/clk (fakeram7_128x64)

2 Fix
=====

flow/cts_finish.tcl now clocks each memory through two buffers. The buffer
at the pin stays, and a tap buffer (BUFx8) stands beside the nearest pin of
an earlier tree net and drives the wire to it, so that the tree net sees
one small pin and no long wire. Up to six passes measure both stages,
take each memory's target again from the arrivals of its launching
registers, and move a tap that misses its target by more than 5 ps to the
tree net that meets it best. A net that already carries taps costs 2 ps a
tap in that choice, and the fixed part of the stages is taken from the
measurement. A pin buffer is sized up from BUFx6f until the memory's clock
slew at SS is within 70 ps, the aim of the tree, and last it is sized
within that aim to trim what the taps leave.

The tries on the way are compared below, from the clock report of the tree
step at SS with estimated wires, and the hold buffers of the repair after
the tree. All of them include the chain restitch of run 19.

==================================================  ===================  ============
Try                                                 Ahead at SS, ps      Hold buffers
==================================================  ===================  ============
Run 19, one buffer a memory                         -15.8 to +39.2 [#]_  856
BUFx12f taps, targets taken once, four passes       +30.0 to +70.0       513
Targets taken in each pass, six passes              not read             620
BUFx8 taps, 5 ps tolerance, 2 ps a tap on a net     +23.8 to +54.2       632
Pin buffers trimmed from BUFx4f to BUFx12f          +31.6 to +47.9       585
Pin buffers from BUFx6f up, within 70 ps (kept)     +32.9 to +61.0       614
==================================================  ===================  ============

.. [#] Run 18's; the restitch does not touch the tree.

With targets taken once, the taps loaded the upper tree nets, the
launching registers came about 10 ps later than when the targets were
taken, and the lead grew past the target. Targets taken in each pass
without a tolerance sent fourteen taps to one net, and the register spread
at SS grew to 46 ps. Trimming with BUFx4f met the target
best, but the two memories of word 3 then reached 101 and 106 ps of clock
slew at TT with estimated wires, so sizes below BUFx6f were dropped.

Log excerpt (layout/logs/asap7/mdet/base/4_1_cts.log, run 21)::

  [INFO FLW-0968] 7 memory buffers resized.
  [INFO FLW-0965] u_input_buffer.g_half\[0\].g_word\[3\].u_sram.u_macro clocked at 207.7 ps, target 224.1 ps, tap input 91.1 ps on clknet_0_clk.
  [INFO FLW-0965] u_output_fifo.g_bank\[0\].u_regfile.u_macro clocked at 227.2 ps, target 223.8 ps, tap input 125.7 ps on clknet_leaf_1_clk.

3 Results
=========

The routed layouts of run 18 and run 21 were read with their extracted
parasitics (6_final.spef) by scripts/clock_report.tcl, once at each corner,
and by scratch scripts for the memory inputs and the clock slew. The lead
is the mean arrival at a memory's launching registers less the arrival at
its clock pin.

=====================================  ====================  ====================
Figure                                 Run 18                Run 21
=====================================  ====================  ====================
Memory lead at SS                      -1.0 to +37.5 ps,     +34.1 to +77.0 ps,
                                       mean +16.0            mean +43.6
Memory lead at FF                      -8.7 to +18.9 ps,     +15.1 to +32.4 ps,
                                       mean +5.5             mean +19.7
Register tree at SS, spread            245.0 to 282.9 ps,    247.3 to 270.7 ps,
                                       38.0                  23.4
Register tree at FF, spread            131.8 to 160.6 ps,    134.2 to 153.4 ps,
                                       28.8                  19.2
Worst memory input hold, FF / SS       +13.5 / +65.4 ps      +17.5 / +76.9 ps
Worst memory input setup, SS           +351.7 ps             +417.5 ps
Memory inputs behind a hold chain      76                    27
Worst memory clock slew, TT            59.6 ps               45.8 ps
=====================================  ====================  ====================

The target of about 40 ps at SS is reached: 18 memories lead by 34.1 to
45.7 ps, and no memory trails its registers. The two memories of word 3,
on the core edge about 45 um from their pin buffers, lead by 71.4 and 77.0
ps. Their pin buffers are BUFx16f, the size that holds the slew aim over
that wire, and their taps sit on the root buffer's net. The passes had not
settled: two taps still moved in each of passes 4 to 6. At FF the lead
shrinks with the delays to 15 to 32 ps. Of the 1,492 memory inputs, 27
sit behind a chain of hold buffers, against 76.

4 Not checked
=============

* The sign-off clocks group, which judges clock slew at TT and the spread
  of port registers, was not run on run 21. The clock slew above was read
  by a scratch script at TT with the flow's extracted parasitics.
* The leads were read on the flow's extraction, not on the sign-off
  command's.
* The placement of the tap buffers next to busy tree nets was not looked
  at for congestion beyond the global route's overflow of 1 on M6.

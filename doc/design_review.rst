.. ==========================================================================
.. design_review.rst
.. Findings against the implementation plan
.. ==========================================================================

=========================
Fermoy-MDET design review
=========================

1 Scope
=======

The implementation plan was reviewed before design work with only the
requirements and the plan at hand, by a review that had no part in the plan.
Each finding below came with a concrete case that fails. The plan was changed for
each, and the last column names the test or run that shows the fix.

2 Findings
==========

The findings, their severity and their fixes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A source that sends one record every 32 cycles in blocks of 300 closes
       a half at the block's end after 44 records while the reader still
       owns the other half. The writer then waits 84 slots and the reader
       later idles, giving 40.9 cycles a subcarrier (54 for blocks of 150).
     - High
     - No end-of-block flag. A half passes to the reader when full, or at a
       record boundary once the reader has nothing left and the half holds
       a complete record. Ownership stays exclusive.
     - Bench run ``test=rate``: one record per 32 cycles in blocks of 150
       and 300, beat spacing checked at 32 cycles.
   * - R2
     - With 121 cycles of latency and a start every 32 cycles, level 2
       spans 39 cycles and the combiner with the LLR unit 43. One operand
       copy per stage takes subcarrier n+1's fields while n still uses
       them, so n's children, partial sums and layer order are wrong.
     - High
     - Record fields travel in a delay line stepped 32 cycles apart per
       subcarrier and as deep as their last use. Stages longer than a slot
       alternate two operand sets. Four subcarriers are in flight.
     - Bench run ``test=workload`` (new channel and layer order for every
       record, every LLR compared with the reference model) and
       ``test=order_pair`` (a back-to-back pair that differs only in layer
       order).
   * - R3
     - An edge symbol pushed to the estimate (-8.5, 0.75) in level units
       gets the window x in {-7, -5, -3, -1}, y in {-3, -1, 1, 3}, which
       misses (-7, 5), the true eighth nearest point.
     - Medium
     - The specification defines the 16 children as the window of the four
       nearest levels in each dimension. The reference model checks that
       the window holds the eight nearest inside the outer levels and
       reports how often the LLRs differ from the Euclidean rule.
     - Bench run ``test=edge``, and the model's figures in section 3.6 of
       the design specification.
   * - R4
     - A core reset while reg_req is high and already synchronized into
       clk sends no acknowledge. reg_req stays high after the reset, and a
       rule that takes a new request only when both sides are idle never
       fires, so the port hangs until cfg_rst_n.
     - High
     - A request still high when the core reset ends is taken as a new
       request. After a cfg_clk reset the port takes a new request once it
       sees the core's acknowledge low.
     - Bench run ``test=reset_access``: a core reset in each handshake
       phase, exactly one reg_ack per request, and an access in the first
       cycle after the reset.
   * - R5
     - The register file is clock-gated by its write strobe. During a core
       reset no write occurs, the gate passes no edge, and the registers
       keep their old values.
     - High
     - Every clock gate's enable includes its domain's reset.
     - Bench run ``test=reset_regs``, gate-level runs from all ones, and the
       four-state reset simulation.
   * - R6
     - With a purely synchronous two-flop reset, in_ready and out_valid
       stay high for two edges after rst_n falls. Two beats are taken and
       discarded, and a QR unit that is not reset resumes mid-record, so
       every later record is shifted.
     - Medium
     - in_last marks the fifth beat, and a misframed record is dropped and
       counted, so framing returns at the next record. The synchronized
       reset gates in_ready, out_valid and reg_ack. The first fix, an
       asynchronously asserted synchronizer, was replaced after R9, so the
       beats taken at the two edges before the reset acts are lost with
       their record.
     - An assertion in every bench run that no transfer completes while a
       synchronized reset is asserted, and bench run
       ``test=reset_traffic`` (a mid-record core reset with a source that
       is not reset).
   * - R7
     - In 182 x 114 um the FIFO macros make the south strip 38 um tall, a
       column holds three buffer macros, and six columns take 124 um. The
       upper middle keeps about 4,400 um2 for both search units and the
       combiner, and the placeable area runs at 65% or more.
     - High
     - Utilization is measured over the placeable area (the core less
       macros, halos and blocked channels). The first floorplan is about
       208 x 130 um, and the outline is fixed at RTL freeze from the routed
       cell area.
     - The floorplan check (placeable area and density per region) and the
       first global placement judged by region.
   * - R8
     - Scan flops, the clock tree, repair and hold buffers grow the cell
       area 15 to 35% past synthesis. About 1,600 SRAM inputs need 50 ps of
       hold at every corner, which costs 2 to 5 buffers each if repaired by
       buffering alone.
     - Medium
     - The floorplan budgets 25% growth. The SRAM clock pins are placed
       about 40 ps ahead of the registers that drive them. M is chosen on
       the first synthesized count, with the routed count beside it.
     - The first full pass, which reports cell area, instance count and
       hold buffers at each stage.

3 Second review
===============

The plan was reviewed a second time with only the requirements and the plan
at hand, without running anything. The five cases below held for the plan.
Four are fixed, and one is open and listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - The core is reset alone in mid-traffic, and rst_n falls about 10 ps
       before a clk edge. A synchronizer that asserts at once lowers
       in_ready as the QR unit samples it, so its registers can disagree
       on the transfer. out_valid, reg_ack and every clock-gate enable see
       the same late change, which can also cut a clock pulse short.
       Timing sign-off does not time the asynchronous input there.
     - High
     - Each synchronizer is two flops without an asynchronous clear, so
       its reset asserts and releases at an edge of its own clock. Its
       output alone feeds the synchronous resets, the gate enables and the
       port gating.
     - Bench assertion in every run that in_ready and out_valid change
       only at a clk edge and reg_ack only at a cfg_clk edge, and bench
       run ``test=reset_traffic`` with rst_n falling 10 ps before an edge.
   * - R10
     - A small diagonal entry puts the leading survivor's estimate at
       (20, 0). Its eight nearest children are the column I = 7, and the
       window offers only Q = +-1 and +-3, so it misses four of them. The
       bit between the inner and outer Q levels then gets a saturated LLR
       on a distance gap of 24 a33 squared.
     - Medium
     - Level 2 now takes the 16 children nearest by exact distance, in
       four enumeration engines a unit (design specification, sections
       3.3 and 4.3). The latency rises to 126 cycles and the block to
       75,356 synthesized cells, which the frozen outline cannot hold.
     - Model check ``test_window_far_beyond_edge``, which now passes, and
       records 16 and 17 of the edge case in the bench.
   * - R11
     - The host holds reg_req high after reg_ack, as four-phase rules
       allow, and the core is reset. The reset cleared the core's
       acknowledge, so the still-high request was taken again and the
       completed write overwrote the reset value.
     - High
     - The request synchronizer, the acknowledge and the read data
       register on clk are outside the core reset. No access starts
       during the reset, and the acknowledge falls only once the
       synchronized request is low.
     - Bench run ``test=reset_access``: a write held across a core reset
       is not repeated, reg_ack stays high until reg_req falls, one
       reg_ack per request.
   * - R12
     - A negative diagonal entry of -100 with a residual of -300 gives the
       estimate +3, but the slicer's products run the other way and the
       window is centred on -3, so the nearest point is left out.
     - High
     - The slicer takes the residual with the sign of the diagonal entry
       and compares it with the entry's magnitude. The stimulus has
       diagonal entries of both signs and zero.
     - Case ``negative`` in bench run ``test=edge``, and the model's
       slicer checks.
   * - R13
     - The LLR beat had no labelling, bit order or sign. LTE and Wi-Fi
       label 64-QAM as complements and order the bits differently, so a
       decoder of the other standard gets every LLR with the wrong sign.
     - High
     - The interface specification places bit b(i) of each stream and
       gives both labellings, selected by CTRL.labels.
     - Case ``labels`` in bench run ``test=saturate_shift``, and bench run
       ``test=regmap``.

4 Review of the exact children
==============================

The new level-2 rule and its enumeration (design specification, sections
3.3 and 3.6 as first written) were reviewed before the RTL, with only the
requirements and that section at hand. The review implemented the section
literally in a script of its own and compared the step-by-step enumeration
with a brute-force search over all 64 symbols in about 458,000 cases,
every sign of a33 included. The two agreed in every case, ties included.
The four faults it showed are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The lanes carry the children of four survivors at once, so
       candidates do not arrive in the order of n. With Y4 = (56, 32),
       a44 = 12, Y3 = (120, -128), a34 = (-16, 10) and a33 = 3, the 8th
       place is a tie at P2 = 658. The rule keeps n = 23, and a list that
       breaks ties by arrival keeps n = 51.
     - Medium
     - Each list entry holds n, and the level-2 list orders by the 25-bit
       key (P2, n).
     - Directed case with the review's values in the bench, and the
       search-unit run ``make search-sim`` with a tie-rule mutant.
   * - R15
     - With a33 = 0 the section set F to 0 but took the quadrature order
       from fQ, which is not 0. For c = (100, 100) the children came out
       as k = 7 to 0 and 15 to 8, where the rule numbers them 0 to 15.
     - Low
     - For a33 = 0 every term is 0 and the quadrature order is q = 0 to 7.
     - Directed case with a33 = 0 and c of both signs, and the model's
       check of the enumeration.
   * - R16
     - Far beyond an edge a column is used up before the 16th step. At
       the estimate (20, 0) with a33 = 8, column 7 is empty after step 8,
       and a pointer that wraps takes k = 59 to 63 again.
     - Low
     - An empty column leaves the minimum (each pointer has a
       used-up state).
     - Directed cases far beyond each edge and corner, and the model's
       check of the enumeration.
   * - R17
     - The engines start one cycle apart, so the last three cycles of a
       subcarrier's children overlap the first engine of the next
       subcarrier at the single level-2 list.
     - Medium
     - The children of engines 0 to 2 are delayed by 3, 2 and 1 cycles,
       so the lanes of one subcarrier arrive aligned and the next
       subcarrier starts clean.
     - Bench run ``test=workload`` at one subcarrier every 32 cycles, and
       a directed case of edge records back to back.

The review also noted that children are chosen by exact distance and
ranked by the quantized distance of section 3.2. For a33 of 2 or less a
symbol that is not a child can have a smaller quantized distance than a
child (a33 = 1, c = 0: k = 0 at (-7, -7) has a distance term of 0, child
(1, 1) has 2). This follows from the rule and is not a fault.

5 Review of the register-port fix
=================================

The fix of the register port's handshake after its own reset (design
specification, sections 6 and 13) was reviewed three times before its RTL,
each time by a review with only the requirements and the changed sections
of the specifications at hand, which worked cases edge by edge on both
clocks. The first form of the fix tagged each request and withdrew a
request whose acknowledge carried another tag. The second flushed the
crossing through the ordinary acknowledge. The third, which stands, gives
the flush a four-phase handshake of its own, raised once the return of an
earlier flush is low. The findings are listed in the table below, each
against the form that it broke.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Tag form. clk stops with the cut request past the clk-side
       synchronizer, a register-port reset follows, and clk restarts at
       the edge that registers the next request. The core samples the new
       tag with the old address and the tag matches, so a read of STATUS
       returns ID.
     - High
     - The tag is removed. The flush clears the core's side of the
       crossing before the held address and data change.
     - Bench run ``test=port_flush``, restart edge swept across that
       cfg_clk edge in 50 ps steps.
   * - R19
     - Tag form. clk at 10 ns: the withdraw and retry of a request whose
       acknowledge carried an old tag performs a write to RECORDS_IN a
       second time after reg_ack, and a record is lost.
     - High
     - No retry. The flush makes the first request after a reset the only
       one in flight.
     - Bench run ``test=port_flush``, clk at 10 ns with a record ending at
       each clk edge up to 10 edges after reg_ack.
   * - R20
     - After power-up or scan shift, the unreset crossing flops can hold a
       write request that the core performs once its own reset ends,
       which no later reset undoes.
     - Medium
     - Interface specification, section 8.1: rst_n is released only after
       cfg_rst_n has been low for four cfg_clk edges, and the flush clears
       the core's side.
     - Four-state reset simulation of the RTL and the routed netlists,
       and the crossing stress (``make crossing-sim``) from a random
       power-up state of the port, its synchronizers and the reset
       synchronizers, eight seeds. It fails where rst_n is released
       before the order of section 8.1.
   * - R21
     - The specification did not say whether the address, write enable
       and write data after a register-port reset come from the pins, in
       which case a stale request writes what the pins show.
     - Medium
     - Interface specification, section 8.3: they are held in registers
       that the reset does not change.
     - Bench run ``test=port_flush``, write enable and a counter's address
       on the pins without a request after the reset.
   * - R22
     - A reg_ack rise at E1 or E2 of a register-port reset was an
       acknowledge by section 7.1 and none by section 8.3.
     - Medium
     - Section 8.3: such a rise acknowledges the performed access.
     - Bench run ``test=port_flush``, reset swept cycle by cycle across a
       handshake.
   * - R23
     - Tag form. How the tag returns, the lowest clk frequency and the
       hold of reg_rdata across a reset were not stated.
     - Low
     - The tag is gone. Section 7.1 gives the bounds at the stated period
       and the handshake at any frequency, and that a register-port reset
       clears reg_rdata.
     - Bench run ``test=port_reset_stopped_clk``, which watches reg_rdata
       from R2 to the next acknowledge.
   * - R24
     - Flush through the ordinary acknowledge. clk at 10 ns: the core's
       acknowledge of the access before the reset ends the flush before
       the core has seen it, and the flush's own acknowledge is then taken
       for the next request, a read of ID that returns CTRL.
     - High
     - The flush has a handshake of its own, and the core clears its
       request synchronizer while it sees the flush, so its acknowledge
       falls.
     - Bench run ``test=port_flush``, clk at 10 ns and with single clk
       edges 23 ns apart, a register-port reset while the core holds its
       acknowledge. It fails on the second form (a read of ID returns
       0x00000501) and passes on the fix.
   * - R25
     - Sections 8.1 and 8.3 disagreed on which reset clears the clk-side
       flops of the port.
     - Medium
     - Section 8.1: they are outside the core reset and only the flush
       clears them.
     - Text only.
   * - R26
     - A requester that holds reg_req across a register-port reset, as
       section 7.1 asks until reg_ack, has a cut write performed twice.
     - Medium
     - Section 8.3: the requester is reset with the port, and reg_req is
       low while cfg_rst_n is low.
     - The bench's register-port resets drop reg_req with the reset.
   * - R27
     - The latency bounds did not say which edge they count from, and the
       bound after a clk restart failed when a waiting request is taken a
       cycle late.
     - Low
     - Section 7.1 counts from the edge that samples reg_req, and the
       bounds were computed again for the four-phase flush.
     - Both port runs check each bound under its own name.
   * - R28
     - Flush with its own handshake. reg_ack is not held low during the
       flush, so the acknowledge synchronizer, sampling again after R2,
       raises it for a request that the core never saw.
     - High
     - Holds for the RTL, in which reg_ack rises only from the port's own
       request state, which a flush blocks. Sections 6 and 8.3 now say so.
     - Bench runs ``test=port_reset_stopped_clk`` and
       ``test=port_flush``, clk stopped behind an acknowledge and at
       10 ns.
   * - R29
     - Flush with its own handshake. clk slower than 3.33 ns: after a
       second register-port reset, the return of the first flush, still
       high, ends the second flush before clk has seen it, and a write is
       performed twice.
     - Medium
     - The flush is raised only once the return of an earlier flush is
       low (four-phase handshake).
     - Bench run ``test=port_flush``, second reset swept across a flush at
       10 ns and with single clk edges, and the crossing stress with a
       synchronizer model whose first stage resolves late at random. Both
       pass on the third form too, so the double write was not reproduced
       and the fix rests on the review's case.
   * - R30
     - reg_rdata changes after a register-port reset without an
       acknowledge.
     - Low
     - Holds for the clk-side read data register, not for reg_rdata,
       which is a cfg_clk register that the reset clears and an
       acknowledge loads. Section 7.1 says so.
     - Bench run ``test=port_reset_stopped_clk``.

The crossing stress found one more gap, listed below with the review's
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The bounds of section 7.1 count each synchronizer at its two
       edges. With a first stage that resolves late, an access took
       29.99 ns against the bound of 26.27 ns, and a first request after
       a register-port reset 84.99 ns against 81.32 ns.
     - Low
     - Section 7.1 adds one edge of its clock for each synchronizer on
       the way: one of each clock for an access, three of each after a
       register-port reset or a clk restart.
     - Crossing stress with the late model: accesses and first requests
       after a register-port reset against the bounds with those edges
       added. The three edges after a clk restart rest on counting the
       synchronizers that the flush and the request pass in turn.

The reviews also confirmed, edge by edge, each reset alone and both
together at the stated period, a single clk stop at any point, both clocks
stopped, a fast clk, and back-to-back requests after a flush.

6 Review of the 1.2 GHz grade
=============================

The plan of the 1.2 GHz grade (design specification, section 14) was
reviewed for faults of its budgets against the requirements and release
1.1. The four findings, their fixes and what covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - One stage added to the base gives 127 cycles: within the goal of
       130, but the bench expects exactly 126 in the base and 130 in the
       drop, and the integration notes give the modem those edges.
     - High
     - Each revision's latency stays exactly as released: the grade
       changes no RTL, so no stage is added.
     - The bench of the sign-off runs of both grade revisions
       (bench_latency_cycles 126 and 130, runs G9 to G12).
   * - G2
     - At 1.2 GHz the block's IR drop rises by about 943/833, and a top
       built to release 1.1's share of the limit sums to over 3% per
       rail, though the block alone passes.
     - High
     - The block keeps the specification's 3%. The integration notes
       give the grade's own figures, the top's remainder at the grade's
       power, and say that a top built to release 1.1's notes must be
       checked again.
     - The ir check of the grade's sign-off runs, and the integration
       notes' table of the grade.
   * - G3
     - The routed base stands at 51.1% of its placeable area against the
       floorplan check's 51.5%; a denser spare lattice over the whole
       south strip would take about 65 um2 of the 100 um2 left.
     - Medium
     - The grade keeps release 1.1's lattice, dense only in the
       register-port corner under the west memory columns (design
       specification, section 8.5), and spends area-free measures and a
       smaller hold margin before area (section 14.2).
     - The floorplan check on the grade's routed base (51.4%, run G6).
   * - G4
     - 833 - 420 - 28 = 385 ps are left inside for out_ready, which
       release 1.1 takes 412.6 ps (base) and 399.1 ps (drop) for, so the
       grade would start at about -28 ps and -14 ps.
     - Medium
     - The port paths are timed first among the groups of each deciding
       run (runs/grade_1200.rst). Synthesis at the grade's period and the
       repairs closed out_ready with no RTL change; the restructuring of
       the output queue's clock-gate enable was not needed.
     - The port figures of runs G1 to G8 and the sign-off runs' slack
       check; the bench of both grade revisions.

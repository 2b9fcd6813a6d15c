.. ----------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan's review and their fixes
.. ----------------------------------------------------------------------

========================================
Greiz-SDFEC inner decoder: design review
========================================

1. Findings
===========

The plan, which became the specification, was reviewed before any design
work by working concrete cases through it and recomputing its budgets. Each finding is a fault shown by a
failing case. The plan was changed as the fix column says, and the last column
gives the test or run that is to check the fix. The following table lists the
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - All-zero codeword with bit 127 received as 1. Every pattern that does
       not flip 127 has odd parity and fails, so hard mode fails on this one
       error and on errors at {10, 127}. In chase mode pattern 5 solves to
       {69, 80} and wins with metric 17, six bits away and without a failure
       flag, where flipping 127 alone costs 4.
     - high
     - Each pattern is completed as an extended-code decoder. With odd
       parity, 127 joins B when B holds at most one position, and the pattern
       fails when B holds two (specification, section 3.5).
     - Model and testbench: a single error at 127, errors at {10, 127}, and
       the chase case above, in every mode.
   * - R2
     - ``in_start`` at cycles 0 and 3 with steady traffic sent cycles 2 and 3
       both to partitions 0 to 3. ``u_dec0`` then had to take two codewords
       in a row, and one was lost or mixed while ``out_valid`` marked both.
     - high
     - Dealing strictly alternates over codeword cycles from the core reset
       on. ``in_start`` only travels to ``out_start``.
     - Testbench: back-to-back frames of one and of three codeword cycles,
       ``in_start`` on every cycle and in each deal phase.
   * - R3
     - ``rst_core_n`` low from 0 to 300 ns with ``clk_pm`` running and a
       request at 100 ns. The clk_pm side took the request, nothing answered
       for 200 ns, and after release it was served from counters just
       cleared.
     - high
     - Each domain's released reset is synchronized into the other. A request
       is refused while either domain is in reset, an open transfer is dropped
       when the other side enters reset, and a core reset leaves the snapshot
       register as it is.
     - Testbench: a request during each reset, a request in the first cycle
       after each reset ends, and each reset during a readout.
   * - R4
     - The unit table summed to 27,900 cells a partition, not 26,000, and left
       out the SRAM hold buffers. At U = 8 the design came to about 246,800
       cells against 222,000, and at U = 7 the pattern rule defined no set of
       14 patterns.
     - medium
     - Patterns are the first 2U Gray codes over four LRPs (three at U = 4),
       so every U from 4 to 8 is bit-exact. U is a parameter of the model, the
       RTL and the testbench. The tables count the hold buffers and give
       228,800 cells at U = 7.
     - Cell count of the first synthesis at the chosen U in the run record.
       Model test at U = 4, 7 and 8, testbench at the chosen U.
   * - R5
     - A stage holds about 17 LVT gate levels at SS (about 825 ps). Four of
       64 with ties to the lower index take about 28 levels and the merge of
       eight about 13, so a two-stage LRP search misses even in SLVT.
     - medium
     - The LRP search takes three stages and the locator four plus one. The
       latency stays at 20 of 24 cycles.
     - Placed timing of the partition at SS, with the worst LRP search path in
       the run record.
   * - R6
     - Sign-off measures port-register skew against the mean over all
       registers of the level. With 5,160 registers in the west strip and 518
       in the east, an output register 50 ps from the east strip's own mean,
       with the strips 10 ps apart, is 59 ps from the level's mean.
     - medium
     - The rule is stated as sign-off applies it, and the tree targets 30 ps
       at both levels (specification, section 7.5).
     - Clocks check of ``signoff run`` at both levels, and the project's skew
       report of port registers against the level's mean at SS, TT and FF.
   * - R7
     - The estimate is 160 to 175 mW on 0.113 mm2, 1.4 to 1.6 W/mm2. At that
       density a grid fed at single points 50 um apart drops about 2.5 to 2.7%
       by estimate, above the top's 2.0% share.
     - medium
     - The power estimate is part of the plan, and the top is fed at bump
       sites modelled as their pad area on the M9 straps, at a pitch of 40 um
       or less.
     - IR drop check of ``signoff run`` at both levels, with the bump plan in
       the integration notes.
   * - R8
     - All 208 signal pins of ``fakeregfile_64x64`` lie on one 28 um edge, not
       a short edge. A facing pair puts 2 x 144 pin connections into the gap
       between its macros, up to 26 um above the logic, which needs about 288
       vertical tracks, some 12 um at workable use.
     - medium
     - Each facing pair has a 12 um column between its macros for the SRAM
       registers and the pin connections.
     - Global route of the partition without overflow, with the congestion map
       of the SRAM region kept in the run record.
   * - R9
     - A snapshot in a cycle where lane 2 reports two corrected bits and lane 3
       a failure. With the snapshot taking the count and the count cleared,
       both increments were lost.
     - medium
     - On the snapshot cycle each counter restarts from that cycle's
       increment.
     - Testbench: a snapshot in a cycle with nonzero increments, totals
       checked against the model.
   * - R10
     - The kit's scan flip-flops have no reset pin, so reset flip-flops are
       DFFASRHQNx1 behind a scan multiplexer. A shift that leaves 0 in a reset
       synchronizer's last stage resets every core flip-flop in mid-shift and
       clears the chains.
     - medium
     - In shift mode ``scan_en`` holds every released reset inactive in the
       synchronizer wrapper. The reset's crossing entry is for the functional
       mode only, with a separate one for shift.
     - Scan shift simulation through every chain, with a pattern that loads 0
       into the last stage of each synchronizer.
   * - R11
     - The platform's don't-use list bans every xp cell, so a frozen netlist
       made with it holds no XOR2xp5, XNOR2xp5 or MAJIxp5 and the ECO has
       nothing to do. MAJIxp5 has no allowed cell of its function, so a frozen
       logic check cannot hold for its replacement.
     - medium
     - The frozen design's own don't-use list allows the three cells. The
       ECO's frozen checks cover ports, pins and outline, and the project's
       own check holds the macro placement.
     - Banned-cell count of the frozen netlists (well above zero) and of the
       ECO netlists (zero), and the equivalence proof between them.

2. Minor points
===============

The following table lists the minor points found in the same review, all
fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The die was 395 by 284 um, 1.39 to 1 against the required 1.4 to 1.
     - low
     - The outline fixed at RTL freeze is exactly 1.4 to 1, about 397.6 by
       284 um by estimate.
     - The project's floorplan check of the outline.
   * - M2
     - The delay line was given 9 cycles, where the cycle table needs about 7.
     - low
     - D follows from the cycle table and is set in the RTL.
     - Testbench: every output against the model at the constant latency.
   * - M3
     - A 48-bit counter cannot saturate within a testbench run.
     - low
     - A configuration packet at address 0x02 presets both counters.
     - Testbench: a preset near 2^48 - 1, then increments to saturation,
       checked by a readout.

3. Second review
================

A second review of the fixed plan worked cases through the readout by reading
alone, with nothing run. The following table lists its two findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A core reset of 1 ns falls between two ``clk_pm`` edges, so the clk_pm
       side never sees it. The readout then hangs, or mixes the words of two
       snapshots.
     - high
     - The core reset is captured asynchronously in the clk_pm domain by a
       reset synchronizer, which holds it for at least two ``clk_pm`` cycles
       however short the pulse. The readout is dropped, and the handshake
       stays closed until both sides have closed the dropped transfer.
     - Testbench: a 1 ns core reset during a readout.
   * - S2
     - A ``clk_pm`` reset during a readout drops it after the counters were
       copied and restarted, so a whole interval of counts is lost.
     - medium
     - An unread flag in clk_core is cleared only by the completion of a
       readout or by a core reset. A request that finds the snapshot unread
       resends it, without copying or restarting the counters.
     - Testbench: a ``clk_pm`` reset during a readout, then a readout that
       returns the unread snapshot, with the totals checked.

Later work that changes the architecture is reviewed in the same way and
added here.

4. Plan changes after layout
============================

The following changes to the plan came from sign-off runs of the layout.
They have not had a review of their own as in sections 1 and 3. The
following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Each partition draws 43.8 mW, not 19 to 20 mW, and the instance
       382 mW. The planned M8 and M9 mesh of 1.6 um straps at 20 um pitch
       then dropped 7.0% on VDD and 7.8% on VSS from the bump sites, against
       the top's 2.0% share.
     - high
     - The mesh takes straps of 0.96 um at 4 um pitch, a quarter of both
       layers for each rail, with the bump sites unchanged (specification,
       section 8.2).
     - IR drop check of ``signoff run`` on the top.
   * - L2
     - The top's drop analysis places a block's current at the middle of each
       of its pin shapes, so each of the partition's ten 169 um M6 supply
       straps took 6.25 mA at one point.
     - medium
     - The partition's abstract gives each supply strap as one shape for each
       M5 strap of its rail that crosses it, where the current enters. The
       metal is unchanged.
     - IR drop check of ``signoff run`` on the top, with the partition's
       abstract of the same run.
   * - L3
     - The partition's global route of run P5 ended with 17 gcell edges over
       capacity beside the read pins of the second SRAM pair, where the
       lookup multiplexers' east-west wiring is densest (finding R8).
     - medium
     - The second pair is centred at 0.59 of the width rather than 0.65, and
       the SRAM pin edges lie on the global router's grid.
     - Global route of the partition: 11 edges remain in run P7, one or two
       tracks each. With the SRAM columns capped at 20% density during
       placement, 1 edge by one track remains in run P9 and the release 1.1
       run (runs/r12_partition.rst), and R8 stays open.

5. Review of the clock structure
================================

Section 7.5 of the specification was revised for a new ``clk_core``
structure at the top, a partition trunk beside one register tree, lined up
at FF, whose figures came from a first layout of the structure (run T10).
The revised section was reviewed against the requirements alone, before
the release build, with concrete cases for each sink class, the port
budgets' reference, the partitions' pins, the clock gates, scan shift and
``clk_pm``. The following table lists the findings, the fix taken and the
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Lined up at FF, the partitions' registers come 25 ps after the top's
       at SS (365 against 340 ps). A path from a top register into a
       partition then needs about 68 ps of data delay for hold at SS,
       against about 30 ps at FF, so a path that just meets hold at FF
       can miss it at SS.
     - high
     - The flow repairs hold at SS and FF, and sign-off times both. The
       section states the SS gap and its cost. The trunk and the register
       tree still share only the pin, so no common path is credited
       across the edges.
     - Run T10: sign-off slack passed at SS, TT and FF in both modes, and
       flat timing gives +72.6 ps of hold at SS on the paths into the
       partitions and +103.1 ps on the paths out. Hold cells on partition
       inputs are counted by end in runs/r13_release_1_1.rst.
   * - C2
     - In shift mode both clocks run at 10 ns on the same trees. A chain
       that passed from a ``clk_pm`` flip-flop to a ``clk_core`` flip-flop
       would need about 150 ps of hold at FF.
     - medium
     - No change to the design: each chain holds flip-flops of one clock
       only (chain 8 is the ``clk_pm`` chain). The section now says so.
     - The scan shift simulation through all nine chains, on the released
       layout.
   * - C3
     - The port register rule read against the mean of all registers of
       the level puts the ``clk_pm`` port registers, on their own short
       tree, some 240 ps from that mean.
     - low
     - The section gives the mean per clock, as sign-off takes it.
     - The clocks check of ``signoff run`` on the top.
   * - C4
     - The section called the register tree the longer part although its
       own table gave the partition side longer at SS, gave 22 ps a stage
       where a stage with its wire takes 35 to 45 ps, and set the line-up
       tolerance as half a buffer with no number.
     - low
     - The text gives the cell and stage delays apart, which side is longer
       at each corner, and the line-up as the top's registers 0 to one
       buffer (about 14 ps) after the partitions' at FF.
     - The line-up script prints the gap at FF and stops with an error when
       the delay buffers run out.
   * - C5
     - The section placed the top's registers up to 280 um from the pin,
       where the far end of the west strip lies about 460 um away in
       Manhattan distance.
     - low
     - The reach is given as about 460 um.
     - Placement of run T10 (pin at 205 um, 0 um; west strip 0 to 29 um
       wide and 279 um tall).

6. Review of the 1.1 GHz grade
==============================

Section 13 of the specification, with section 7.5 as built, was reviewed
before the grade's release run by working its budgets through concrete
cases: the port paths of both levels at SS and FF, the paths from the deal
registers into a partition and from a partition into the merge registers,
the clock arrivals and the port register rule at 0.909 ns, scan shift, the
resets and crossings at the shorter bound, hold at FF, and the power and IR
estimate. The figures came from the grade's first two layouts (runs G1 and
G2) and the release 1.1 layouts timed at 0.909 ns. The following table
lists the faults that a case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Section 13.4 keeps 6 ps of hold at FF in flat timing, but the flat
       check passed at 0 ps. On run G1 it read +3.2 ps on
       ``u_counters.u_corrected.count[2]`` to
       ``u_config.preset_corrected[33]/SI`` and passed, where sign-off read
       the top at +6.4 ps. The partition's closure margin of 6 ps on the
       flow's timer left no room for sign-off, which reads up to 1.3 ps
       less (section 9.3).
     - medium
     - The flat timing check holds hold to 6 ps at both levels, product
       and grade. The partition's closure margin is 7 ps, as the top's.
     - The flat timing check fails on run G1's layouts (+3.2 ps against
       6 ps). Flat timing of the grade in the release run.
   * - G2
     - Section 7.5 puts the partition registers 0 to 14 ps before the top's
       mean at FF. On the routed grade they come 9 to 13 ps after it at FF
       and 25 to 30 ps after it at SS, although the line-up at placement
       meets the target (228.8 against 233.0 ps at FF).
     - low
     - Section 13.3 gives the routed line-up and the hold and setup it
       moves onto the paths across the partitions' edges. The trunk is
       unchanged.
     - Flat timing of the grade: paths into the partitions +16.3 ps of
       hold at FF, paths out of them +72.3 ps of setup at SS (run G2).
   * - G3
     - Section 13.5 scaled the top's drop from 0.79%, although the same grid
       read 1.14% in release 1.0, the difference being where clock buffers
       landed at the row ends of the edge strips, and it scaled power from
       the frozen 378.7 mW where the grade is built on the updated kit.
     - low
     - The estimate starts from 383.6 mW and 1.14%, about 420 mW and 1.26%,
       and cites the partition's measured drop at the grade's power.
     - The power and ir checks of both grade configurations in the release
       run.
   * - G4
     - The testbench toggles its clock every half period in whole
       picoseconds, so the grade's workload runs at 0.910 ns, and the power
       is taken 0.1% below the grade's frequency. The bench counts cycles
       by the period that it is given, so its reset checks also drift a
       cycle in about 900.
     - low
     - The testbench is locked and was not changed. The grade's workload
       and four-state run take 0.908 ns, which the bench keeps exact
       (section 13.5).
     - The four-state run at 0.909 ns failed with 12 mismatches in the
       first release run (R14a) and passes at 0.908 ns. The sign-off power
       check holds the workload's clock within 1% of the period.

The cases that showed no fault, with their figures, are kept in the grade's
run record (runs/r14_grade_1100.rst, section 3).

7. Review of the hold repair of release 1.3
===========================================

Sections 7.5, 9, 10 and 13.1 to 13.4 of the specification, as revised for
release 1.3, were reviewed before its release run by working concrete cases
through them: an ``in_`` register at FF and SS, the paths from the input
registers to the deal registers in both modes, the paths into and out of a
partition against the boundary's hold budget, a scan chain across a clock
gate copy in shift mode, and the grade at 0.909 ns. The figures came from
sign-off's reports and the per-end hold tables of the development layouts
(runs H7 and H8 of runs/r15_hold_cells.rst). The following table lists the
faults that a case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The closure ECO's margins were set from one end each. On 29 ``in_``
       registers of one register tree branch (11 clock stages not shared
       with the reference, for example ``u_input.llr_q[775]``: 18.52 ps on
       the flow's extraction, 11.88 ps at sign-off) sign-off reads hold 5.0
       to 6.7 ps lower, and in the partition up to 2.8 ps lower
       (``g_unit[0].u_locator.stage1_parity/SI``). An end left at 10 ps by
       the ECO on that branch would sign off near 2.3 ps, one left at 8 ps
       in the partition near 4.2 ps.
     - high
     - The partition's closure margin is 9 ps. The top's stays at 10 ps,
       and section 9.3 states that it does not cover that branch and that
       sign-off's own figure holds the 6 ps. Selecting the ECO's ends from
       sign-off's timing, and the cause of the branch's distance, are open.
     - Sign-off's hold at FF of each level in run R15, and the flat timing
       check, against 6 ps.
   * - V2
     - Section 13.4 kept the grade's closure margin at 7 ps as "1 ps above
       the target, since sign-off reads up to 1.3 ps less", which gives
       5.7 ps before the route moves hold. With V1's distances it gives
       -0.7 ps at the top. The grade's partition, closed at 7 ps in a
       development run, signed off at +5.1 ps.
     - high
     - Section 13.4 takes the margins of section 9.3 (9 ps and 10 ps).
     - The grade's sign-off hold at FF at both levels in run R15.
   * - V3
     - Section 7.5 puts the top's registers 0 to 14 ps after the
       partitions' at FF, never before them. The line-up is made on an
       estimate that reads the top's registers 12 ps later than extraction,
       so after routing the partitions come about 4 to 10 ps after the top's
       mean at FF (development layout: top mean 208.2 ps, partition
       insertion 108.1 ps, partition pins 109.6 to 111.4 ps). Sections 7.5
       and 13.3 also said that the flow repairs this, where only the repair
       after the tree and the closure ECO repair hold.
     - medium
     - Section 7.5 states the target at placement and the routed line-up,
       with the flat timing check as the check of the boundary after
       routing, and names the repairs. An offset of the line-up by the
       estimate's 12 ps was not made.
     - Flat timing of run R15 at FF and SS in both modes, 6 ps or more on
       the paths across the boundary.
   * - V4
     - Section 7.5 counted 442 registers of the south margin on the
       register tree, but 112 of them are the ``clk_pm`` readout
       flip-flops. Sign-off finds 6,010 ``clk_core`` and 112 ``clk_pm``
       registers at the top.
     - low
     - 330 ``clk_core`` registers in the south margin, the 112 readout
       flip-flops on the ``clk_pm`` tree.
     - Scan shift simulation of run R15 (chain 8 holds 112 flip-flops).
   * - V5
     - Section 10.1 held a placeholder where the chain lengths of the
       release run belong.
     - low
     - The lengths of run R15 are given.
     - Scan shift simulation of run R15.

The cases that showed no fault were: the ``in_`` registers at SS (at least
45.7 ps of hold); the input-to-deal paths (12.1 ps on data and 10.7 ps on
scan inputs at FF, the same in both modes); the paths into a partition
(9.0 ps in the partition alone and 23.4 ps at the top against the view at
FF) and out of it (44.6 ps at the partition's ``dec_`` outputs, 36.1 ps at
the merge registers), each repaired on one side; the scan and reset rows of
the boundary budget; shift hold across gate copies (7.7 ps at FF on
``u_buffer.lookup_llr[152]`` to ``lookup_llr[401]/SI``, on different copies);
no chain ending on a synchronizer's first stage; and the grade's budgets at
0.909 ns. Flat timing was not rerun for the review, the grade's setup after
the closure ECO was not checked, and the flow's shift-mode timing through
clock gates was not checked.

A second working of the same cases gave four further points, none of which
breaks a limit, and which are open. The partition's 112 ``dec_`` outputs
are driven by port buffers in HB1xp67 (about 28 ps at FF and 40 ps at SS),
which the boundary table's "pads none" does not count as hold cells but
which cost setup on those paths. The scan order can split the clock net of
a run's last flip-flop when that net is also the first flip-flop's, which
adds one crossing between nets. At the top 104 of the scan ends with delay
cells are between flip-flops on one clock net, all with at least 10.2 ps
of raw slack, so their cells come from the repair after the tree and are
not needed. Flat hold keeps 28.4 ps on the paths into the partitions in run
H5, about 22 ps above its target, so section 9.2's statement that these
paths need about the delay that they have is too strong.

8. Review of the change after the first build of release 1.3
============================================================

The change from run R15 (commit 0ee44d3) to run R16 (commit 0d71d6b) bars
the delay cells from the layout outside the hold repairs, keeps synthesis
on its list of R15, and gives the cut layers their resistance in
OpenROAD's extraction for the own checks (commits 2812d7c to 0d71d6b). It
was reviewed after the release run by working concrete cases through the
requirements and sections 7.5, 9.2, 9.3, 10.1, 13.3 and 13.4 of the
specification: deal and merge registers of the top that took a delay cell,
the partition's scan input ``scan_in[0]`` whose port buffer became
HB1xp67, the paths into and out of a partition in flat timing at FF and
SS, and the timers on which the margins of section 9.3 were measured. The
figures came from run R17, the rebuild of commit 0d71d6b whose sign-off
figures equal R16's (runs/r17_release_1_3_rebuild.rst), timed in OpenSTA on
sign-off's own database, parasitics, libraries and constraints. "Raw"
slack is the slack less the delay of the delay cells and hold buffers on
the worst path, which estimates a removal and was not timed as one. The
following table lists the faults that a case showed. The job that recorded
release 1.3 changed no design, constraint or flow, so each fix is open for
the next release.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - The frozen partition signs off at +32.0 ps of setup at SS against
       the 40 ps that section 9.3 keeps, on ``scan_in[0]`` to
       ``u_front.u_rx.rx_llr[0]/SI`` in the functional mode (+20.6 ps
       after the kit update's ECO). The closure ECO, which keeps 10 ps of
       setup, resized the port buffer ``scan_in_0_buffer`` from BUFx2 to
       HB1xp67 (114.4 ps at SS into 9.2 fF) ahead of ``hold1804``. With
       BUFx2 put back, sign-off's timer reads +7.2 ps of hold at FF and
       +127.7 ps of setup at SS on that end, so the resize bought hold
       that the 6 ps did not need. Section 9.2 gives the scan ports the
       data ports' budgets in the functional mode and no exception removes
       the path, so "carries data only in shift mode" does not excuse it.
       Through the partition's timing view three of the top's four worst
       setup ends are ``u_decN/scan_in[0]`` (+129.9 ps at ``u_dec7``,
       against +163.6 ps in R15).
     - high
     - Open: the closure ECO of the product's levels keeps the 40 ps of
       section 9.3. The miss stands in signoff/pending
       (``partition_setup_margin``) with its figure.
     - Sign-off's setup at SS of the frozen partition, 40 ps or more, in
       the next release run; the top's ``u_decN/scan_in[0]`` ends.
   * - W2
     - Section 9.3 gives the repair after global route as "setup only",
       but that step, a setup repair, also inserted hold buffers: 686 at
       the top and 11 in the partition (127 and 7 in the grade), as BUFx2
       and BUFx4 since the delay cells are barred there. The tree step's
       setup repair added 5 and 5. Of the top's 686, 656 stand on the
       worst hold paths of merge, ``in_`` and deal ends that keep 6 ps or
       more without them: the 295 merge ends that carry 560 of them keep
       at least +23.3 ps. All 415 merge ends keep +15.2 ps of raw hold at
       FF or more without any of their 796 cells (for example
       ``u_merge3.out_data[92]``, +58.9 ps with three cells, +22.1 ps
       raw), and these cells put up to 116 ps on the merge ends' setup
       paths at SS. Most of the merge registers' share of the rise from
       93 to 1,200 register data cells comes from this repair, not from
       the design repair's buffers as the R16 record says.
     - medium
     - Open: the setup-only steps are run so that they insert no hold
       buffer, or section 9.3 states the repair with its cells and a
       margin from a measured distance.
     - The next release run's logs show no hold buffers from a setup
       repair, and the hold cell count lists none on the merge ends, with
       sign-off's hold at FF at 6 ps or more at both levels.
   * - W3
     - Section 9.2 places the partition's scan chain ends by the pins, but
       the first flip-flops of chains 0 to 3 stand 85, 41, 24 and 60 um
       from their ``scan_in`` pins (chain 0 starts at ``rx_llr[0]``). The
       85 um wire is the load of ``scan_in_0_buffer`` in W1.
     - low
     - Open: the stitch takes the flip-flop nearest each pin as the
       chain's head and tail, or section 9.2 states the placement as
       built.
     - The floorplan and scan check, with a limit on the distance from
       each scan pin to its chain's end.
   * - W4
     - Section 9.3 and the comments of the via script cite a run V0 that
       no record holds (the register tree read 229.5 ps against 243.1 ps
       at ``u_input.llr_q[1376]``, 2,054 ends at 0.6 to 7.6 ps, 4.46 ps of
       worst hold). The R16 record gave +48.6 ps to the functional path
       ``cw_llr[27]`` to ``rx_llr[27]``, where sign-off reads +48.6 ps on
       the recovery check ``rst_core_n`` to ``pipe_valid[5]`` and +49.6 ps
       on ``cw_llr[27]``.
     - low
     - The R16 record names the recovery check. Section 9.3 marks the
       figures of V0 as a measurement whose record was not kept. Taking
       the measurement again, and the via script's comments, which still
       cite V0, are open.
     - Runs R16 and R17 sign-off reports (func mode, SS).

The cases that showed no fault were: the deal registers (229 of the 418
deal ends with delay cells need them, raw slack under 6 ps, for example
``u_deal0.hold_q[184]`` at -2.4 ps raw; the rest lie within the tree
step's 12 ps and the closure's 10 ps margins of section 9.3, and every
deal end keeps 164.4 ps of setup at SS or more); the paths into the
partitions (+36.9 ps of hold at FF and +94.8 ps at SS on sign-off's
parasitics, +34.8 ps in the flat timing check) and out of them (+35.7 ps
and +93.5 ps); the scan links between the top and the partitions in shift
mode (+58.7 ps and +93.3 ps at FF); the worst flat hold at FF on sign-off's
parasitics (+6.6 ps at ``in_llr[1221]``, equal to the top's sign-off, where
the flat check reads +8.5 ps); the via resistance, which did not move the
distances on which the margins were set (0.6 ps in the partition and
3.5 ps at the top between the closure ECO's extraction and sign-off); and
the line-up of section 7.5 (the partitions' registers 4.5 ps after the
top's mean at FF). Not checked: the ECO top, the grade's layouts and the
TT corner beyond the hold buffers in their logs, whether R15's repair after
global route also inserted hold buffers, flat timing at SS in shift mode,
and the top's chain ends.

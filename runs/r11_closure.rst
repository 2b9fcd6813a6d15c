.. ----------------------------------------------------------------------
.. r11_closure.rst
.. Closing run of both levels, frozen and after the kit update
.. ----------------------------------------------------------------------

=============================================================
R11. Closing run of both levels, frozen and after the kit update
=============================================================

1. Run
======

``make signoff`` was run in one piece on a clean clone of commit 5bd9028,
into an empty build folder, at eight threads a layout step and four steps
side by side (run R11a). It rebuilt both levels from the RTL to GDS, took
the kit update by ECO on both routed databases, ran the sign-off command on
the four configurations, ran the project's own checks on the frozen and the
ECO layouts, and built the hand-off views. It started at 02:43 and ended at
04:53. The run names below are those of the runs table: P8 and T9
for the frozen partition and top, E3 and E4 for their ECO, and F3 and F4 for
flat timing of the frozen and the ECO levels. The following table gives the
verdicts.

=====================  =====================================================
Configuration          Verdict
=====================  =====================================================
chase_dec              SIGNOFF PASS, 28 checks passed
sdfec                  SIGNOFF FAIL, 29 checks passed, record failed
chase_dec_eco          SIGNOFF PASS, 29 checks passed
sdfec_eco              SIGNOFF PASS, 30 checks passed
=====================  =====================================================

Of its 33 steps 32 passed. The top's sign-off target of the frozen level
passed no ``--record``, so the figures that the top gained with this work
(``power_mw``, ``die_aspect``) were missing from runs/signoff.csv, and the
record check failed, with every other check of the top passed. The target
was fixed (commit 7dce529), and the run was repeated as run R11b
(section 6). The excerpts in runs/excerpts/ give each report's checks and
figures, and runs/signoff.csv the recorded figures.

2. Results
==========

The following table gives the main figures of each level. Slack is the
sign-off command's worst over both modes, setup at SS and hold at FF.

=====================================  ============  ============  ============  ============
Figure                                 P8            T9            E3            E4
=====================================  ============  ============  ============  ============
verdict, R11a                          PASS          FAIL, record  PASS          PASS
verdict, R11b (release)                PASS          PASS          PASS          PASS
setup slack at SS                      +59.0 ps      +89.4 ps      +57.9 ps      +56.7 ps
hold slack at FF                       +8.3 ps       +5.8 ps       +8.4 ps       +7.1 ps
clock latency, SS                      200.3 ps      439.9 ps      205.0 ps      452.8 ps
port registers to mean                 10.8 ps       15.8 ps       11.4 ps       16.2 ps
static IR drop, worst rail             0.83%         1.14%         0.83%         1.18%
power at TT                            43.4 mW       379.7 mW      43.9 mW       384.6 mW
placed cells                           25,148        38,287        25,543        38,289
router violations, DRC                 0, 0          0, 0          0, 0          0, 0
mutants, all and control               30/30 16/20   28/30 17/20   30/30 16/20   28/30 17/20
=====================================  ============  ============  ============  ============

The project's own checks all passed on the frozen and on the ECO layouts.
The following table gives them.

=====================================  ===================================  ===================================
Check                                  Frozen                               ECO
=====================================  ===================================  ===================================
targets, partition                     pass                                 pass
targets, top                           pass                                 pass
scan shift, partition                  4 chains pass                        4 chains pass
scan shift, top                        9 chains pass                        9 chains pass
flat timing, setup at SS, func         +70.1 ps (views +69.7 ps)            +36.0 ps (views +35.5 ps)
flat timing, hold at FF, func          +4.8 ps (views +4.8 ps)              +6.8 ps (views +6.8 ps)
flat timing, setup at SS, shift        +786.0 ps                            +782.3 ps
flat timing, hold at FF, shift         +4.8 ps                              +6.8 ps
four-state run after reset (RTL)       pass                                 the same run, RTL unchanged
barred cells                           1,344 and 18 (partition, top)        none at either level
macro placement against frozen         --                                   4 SRAMs and 8 partitions equal
each check on its bad input            every case failed as expected        every case failed as expected
=====================================  ===================================  ===================================

Flat timing counts the top's port budgets from the mean clock arrival of
the top's own 6,010 registers (431.1 ps at SS, 262.4 ps at FF in F3), as
the top's sign-off does (runs/r09_views_flat.rst).

3. Closure items
================

Top power and IR drop. With the lock no longer naming an SRAM power at the
top, the top counts each partition at its own run's power. On the layouts of
runs P5 and T4 the power check read 382.3 mW and the drop 7.04% on VDD and
7.83% on VSS, at the partitions' M6 pins. The drop analysis places a block's
current at the middle of each of its pin shapes, so each of the partition's
ten 169 um supply straps took 6.25 mA at one point, and the mesh of 1.6 um
straps at 20 um pitch carried it to the bumps. An exploration in the open
tool's own drop analysis, with the partitions' current alone on the
floorplan of T4, gave the share of each fix: 49.1 and 54.1 mV as built, 28.3
and 32.3 mV with the new mesh alone, 7.0 and 9.8 mV with the pin shapes cut
at the M5 crossings alone, and 3.1 and 3.5 mV with both. Both went in
(specification, section 8.2). In run T9 the sign-off command read
379.7 mW and a drop of 1.14% on VDD (8.0 mV) and 1.10% on VSS (7.7 mV),
against the top's 2.0%.

Top clock structure. The trunk and row branches of the specification were
built by script and taken out again, because the tree builder balanced each
row alone and the rows came 50 to 90 ps apart (runs/r08_top_clock.rst). The
tree builder's own tree stands. The mean clk_core arrival at the top's
registers was 391.3 ps at SS in run T4 and is 431.1 ps in T9 (323.3 ps at
TT, 262.3 ps at FF). The builder balances the partitions' clock pins against
their own insertion delay of about 200 ps, which sets the latency; why it
clocked those pins about 45 ps later than in T4 was not traced. Port
registers lie within 16.9, 13.7 and 11.7 ps of the mean at SS, TT and FF.

Hold cells and placed size. The hold repair now mends only the ends that
miss the margin, and each input register first takes one delay cell. The
``in_`` registers still take about two cells a bit, because the 5% derates
act on the whole latency between the reference register and the input
register (runs/r08_top_clock.rst). The top places 38,287 cells in T9 and the
partition 25,148 in P8, 239,471 over both levels, against 240,552 in runs P5
and T3. The planned size in the specification (section 7.6) was corrected to
the placed one, with its cause.

Partition views. The model writer leaves the derates out of the delay arcs
and keeps them in the setup and hold arcs, so each derate counts once, and
the top on the views agrees with flat timing within 0.5 ps in F3 and F4
(runs/r09_views_flat.rst).

Flat timing. Run F1 missed hold at FF by 3.0 ps because its port budgets
counted from the mean over both levels' registers. Counted from the top's
own registers, flat timing passes in both modes at both corners in F3 and
F4.

Hold margins. The partition keeps +8.3 ps of hold at FF at sign-off (P8),
above the 6 ps kept for flat timing, with its codeword inputs given 4 ps
more hold in the layout's constraints (runs/r07_partition_closure.rst). The
top's worst hold at FF is +5.8 ps at sign-off in T9 and +4.8 ps in flat
timing (F3), on a scan input of ``u_deal0`` behind an input register, below
the 6 ps kept. The top's flow repairs hold to 10 ps on its own timer, which
read 4.8 ps after extraction in this run.

Partition congestion. The second SRAM pair moved west of the lookup
multiplexers and the SRAM pin edges lie on the global router's grid. The
global route ends with 11 edges over capacity against 17, one or two tracks
each, so review finding R8 stays open (runs/r07_partition_closure.rst).
Detailed routing is clean.

Top scan enable. The scan enable is a balanced buffer tree, five cells from
the pin to every load. Shift mode passes at 10 ns at both levels, and the
scan shift simulation passes through every chain of both levels, frozen and
ECO.

Reset windows. The bench sweeps a ``clk_pm`` reset over the window from a
request to its first word and over the cycles after ``pm_last``, and checks
every snapshot against one copy of both counters. Both runs pass with the
RTL unchanged, and the bench passed in all four configurations.

4. ECO
======

The ECO replaced 1,344 barred cells in the partition (XOR2xp5 230, XNOR2xp5
719, MAJIxp5 395) and 18 at the top (XOR2xp5 13, XNOR2xp5 3, MAJIxp5 2),
with no timing repair needed at either level: the stage found setup at
52.1 ps and hold at 8.5 ps in the partition under the raised capacitance,
and 35.5 ps and 6.8 ps at the top. The ``[frozen]`` check counted 790 cells
added, 395 removed, 949 resized and 484 moved in the partition, and 4, 2, 16
and 11 at the top, and kept ports, pins, pin order and outline unchanged,
with no exception. The equivalence tool proved both ECO netlists equal to
the frozen ones, and so did the sign-off command's equivalence check (every
output, register and macro input of both levels). Under the raised
capacitance the partition holds +57.9 ps of setup and +8.4 ps of hold, and
the top +56.7 ps and +7.1 ps. Every check of the sign-off command and every
own check passed at both ECO levels, IR drop, SLVT share and flat timing
among them. The placed size stays open as for the frozen design.

5. Open
=======

The following items stay open, each in signoff/pending with its figure.

* Placed size. Both levels place 239,471 cells against about 222,000. The
  specification's planned size was corrected to the placed one, with its
  cause (section 7.6).
* Hold margin of the top. The frozen top holds +5.8 ps at FF at sign-off
  and +4.8 ps in flat timing, below the 6 ps kept. The ECO top holds
  +7.1 ps and +6.8 ps.
* Clock trunk. The trunk of the specification was built and taken out, and
  the tree builder's tree stands.
* Partition congestion. The partition's global route ends with 11 gcell
  edges over capacity (review finding R8).

6. Repeat
=========

Run R11b repeated ``make signoff`` in one piece on a clean clone of commit
575994b into an empty build folder. That commit adds ``--record`` to the
top's sign-off target, and lets the ECO partition's sign-off start without
waiting for the frozen partition's, which changes no result. It started at
04:22 and ended at 06:10. All four configurations gave SIGNOFF PASS, and
all 33 steps passed. Every figure of the four reports equals that of run
R11a, but for the simulator's own run times, so the tables above hold for both runs. Release 1.0 is this
run and its commit.

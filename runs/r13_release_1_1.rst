.. ----------------------------------------------------------------------
.. r13_release_1_1.rst
.. Release 1.1: top clock structure, hold cells and closing run
.. ----------------------------------------------------------------------

===============================================================
R13. Release 1.1: top clock structure, hold cells, closing run
===============================================================

Release 1.0 (commit 575994b, run R11b) left four items open, and three of
them came from the top's ``clk_core`` tree: the hold cells of the ``in_``
registers, the top's hold at FF below 6 ps, and the specification's trunk,
which had been built and taken out. This record gives the second attempt at
them. The partition's insertion delay and its congestion are recorded in
runs/r12_partition.rst (run P9) and summed up in section 4. Runs T10 to T13
are layouts of the top that decided the structure, and run R13 is the
release run of commit 8261803 (section 5).

1. Common path
==============

The port budgets count from a reference register near the mean clock
arrival, which sign-off's constraint helper picks and names with
``-reference_pin``. The following lines are the hold path of ``in_llr[743]``
at FF on the release 1.0 top (T9), in sign-off's timer on its own
parasitics. The reference register and the capture register share the
clock path up to ``clkbuf_5_0__f_clk_core``, 159.6 ps early and 180.0 ps
late, and the path gets no credit for it::

      3.7    3.7 ^ clk_core (in)
     ...
     32.5  159.6 ^ clkbuf_5_0__f_clk_core/Y (BUFx12_ASAP7_75t_L)
     36.3  196.0 ^ clkbuf_leaf_9_clk_core/Y (BUFx12_ASAP7_75t_L)
     ...
      1.6  251.5 ^ u_input.llr_q[1462]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  251.5 v input external delay
     ...
      4.6    4.6 ^ clk_core (in)
     ...
     36.5  180.0 ^ clkbuf_5_0__f_clk_core/Y (BUFx12_ASAP7_75t_L)
     36.5  216.6 ^ clkbuf_leaf_8_clk_core/Y (BUFx12_ASAP7_75t_L)
     ...
      3.2  286.7 ^ u_input.llr_q[743]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  294.7   clock uncertainty
      0.0  294.7   clock reconvergence pessimism
      6.8  301.4   library hold time
     17.2   slack (MET)

A scan path between two registers of the same tree gets the credit. The
scan input of ``u_deal0.gen_deal[1].llr_q[7]`` from ``u_input.llr_q[297]``
shares the same six levels and is credited with 20.4 ps::

     32.5  159.6 ^ clkbuf_5_0__f_clk_core/Y (BUFx12_ASAP7_75t_L)      launch
     36.5  180.0 ^ clkbuf_5_0__f_clk_core/Y (BUFx12_ASAP7_75t_L)      capture
      8.0  295.9   clock uncertainty
    -20.4  275.4   clock reconvergence pessimism
      5.8   slack (MET)

The flow's timer on the flow's own parasitics gives the same answer: the
``in_llr[743]`` path is referred to another register
(``u_deal2.gen_deal[1].llr_q[96]``, which shares the same five levels,
154.2 ps early against 174.0 ps late), its pessimism removal is 0.0 ps and
its slack 19.2 ps, and the scan path is credited with 19.8 ps and has
4.8 ps. Both timers have common-path pessimism removal on (same-pin mode).
The reports were made by a session of each timer on the release 1.0
layout, with sign-off's libraries, netlist and constraints.

The finding is that no part of the clock path that the reference shares
with the capture register is credited on a port path. The hold need at an
input register is therefore the derates on both whole latencies, about a
tenth of the latency, with the skew between the two registers, the clock
uncertainty and the hold time on top. A structure that makes the reference
share more of the input register's clock path does not lower it. What lowers
it is a shorter latency and input registers that lie at the mean rather
than after it. The common path still counts on the scan paths from the input
registers to the deal registers, which set the top's worst hold. The
structure of section 2 was chosen on this.

2. Top clock structure
======================

2.1 As built
------------

The specification's section 7.5 gives the structure. The partitions' clock
pins are taken off the clock net before the tree builder runs, which then
builds one tree over the top's registers and clock gates alone
(flow/scripts/top_cts_prepare.tcl). After it a script
(flow/scripts/top_clock_trunk.tcl) finds the partitions' pins, the
registers by region and the clock gates by query, builds the partition
trunk as an H in y with one buffer a row, and lines the two trees up at FF
by whole buffers at the earlier root. The script prints what it finds and
builds, as in run T13::

    Clock: registers by region west 5162, east 518, south 442, 19 clock gates of both clocks
    Clock: trunk of 8 buffers from x 205.935 um to 8 partition pins
    Clock: partitions' registers at 219.7 ps, top registers at 239.4 ps at fast, 0 delay buffers on the partitions
    Clock: partitions' registers at 233.3 ps, top registers at 239.9 ps at fast, 1 delay buffers on the partitions
    Clock: partition pins at slow from 201.1 to 201.8 ps, top registers' mean 362.7 ps
    Clock: partition pins at fast from 124.1 to 124.7 ps, top registers' mean 239.9 ps

The eight partition pins arrive within 0.7 ps of each other at SS and FF,
so the rows are balanced together. The earlier trunk of runs T5 and T6 left
the rows 50 to 90 ps apart, because the tree builder balanced each row
branch alone. Here the builder sees no row.

2.2 Runs
--------

Runs T10 to T13 went to the final layout. T10a and T10b laid out the
structure of commit 02d1142 on the partition views of release 1.0 (P8),
before the partition's changes of P9 joined it, and T10a did so with LVT
buffers lined up at SS, a variant that was not committed. T11, T12 and T13
are commits 0db368b, 9b0a64f and aec12fb. Figures are at placement (the
script's lines) and from the flow's timer after extraction, unless marked.
The target check's mean is over the top's 6,010 ``clk_core`` registers on
the final parasitics.

=====  ==============================================================  ===========
Run    Change                                                          Views
=====  ==============================================================  ===========
T10a   new structure, LVT buffers, lined up at SS                      P8
T10b   SLVT buffers, lined up at FF                                    P8
T11    on the partition of P9                                          P9
T12    the top's registers never before the partitions' at FF          P9
T13    hold margin 12 ps                                               P9
=====  ==============================================================  ===========

The first trials on the placement of T10 gave a register tree of 380 to
389 ps at SS with BUFx12 in LVT and 335 to 344 ps in SLVT, and the trunk's
pins 238 ps at SS through five LVT buffers and 162 ps through four SLVT
ones. In T11 the partitions' registers were delayed past the top's by
6.3 ps at FF, and the flow read 4.6 ps of hold at FF on
``u_dec0/cw_llr[167]``, a path into a partition. T12 ends the line-up with
the top's registers after the partitions' (6.6 ps in T12 and T13). With the
flow's hold margin of 10 ps sign-off read 5.9 ps (T11) and 5.4 ps (T12) at
FF, both on the scan input of ``u_input.llr_q[239]`` from
``u_input.llr_q[233]``, and the flow read 3 to 5 ps less after detailed
routing than at global route. T13 repairs to 12 ps.

=============================================  =========  =========  =========  =========
Figure                                         T10b       T11        T12        T13
=============================================  =========  =========  =========  =========
mean arrival, SS / FF (target check)           316.7 /    --         --         328.7 /
                                               209.3                            216.0
port registers to mean, SS (target check)      5.7        --         --         18.8
setup at SS, sign-off                          --         +125.5     +159.1     +172.6
hold at FF, sign-off                           --         +5.9       +5.4       +8.3
hold at FF, flat timing                        +8.2       --         --         +7.1
hold cells (scripts/hold_cells.tcl)            7,471      --         7,508      8,130
=============================================  =========  =========  =========  =========

3. Hold cells
=============

Hold cells are counted by scripts/hold_cells.tcl (``make hold-cells``),
which follows each delay cell and each hold buffer of the repair through
further such cells and buffers to the pin that it serves. The count is the
project's own and differs from the one of runs/r08_top_clock.rst, which
classed the cells by hand from the repair's log, so both columns below are
counted the same way on the final layouts of R11b and of the release run.

=================================================  ======  ======
End                                                R11b    R13
=================================================  ======  ======
input registers behind ``in_``                     4,827   4,305
scan inputs of deal and input registers            2,310   2,209
merge registers behind the partitions' outputs     263     315
deal registers                                     445     235
partition inputs                                   460     397
cells with two loads                               249     377
logic inputs                                       881     242
other scan inputs and registers                    119     50
all                                                9,554   8,130
=================================================  ======  ======

The ``in_`` registers are sized as before (flow/scripts/top_input_hold.tcl):
once the tree stands, each input register takes the smallest of HB1 to HB4
that meets the margin at SS and FF on the flow's own timer, from the hold
slack that it measures. Since no common path is credited (section 1), the
slack counts the whole latency of the reference and of the input register,
and the cell is sized from it. In T13, 2,046 of the 2,048 registers took a
cell, and 1,001 of them were still short of the 12 ps margin with HB4,
which the repair then padded. The count fell from 2.36 to 2.10 cells a bit,
not to one. At FF one HB4 gives about 44 ps, while an input bit needs about
50 to 55 ps on the flow's timer after the tree: the derates on a latency of
about 240 ps (24 ps), the clock uncertainty (8 ps), the hold time (7 ps)
and the margin (12 ps), less about 5 ps of port. Sign-off then reads more
slack on these ends than the flow repaired to. On the release layout the
input registers keep a median of 22.6 ps of hold at FF in sign-off's timer
on its own parasitics, 16.9 ps at the tenth percentile and 12.2 ps at the
worst, so much of each second cell is the repair's overshoot and the flow's
pessimism after the tree. The smallest second cell gives about 13 ps at
FF. 439 bits (21%) keep less than 19 ps and would fall under the 6 ps kept
without it, and 945 (46%) keep less than 22 ps, so one cell a bit is not
reached by sizing alone. The ``in_`` cells stay open
with this figure.

The drop among the other ends comes from the one tree over all of the top's
registers. The logic inputs that took hold cells fell from 881 to 242 and
the deal registers from 445 to 235. The cells with two loads and the merge
registers rose, and the total fell by 1,424 (15%).

4. Partition
============

The partition's two items are recorded in runs/r12_partition.rst (run P9,
commit f3cc019), with the congestion maps before and after. The
release run rebuilt the same partition from the RTL, and every figure that
runs/signoff.csv records of its sign-off equals that of P9. A rebuild at 8
threads in a separate folder, before the release run, had given a final
layout and timing views byte for byte equal to those of P9, which was laid
out at 4 threads.

The insertion delay fell from 200.3 ps to 171.4 ps at SS (107.9 ps at FF).
The tree's 56 clock gates, 14 of which clocked up to 512 registers spread
over up to 104 um, were copied as ICGx4 cells for every 20 registers (188
gates), BUFx16f and BUFx24 joined the buffer list, the root buffer moved to
the clock pin, and the SRAMs are clocked from two levels above the nearest
register leaf. Most registers are now four cells from the pin rather than
five. Setup at SS rose from +59.0 to +75.7 ps, and hold at FF fell from
+8.3 to +7.1 ps with the repair's margin at 7 ps.

The SRAM columns were the cause of the congestion. The placer filled each
12 um column between a pair's macros with about 1,000 cells, whose wiring
took the vertical tracks that the SRAM pins need, so that wires turned over
the first pair's west macro, where only M6 runs across. A partial placement
blockage now caps the density in each column at 20% during global
placement. The router's overflow fell from 11 edges to 1 edge, by one
track, at the corner of the second pair's east macro. R8 is not met, and
the count moved between 1 and 12 with small changes of the hold margin.

On the new views the top's trunk reaches the partition pins at 201 ps at SS
and 124 ps at FF (placement), and the partitions' registers at 233 ps at
FF against the top's 240 ps. The shorter insertion delay did not shorten
the top's latency: at FF the top's register tree is the longer side, so
the trunk took one delay buffer instead.

5. Release run
==============

Run R13 ran ``make signoff`` in one piece on a clean clone of commit
8261803 into an empty build folder, at the flow's default of 8 threads a
layout step and 4 steps side by side. It started at 12:31:40 and ended at
14:22:43, and all 33 steps passed. The four verdict lines were::

    SIGNOFF PASS chase_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chase_dec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdfec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sdfec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its layouts match P9 and T13: the top's final layout gave the same clock
arrivals, cell count, sign-off slacks and hold cells (8,130 by end) as T13,
and the partition's recorded figures equal those of P9. The
following table sets the frozen figures of R13 against those of R11b.
Setup is at SS and hold at FF, from the sign-off command unless marked.
The mean arrival and the port registers come from the project's target
check over the top's 6,010 ``clk_core`` registers.

=================================================  =================  =================
Figure                                             R11b (1.0)         R13 (1.1)
=================================================  =================  =================
sign-off verdicts                                  4 of 4 PASS        4 of 4 PASS
top setup                                          +89.4 ps           +172.6 ps
top hold                                           +5.8 ps            +8.3 ps
flat timing setup                                  +70.1 ps           +71.6 ps
flat timing hold                                   +4.8 ps            +7.1 ps
partition setup                                    +59.0 ps           +75.7 ps
partition hold                                     +8.3 ps            +7.1 ps
top mean arrival, SS / TT / FF                     431.1 / 323.3 /    328.7 / 255.6 /
                                                   262.3 ps           216.0 ps
port registers to the mean, SS / TT / FF           16.9 / 13.7 /      18.8 / 13.9 /
                                                   11.7 ps            11.2 ps
partition insertion delay, SS                      200.3 ps           171.4 ps
hold cells on the ``in_`` registers                4,827, 2.36 a bit  4,305, 2.10 a bit
hold cells at the top, all ends                    9,554              8,130
top placed cells                                   38,287             36,892
partition placed cells                             25,148             24,567
top power at TT                                    379.7 mW           378.7 mW
partition power at TT                              43.4 mW            43.3 mW
top IR drop, VDD / VSS                             1.14%, 1.10%       0.79%, 0.84%
partition IR drop                                  0.83%              0.83%
top SLVT share                                     7.7%               8.8%
partition global route overflow                    11 edges           1 edge
=================================================  =================  =================

The top places 1,395 fewer cells: the hold cells fell by 1,424 (section
3), and all other cells together rose by 29. The top's own cells draw
32.2 mW (clock 3.8 mW, sequential 11.8 mW, combinational 16.6 mW) and the
eight partitions 346.5 mW. The
sign-off command's own clock latency of the top, 341.1 ps at SS, is its
figure for the level and is not the target check's mean over the top's
registers.

The ECO replaced 1,356 barred cells in the partition and 18 at the top,
and no timing repair was needed at either level, since the ECO stage's
margins of 10 ps of setup and 6 ps of hold held after the swap: setup went
from 61.9 to 14.3 ps and hold stayed at 7.3 ps in the partition, and 152.6
to 132.9 ps and 10.0 to 9.9 ps at the top, on the flow's timer under the
raised capacitance. Both ECO netlists were proved equal to the frozen ones.
The following table gives the ECO figures of sign-off and flat timing.

=================================================  =================  =================
Figure                                             R11b (1.0) ECO     R13 (1.1) ECO
=================================================  =================  =================
top setup / hold                                   +56.7 / +7.1 ps    +145.4 / +8.8 ps
flat timing setup / hold                           +36.0 / +6.8 ps    +14.3 / +7.3 ps
partition setup / hold                             +57.9 / +8.4 ps    +27.1 / +7.6 ps
top mean arrival, SS / TT / FF                     --                 338.6 / 263.3 /
                                                                      222.4 ps
top power at TT                                    384.6 mW           383.6 mW
top placed cells                                   --                 36,893
partition placed cells                             --                 24,963
=================================================  =================  =================

The partition lost 48.6 ps of setup in the ECO against 1.1 ps in release
1.0. Its worst path runs from ``u_select.metric_entry[45]`` to
``u_select.second_minimum[20]`` through two majority cells in series, and
each MAJIxp5 became a MAJx2 and an inverter (sign-off, ECO partition, SS)::

     0.0605    0.5135 ^ eco_majority_1/Y (MAJx2_ASAP7_75t_R)
     0.0148    0.5283 v eco_majority_inverter_1/Y (INVx1_ASAP7_75t_R)
     0.0438    0.5721 v eco_majority_2/Y (MAJx2_ASAP7_75t_R)
     0.0142    0.5863 ^ eco_majority_inverter_2/Y (INVx1_ASAP7_75t_R)
     ...
     0.0397    1.0888 ^ hold2292/Y (HB1xp67_ASAP7_75t_R)
               0.0271   slack (MET)

The same path is the worst of flat timing after the ECO (+14.3 ps in
``u_dec1``). It meets timing, and the 40 ps that the frozen design keeps
for the ECO held as intended. The hold cell at its end comes from the
partition's hold repair and costs 40 ps here at SS.

6. Open and unchecked
=====================

The following items stay open, each in signoff/pending with its figure.

* Hold cells on the ``in_`` registers. They take 2.10 cells a bit (4,305
  for 2,048 bits) against the target of one, the second attempt. The cause
  is in section 3: no common path is credited between the port budgets'
  reference and an input register, so the derates act on both whole
  latencies, and one HB4 gives about 44 ps at FF against 50 to 55 ps
  needed on the flow's timer.
* Partition congestion (review finding R8). The global route ends with 1
  gcell edge over capacity by one track, against 11, the second attempt.
  The traffic across the SRAM row on M6 is the cause left
  (runs/r12_partition.rst).
* Placed size. Both levels place 233,428 cells (8 x 24,567 and 36,892)
  against about 222,000, down from 239,471.

Closed in release 1.1: the top's hold at FF (+8.3 ps at sign-off and +7.1 ps
in flat timing, frozen; +8.8 ps and +7.3 ps after the ECO, against 6 ps),
and the specification's clock trunk, which is now built (section 2).

The following went unchecked or was not done:

* The common-path reports of section 1 are of the release 1.0 layout (T9).
  The release layout's paths were not reported in the same way.
* T10a is a variant that was not committed, and T10a, T10b, T11 and T12
  were not kept; their figures come from the runs' own logs as read at the
  time.
* The design review of section 5 of doc/design_review.rst was worked on the
  revised section 7.5 and the requirements alone, before T11 to T13; its
  findings were entered as found and not reviewed again after them.
* The top's IR drop fell from 1.14% to 0.84% on the worse rail with the
  grid and the bump sites unchanged. The cause was not traced.
* The top's power was measured on the bench's workload at TT only, as the
  sign-off command does. Of its 1.1 mW drop against R11b, 0.9 mW is in the
  partitions (0.12 mW each) and 0.1 mW in the top's own cells, and it was
  not broken down further.

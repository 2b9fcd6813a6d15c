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
are layouts of the top that decided the structure. @RELEASE_RUNS@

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
release run rebuilt the same partition from the RTL, and its final layout
and timing views came out equal to those of P9, as a rebuild at 8 threads
in a separate folder had shown before the release run (the router's result
does not depend on the thread count here).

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

5. Before and after
===================

@TABLE@

6. Open and unchecked
=====================

@OPEN@

.. ----------------------------------------------------------------------
.. r08_top_clock.rst
.. Top clock tree, input hold cells and scan enable
.. ----------------------------------------------------------------------

=====================================================
R08. Top clock tree, input hold cells and scan enable
=====================================================

1. Runs
=======

The top was rebuilt from its synthesized netlist on the partition views of
the routed partition that gives SIGNOFF PASS (25,214 placed cells, the
figures of run P5). Run T4 is the top flow of commit 07c0e46 on these
views, and reproduces the cell counts of run T3 exactly. Runs T5 to T8
follow the changes below, each to the routed top. The following table
gives what each run changed.

=====  ==========================================================================
Run    Change
=====  ==========================================================================
T4     none, the flow of run T3
T5     trunk and row branches placed by script, one delay cell on each input
       register, hold repair of the ends that miss the margin alone, balanced
       scan enable tree, hold margin 6 ps
T6     T5 with a hold margin of 16 ps, the trunk at double spacing only, and a
       stronger top level of the scan enable tree
T7     T6 on the tree builder's own tree, without the trunk
T8     T7 with a hold margin of 10 ps, the final layout
=====  ==========================================================================

2. Cause of the hold cells
==========================

Every ``in_`` bit has a minimum input delay of 0 from the mean clk_core
arrival, which sign-off and the flow place on a reference register near the
mean. No clock path is common to that register and the input register, so
the 5% derates act on the whole latency: the reference is taken early and
the input register late. In run T4 at global route the input register of
``in_llr[837]`` needed 43 ps at SS beyond its port wire::

    447.5 ^ u_merge0.out_data[83]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)    reference, early
    472.7 ^ u_input.llr_q[837]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)       capture, late
      8.0   clock uncertainty
      9.6   library hold time

At FF the gap is about 0.1 of a latency near 280 ps, with the uncertainty,
the hold time and the margin on top, about 50 ps in all. The largest delay
cell of the kit (HB4xp67) gives about 42 ps at FF, so most input registers
need two cells whatever cell is chosen. In run T8 the input register of
``in_llr[743]`` needs 47 ps at FF and takes two buffers and one HB2xp67,
59 ps in all::

    260.3 ^ u_merge2.out_fail$_DFF_PP0_/CLK    reference, early
    292.6 ^ u_input.llr_q[743]$_DFF_P_/CLK     capture, late
     15.8   slack (MET) at FF

Most of the remaining hold cells of run T4 were not on the ``in_`` paths. The
repair after global route went on padding once every end met the margin.
The following lines of its log show hold cells added from 1,495 to 3,814
while the worst slack stayed at 8.8 ps, above the margin of 6 ps::

        7 |       4 |    1495 |  ... |   8.821 |   0.000 | u_input.llr_q\[980\]$_DFF_P_/SI
       22 |       5 |    3813 |  ... |   8.821 |   0.000 | u_input.llr_q\[980\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 3814 hold buffers.

The repair now repairs the ends that miss the margin alone (tools/). On one
placement with the trunk of run T5, global route held 7,716 delay cells in
all with this setting and 14,817 without it.

3. Changes kept
===============

Each input register gets one delay cell before the repair, the smallest of
HB1 to HB4 that meets the margin at SS and FF. In run T8 every one of the
2,048 registers took a cell and 1,484 of them still needed the repair,
which is the FF gap above.

The scan enable tree is one buffer for each group of loads at every level
and a root by the pin, and the whole tree is kept from the repairs. The
inverted enable of the reset flip-flops' multiplexers has its own leaf
inverters in the tree. In run T4 the loads were 4 to 21 cells from the pin;
in run T8 all 6,328 loads of the tree are 5 cells from the pin. Three gates
behind a netlist inverter of ``scan_en`` lie one and two cells further.

The hold margin is 10 ps, the 6 ps kept for flat timing and 4 ps for the
routing, after which run T7 read 3.2 ps less hold at FF than at global
route. Sign-off's timing of run T7 read +12.2 ps of hold at FF where the
flow read +12.6 ps.

4. Clock trunk
==============

The trunk of section 7.5 of the specification was built by script (runs T5
and T6): a root above the clk_core pin, a trunk up the vertical channel
splitting twice, a branch buffer in the channel below each row, the tree
builder below each branch, and the gated trees built first so that the
builder counts their delay. The builder balances each branch alone against
its partitions' insertion delay, so the rows came apart. In run T6 row 1
arrived at 413 to 447 ps at SS and rows 2 and 3 at 356 to 394 ps. The
partitions' clock pins arrived no earlier than with the builder's own tree,
and the latency stayed set by the partitions' insertion delay of about
215 ps at SS. The trunk was taken out again. The following table
compares the routed tops.

===================================  ==========  ==========  ==========
Figure                               T5          T6          T7
===================================  ==========  ==========  ==========
tree                                 trunk       trunk       builder
hold margin                          6 ps        16 ps       16 ps
mean arrival, SS                     400.8 ps    395.2 ps    444.4 ps
arrival spread, SS                   56.7 ps     91.5 ps     23.5 ps
arrival spread, FF                   34.7 ps     57.5 ps     14.5 ps
hold cells                           7,851       13,066      10,222
setup slack, SS (flow)               +117.6 ps   +30.1 ps    +138.7 ps
hold slack, FF (flow)                -3.7 ps     +10.5 ps    +12.6 ps
===================================  ==========  ==========  ==========

5. Before and after
===================

The following table gives run T4 against run T8. Mean arrival and port
registers come from the project's target check on the final parasitics.
The spread is the maximum less the minimum of the clk_core registers'
arrivals, midway between early and late, read in the flow's timer from the
same parasitics. Slack is the flow's for the clk_core group unless marked.

=======================================  ==================  ==================
Figure                                   T4                  T8
=======================================  ==================  ==================
mean arrival, SS / TT / FF               391.3 / 295.5 /     442.9 / 338.0 /
                                         241.3 ps            277.8 ps
arrival spread, SS / FF                  32.0 / 17.7 ps      24.8 / 15.4 ps
port registers to mean, SS / TT / FF     18.8 / 11.4 /       13.4 / 9.9 /
                                         8.3 ps              8.7 ps
partition clock pins, SS                 174.3 to 177.9 ps   219.0 to 224.7 ps
scan enable, cells from pin to load      4 to 21             5
hold cells                               10,425              8,771
buffers                                  14,818              14,859
logic cells                              13,597              13,636
placed cells of the top                  38,840              37,266
placed cells of both levels              240,552             238,978
setup slack, SS                          +63.4 ps            +145.4 ps
hold slack, FF                           +1.4 ps             +7.9 ps
setup slack, SS, sign-off                not run             +156.0 ps
hold slack, FF, sign-off                 not run             +7.3 ps
shift setup / hold at 10 ns, sign-off    not run             +838.3 / +7.3 ps
=======================================  ==================  ==================

The sign-off figures of run T8 are from ``signoff run --only timing``, in
which all eight checks passed (parasitics, electrical, corners, slack,
exceptions, clocks, constrained, sdc) in both modes at SS, TT and FF. Its
clock figures are a latency of 463.5 ps, a clock skew of 31.5 ps, port
registers within 17.5 ps of the mean and a clock slew of 42.2 ps, where
run T3 read 407.2, 33.1, 14.7 and 41.4 ps on the earlier partition views.
The scan shift simulation of run T8 passed through all nine chains, and
the project's target check passed on it.

The following table gives the hold cells by the end that they serve.

=================================================  ======  ======
End                                                T4      T8
=================================================  ======  ======
input registers behind ``in_``                     3,849   3,924
scan inputs of deal and input registers            2,653   1,994
merge registers behind the partitions' outputs     1,939   790
deal registers                                     473     930
partition inputs                                   333     345
cells with two loads                               757     401
other                                              421     387
=================================================  ======  ======

6. Open
=======

* The tree builder clocked the partitions' pins of run T8 about 45 ps later
  than in run T4, on a placement that differs only by the scan enable tree,
  so the mean arrival grew by 52 ps at SS. The cause was not found. The
  hold need of the input registers grows with it.
* The top's placed cells fell by 1,574, not to the 222,000 over both levels
  that the design was sized for. The input registers still take about two
  delay cells each.
* The register arrival spread at TT was not read, only the port registers'.
* Flat timing across both levels and the top's whole sign-off were not run
  on run T8.

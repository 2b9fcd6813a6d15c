.. ----------------------------------------------------------------------
.. r12_partition.rst
.. Partition insertion delay and SRAM column congestion
.. ----------------------------------------------------------------------

=========================================================
R12. Partition insertion delay and SRAM column congestion
=========================================================

Two partition items of release 1.1 are recorded here. The partition's clock
insertion delay of about 200 ps at SS sets most of the top's clock latency,
and the top's ``in_`` hold cells grow with that latency through the 5%
derates. Review finding R8 asks for a global route without overflow, where
release 1.0 (run P8) ended with 11 gcell edges over capacity. Trials of the
tree were run on the placed layout of P8. Trials of the placement (A to G)
were judged at global route, and three layouts (P9a, P9b and P9) were taken
to the end. Run P9 is the sign-off run of commit f3cc019, which adds the hold
margin of section 3, and its views are in build/chase_dec/views.

1. Insertion delay
==================

1.1 Before
----------

The RTL's clock wrapper places 56 ICGx1 gates, and 3,347 of the 3,403
flip-flops stand behind them. The tree report of P8 (``report_stage.tcl``
on its saved tree, placement wires) gives the following cells from the
clock pin to the sinks.

=======================================  =====  ===============
Cells from the pin                       Cells  Sinks
=======================================  =====  ===============
BUFx12 BUFx12 ICGx1 BUFx12 BUFx12        5      2,423 registers
BUFx12 BUFx12 BUFx12 ICGx1 BUFx12        5        924 registers
four or five BUFx12                      4 or 5      56 registers
four or five BUFx12 to the SRAMs         4 or 5       8 SRAM pins
=======================================  =====  ===============

The mean register clock arrival after the tree was 214.1 ps at SS and
121.6 ps at FF, and sign-off read 200.3 ps at SS after extraction. Three
causes of late clocks were found in the paths.

* The large gates clock up to 512 registers each, spread over as much as
  104 um (``u_front.u_patterns.u_out_gate``, 280 registers from x = 41.5 to
  145.4 um). An ICGx1 drives one buffer, so the tree builder put a root
  buffer and a level of leaves under each of the 14 large gates, and
  balanced the other 42 gates and the free registers to that. Their gates
  were clocked at about 160 ps at SS and padded, against about 105 ps at
  the large gates (placement wires).
* The root buffer stood at the middle of its loads, 25.7 um from the pin,
  so that the pin drove that wire itself.
* Each SRAM clock buffer hung on the net above the nearest register leaf,
  up to 44 um from the macro, and was clocked after the registers (245.0 ps
  at SS and 141.7 ps at FF at the second pair's east macro).

The clock path of an input register of P8 at SS, extracted with the flow's
rules, is shown below.

::

     1    3.5   32.2   11.8 1011.8 ^ clk_core (in)
     5   22.4   35.6   36.4 1048.2 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     8   21.8   34.6   44.9 1093.1 ^ clkbuf_leaf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     1    1.0   16.2   21.1 1114.2 ^ u_front.u_rx.u_llr_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     8   15.7   26.5   29.7 1143.9 ^ clkbuf_0__03665_/Y (BUFx12_ASAP7_75t_L)
    31   15.9   26.4   35.8 1179.7 ^ clkbuf_leaf_4__03665_/Y (BUFx12_ASAP7_75t_L)
                26.7    1.4 1181.2 ^ u_front.u_rx.rx_llr[225]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

1.2 Trials
----------

The following trials ran the tree step alone, without the repair after it,
on the placed layout of P8, and read the mean register clock arrival after
the tree with placement wires. The first row therefore differs a little
from the figures of section 1.1. The tree builder's result moved by up to
72 ps with small changes while its root stood where it put it (178.1 to
249.9 ps over twelve trials with gate copies), and the root then lay
between 4 and 63 um from the pin. With the root at the pin six such trials
gave 175.9 to 195.8 ps.

=====  ===================================================  ========  ========
Trial  Change from P8                                       SS (ps)   FF (ps)
=====  ===================================================  ========  ========
--     none                                                 213.8     121.4
1      every gate ICGx2, no copies                          244.4     137.8
2      every gate ICGx8DC, no copies                        204.8     118.4
3      the tree builder's own gate copies                   271.6     153.5
4      BUFx16f and BUFx24 in the buffer list                204.8     118.6
5      root buffer moved to the pin after the tree          199.4     119.6
6      a copy of each gate for every 24 registers, ICGx1    199.0     115.9
7      a copy for every 20 registers, ICGx4, and trial 4    178.1     108.5
8      trials 7 and 5                                       175.9     107.7
=====  ===================================================  ========  ========

The tree builder's own copies (trial 3) made two copies and a deeper tree.
With BUFx12 alone and the root at the pin, groups of 16, 20 and 24
registers with ICGx4 gave 187.1, 192.1 and 184.7 ps, so the group size
mattered less than the spread between trials. Trial 8 gave the lowest
figure and was kept.

1.3 Fix
-------

Four changes were made in the partition's tree scripts.

* Each gate is copied for every group of at most 20 of its registers
  (``CTS_GATE_GROUP``), split in halves along the longer side of their
  spread, and each copy is an ICGx4 at the middle of its group
  (flow/scripts/cts_prepare.tcl). The 56 gates became 188, and an ICGx4
  drives its 20 clock pins within the 60 ps slew bound.
* BUFx16f and BUFx24 join BUFx12 in the tree's buffer list
  (flow/chase_dec/cts.mk).
* The root buffer moves next to the clock pin, on the core's lowest row,
  once the tree stands (flow/scripts/cts_repair.tcl).
* Each SRAM clock buffer is fed from two levels above the nearest register
  leaf instead of one (``MACRO_CLOCK_ABOVE_LEAF``), so the SRAMs are
  clocked before the registers that feed them. In P9 their inputs keep at
  least 436.6 ps of setup at SS and 11.6 ps of hold at FF (the flow's
  timer after extraction), and the read data keep hold through the
  macro's 218 ps clock-to-output.

1.4 After
---------

The tree report of P9 gives the following cells from the pin.

=======================================  =====  ===============
Cells from the pin                       Cells  Sinks
=======================================  =====  ===============
three buffers, then a gate copy          4      2,990 registers
four buffers                             4         56 registers
buffers and a gate copy, one more level  5        357 registers
BUFx12, BUFx16f or BUFx24, BUFx12        3          8 SRAM pins
=======================================  =====  ===============

The pin now drives 1.5 um of wire to the root. The same input register is
clocked as follows in P9, 27.7 ps earlier.

::

     1    1.0   13.5    3.4 1003.4 ^ clk_core (in)
     4   26.2   39.8   28.7 1032.1 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     7   24.4   30.0   47.8 1079.9 ^ clkbuf_2_0__f_clk_core/Y (BUFx16f_ASAP7_75t_L)
    12   24.2   28.7   33.9 1113.8 ^ clkbuf_leaf_1_clk_core/Y (BUFx16f_ASAP7_75t_L)
    20   10.1   37.0   39.1 1152.9 ^ u_front.u_rx.u_llr_gate.u_icg_copy10/GCLK (ICGx4_ASAP7_75t_L)
                37.0    0.6 1153.5 ^ u_front.u_rx.rx_llr[225]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The mean register clock arrival after the tree is 178.1 ps at SS and
111.3 ps at FF. After extraction sign-off reads 171.4, 130.6 and 107.9 ps
at SS, TT and FF, 28.9 ps less at SS than the 200.3 ps of P8. The long
upper nets remain (142.5 um on the root net, 84.6 um at the next level),
because the pin is at the middle of a 171 um edge, and they are now driven
by BUFx16f and BUFx24. The gate copies passed sign-off's equivalence check.

2. Congestion at the SRAM columns
=================================

2.1 Before
----------

In P8 the router ended with 11 gcell edges over the adjusted capacity, by
12 tracks. Six lay over the first pair's west macro at its pin edge
(x = 53.01 to 54.15 um, y = 29.6 to 35.9 um), four in the lookups at
x = 130 to 134 um, and one below the second pair's east macro. The
congestion report gives one gcell of the first group as follows.

::

    violation type: Horizontal congestion
        srcs: net:_02546_ net:_02847_ net:_02851_ net:net1168 net:net815 net:net968 net:net972
        comment: capacity:6 usage:7 congestion:1
        bbox = (53.0100, 29.6400) - (53.5800, 30.2100) on Layer -

The route guides of trial A (section 2.2), whose overflow stood at the
same gcells, showed the cause. Over the west macro M6 carried 6 of its 6
tracks in nearly every row. Of the 213 nets that crossed it at x = 50 um,
about 160 were SRAM write data on their way from the input registers to the
columns. The two gcells at the pin edge carried one more, from wires that
ran north on M5 over the macro and turned east into the column on M6. They
left the column because its own vertical tracks (M3 and M5) were full in
its lower half, at 17 to 20 per gcell. The placer had filled the columns
with logic. In P8 the first column held 1,217 cells above the macros' lower
edge: 143 SRAM registers, 190 hold cells, and some 880 others, most of them
within four cells of the pattern syndrome and LRP search registers. The
second column held 994 cells.

2.2 Trials
----------

The following trials were judged at global route. Edges are the router's
count after repair (GRT-9010), setup and hold the flow's worst at global
route, and hold cells the HB cells placed by repair. Trials A and B carry
the tree changes of section 1.

=====  ==================================================  =====  =========  ========  ==========
Try    Change                                              Edges  Setup      Hold      Hold cells
=====  ==================================================  =====  =========  ========  ==========
P8     release 1.0                                         11     +52.6 ps   +8.0 ps   2,050
A      gate copies, larger buffers, root at the pin        11     +54.9 ps   +7.7 ps   1,696
B      A, SRAM clocks two levels above the leaf            12     +55.3 ps   +7.6 ps   1,667
C      B, density at most 45% over the lookups             71     +57.0 ps   +8.0 ps   1,530
D      B, density at most 30% in the columns               5      +57.5 ps   +7.5 ps   1,464
E      B, density at most 20% in the columns               2      +59.2 ps   +7.3 ps   1,313
F      E, and 20% in the gap between the pairs             9      +69.4 ps   +7.5 ps   1,243
G      E, and 20% in 4 um east of the last macro           5      +58.0 ps   +6.9 ps   1,623
=====  ==================================================  =====  =========  ========  ==========

The cap over the lookups (C) spread the multiplexers west against the
second pair's east macro, and every gcell of its report lay at x = 106.0
to 115.1 um, over that macro or below it, as the padding of try B did in
record R07, section 1.2. A cap in the gap between the pairs (F) moved the
locator logic that stands there and brought back overflow at the first
pair's pin edge. A cap at the back edge of the east macro (G) left the
overflow at that edge and brought back two edges at the first pair's pin
edge. E was kept.

2.3 Fix
-------

A partial placement blockage caps the cell density at 20% in each column
over the height of its macros during global placement
(flow/chase_dec/column_density.tcl, ``COLUMN_DENSITY``). It is lifted
before legalization (flow/chase_dec/post_global_place.tcl), because the
legalizer counts the taps under it as misplaced (DPL-0033 in the first run
of C). The starting utilization and the outline are unchanged. In P9 the
columns hold 280 and 278 cells above the macros' lower edge, with 128 and
190 SRAM registers and 24 and 45 hold cells.

2.4 After
---------

In P9 the first routes overflow on 15 edges (22 in P8), and the router
ends with 1 gcell edge over capacity, by one track, at the lower corner of
the second pair's east macro (x = 114.57 to 115.14 um, y = 23.37 um). That
gcell is clipped by the macro's back edge, which does not lie on the gcell
grid. Over that macro M6 carried 6 of its 6 tracks in nearly every row in
trial E, with SRAM read data and lookup register nets on their way to the
lookups. Detailed routing ended with no violation.

The count stays sensitive to small changes. On the same placement, hold
margins of 6, 8 and 7 ps in the repair after the tree gave 2, 12 and 1
edges, all on M6 over the macros at their edges, where M6 remains at its
capacity. The cause left is the traffic across the SRAM row on M6, about
210 nets over the first pair's west macro, and R8 is therefore not
counted as met by a margin.

The maps below are the open tool's own global route of the saved DEF,
before (P8) and after (P9), drawn by flow/scripts/congestion.tcl and scaled
to 660 pixels by ImageMagick (convert -resize 660x -colors 256). The map
before was drawn with PICTURE_DEF and PICTURE_OVERFLOW set to the release
layout's DEF and congestion report. The flow router's overflow is drawn as
markers, which do not show at this size. The columns between the macros of
each pair are red before and green after, and the hot region of the
lookups east of the last macro is gone.

.. image:: r12_congestion_before.png
   :width: 660
   :alt: congestion map of run P8

.. image:: r12_congestion_after.png
   :width: 660
   :alt: congestion map of run P9

3. Hold margin
==============

Run P9a (trial E taken to the end, hold margin 6 ps) gave SIGNOFF FAIL only
on the record check, whose figures had moved from those of P8, and +5.7 ps
of hold at FF, below the 6 ps kept for flat timing. The flow's own timer
read +6.3 ps on the same layout. The worst path runs from ``scan_in[1]``
through its port buffer to the first flip-flop of chain 1, whose clock
arrives 17.7 ps after the reference register of the port budget. Some lines
of sign-off's report at FF are given below (times in ns).

::

                                  0.0000    0.0993 v input external delay
         1    0.6061    0.0049    0.0009    0.1003 v scan_in[1] (in)
         1    4.5295    0.0405    0.0348    0.1351 v scan_in_1_buffer/Y (HB2xp67_ASAP7_75t_R)
                        0.0409    0.0020    0.1370 v g_unit[2].u_locator.stage1_inverse_cube[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                        0.0223    0.0016    0.1170 ^ g_unit[2].u_locator.stage1_inverse_cube[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1250   clock uncertainty
                                  0.0063    0.1313   library hold time
                                            0.0057   slack (MET)

The repair after the tree now keeps 7 ps (``HOLD_SLACK_MARGIN``), 1 ps
above the 6 ps that the partition must hold. Run P9b, with 8 ps, was taken
to the end of the flow but not to sign-off, because its global route ended
with 12 edges.

4. Results
==========

The following table compares the sign-off runs. P8 is the release 1.0
partition, P9a the layout of trial E, and P9 the same with the hold margin
of section 3. Figures are the sign-off command's unless marked as the
flow's.

=====================================  ==============  ==============  ==============
Figure                                 P8              P9a             P9
=====================================  ==============  ==============  ==============
global route, first routes (flow)      22 edges        10 edges        15 edges
global route, after repair (flow)      11 edges        2 edges         1 edge
detailed route violations              0               0               0
clock latency at SS                    200.3 ps        172.4 ps        171.4 ps
mean arrival after the tree, SS (flow) 214.1 ps        178.1 ps        178.1 ps
cells from the pin to most registers   5               4               4
clock gates                            56              188             188
setup slack, SS                        +59.0 ps        +75.0 ps        +75.7 ps
hold slack, FF                         +8.3 ps         +5.7 ps         +7.1 ps
port registers to mean                 10.8 ps         9.0 ps          8.0 ps
placed cells                           25,148          24,433          24,567
hold delay cells (flow)                2,050           1,313           1,517
static IR drop (estimate)              0.83%           0.83%           0.83%
power at TT (estimate)                 43.4 mW         43.3 mW         43.3 mW
SLVT cells                             0.2%            0.0%            0.1%
sign-off verdict                       SIGNOFF PASS    FAIL, record    SIGNOFF PASS
=====================================  ==============  ==============  ==============

Drop and power rest on the SRAM's assumed 2 mW a macro and are estimates.
P9 was run with ``--record``, which wrote its figures to runs/signoff.csv
and left the record check out of that run. A later run without it compares
its figures with these.

5. Checks
=========

On the layout of P9 the project's target check passed (starting and final
utilization, SLVT share, pin sides, macro orientation, barred cells, routing
layers, and port registers within 9.4, 7.9 and 6.8 ps of the mean at SS, TT
and FF), and so did the scan shift simulation through all four chains. A
rebuild from commit f3cc019 in the same build folder gave a floorplan equal
to the byte and left every later stage as it was. Of the CI steps,
place-chase_dec, check-floorplan-chase_dec, check-floorplan-fails,
equiv-place-chase_dec and early-chase_dec were run on the placement of P9
and passed. The new stop of the root move (FLW-953) was run once on the
placed layout before any tree, where the clock pin drives 120 pins, and
stopped as it must.

Not run: the top on the new views, flat timing across both levels, the ECO
of the partition on the new database, and sim-model, early-sdfec and the
function checks of both levels, whose inputs did not change.

6. Open items
=============

* R8 is not met. P9 ends its global route with 1 edge over capacity by one
  track, and the count moves between 1 and 12 with the hold margin
  (section 2.4).
* The group of 20 registers for each gate copy and the 20% cap were chosen
  from the trials of sections 1.2 and 2.2, not derived.
* The insertion delay is now bound by the upper levels of the tree, whose
  nets span the 171 um width of the partition from the middle of its south
  edge.

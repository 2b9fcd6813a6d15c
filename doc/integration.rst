.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ----------------------------------------------------------------------

============================================
Greiz-SDFEC inner decoder: integration notes
============================================

1. Design
=========

``sdfec`` is the soft-decision inner FEC decoder of the 800G coherent-lite
DSP. The DSP carries two instances, and each decodes half of the stream, about
480 Gb/s of payload against 512 Gb/s of capacity. An instance takes four
extended BCH(128,113) codewords of 4-bit LLRs in every 1.0 GHz cycle and
returns their corrected hard bits 20 cycles later. It is delivered as one
hardened block on ASAP7, which holds eight hardened partitions and 32 SRAM
macros. Its ports and behaviour are given in *Greiz-SDFEC inner decoder:
interfaces*, and its physical plan in *Greiz-SDFEC inner decoder:
specification*.

Both instances use the same views. The block may be placed in any orientation
that keeps its west edge toward the equalizer's output registers, since the
input budget (section 5) assumes that they sit next door.

2. Outline and layers
=====================

The following table gives the block's outline and layers. The outline was fixed at RTL
freeze from the synthesized areas, at exactly 1.4 wide to 1 tall.

====================  ===================================================================
Item                  Value
====================  ===================================================================
outline               390.852 by 279.180 um, 0.1091 mm2
signal routing        M1 to M7 over the whole outline
power                 M8 and M9 mesh over the whole outline, VDD and VSS
supply pins           M9 straps of the mesh, given in the LEF
chip routing          none over the outline, apart from the bumps' connections to M9
====================  ===================================================================

The ECO for the late kit update keeps the outline, the pins and the macro
placement of the frozen block, so the chip floorplan does not change with it.

3. Pins
=======

The data enters on the west edge and leaves on the east edge. Clocks, resets,
readout and test pins are on the south edge, and the north edge has none. The
following table gives the sides and the order of the pins.

=====  ======================================  ==================================================
Edge   Ports                                   Order
=====  ======================================  ==================================================
west   ``in_llr`` (2048)                       lane k in front of row k, lane 0 at the south,
                                               bits rising from south to north
west   ``in_valid``, ``in_start``,             at the middle of the edge, between lanes 1 and 2
       ``in_marker``
east   ``out_data`` (512), ``out_fail`` (4)    lane k and ``out_fail`` bit k in front of row k,
                                               bits rising from south to north
east   ``out_valid``, ``out_start``            at the middle of the edge
south  ``scan_in`` (9), ``scan_en``,           west of the middle, in that order from west to
       ``rst_core_n``                          east
south  ``clk_core``                            at the south end of the block's vertical channel,
                                               near the middle of the edge
south  ``clk_pm``, ``rst_pm_n``, ``pm_req``,   east of the middle, in that order from west to
       ``pm_ready``, ``pm_valid``,             east
       ``pm_last``, ``pm_data`` (16),
       ``scan_out`` (9)
=====  ======================================  ==================================================

The exact pin positions are fixed with the outline at RTL freeze and are
handed over as the block's pin order with its databases.

4. Clocks and resets
====================

4.1 Clocks
----------

The following table gives the clocks.

============  ==========  ==========  ==============================================
Clock         Functional  Shift       Relation
============  ==========  ==========  ==============================================
``clk_core``  1.0 GHz     100 MHz     decoder clock of the data ports
``clk_pm``    250 MHz     100 MHz     asynchronous to ``clk_core``
============  ==========  ==========  ==============================================

``clk_pm`` needs no phase or frequency relation to ``clk_core``, since every
crossing between them is synchronized inside the block. The block's clock
trees start at its clock pins, and its Liberty views carry the insertion
delay. The port budgets of section 5 count from the mean clock arrival at the
block's registers, so the chip's clock to the equalizer and to the outer RS
decoder must be balanced against that arrival.

4.2 Resets
----------

``rst_core_n`` and ``rst_pm_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. Either reset may be asserted
alone at any time, for any length, and the two may be released in either
order. What each reset does to traffic, counters and readout is given in
section 5 of the interface document. The following table gives the times that
the chip's reset sequencing needs.

=============================================  ===============================================
Event                                          Time
=============================================  ===============================================
first input taken after ``rst_core_n`` rises   sampled at the third rising ``clk_core`` edge
first request taken after ``rst_pm_n`` rises   the third rising ``clk_pm`` edge at the earliest
``pm_ready`` after a core reset ends           at most 12 ``clk_pm`` cycles
shortest core reset seen by the clk_pm side    any pulse, 1 ns included
=============================================  ===============================================

Each clock must run for its own reset to be released. No port accepts a
transfer while the logic behind it is in reset. During scan shift the reset
pins are held high.

5. Port timing
==============

The following table gives the budgets that the block leaves outside it, with
the driver and load that it assumes at each port. The minimum delay outside
is 0 for every port.

==============  ==========  =============  ==========================================
Ports           Clock       Outside (max)  Driver and load
==============  ==========  =============  ==========================================
``in_``         clk_core    350 ps         BUFx2_ASAP7_75t_R, 5 fF
``out_``        clk_core    400 ps         BUFx2_ASAP7_75t_R, 5 fF
``pm_``         clk_pm      1.6 ns         BUFx2_ASAP7_75t_R, 5 fF, in and out
``scan_``       shift       2.0 ns         in and out, at 10.0 ns
==============  ==========  =============  ==========================================

In the functional mode the scan ports take the budgets of the data ports of
their clock. The 350 ps on ``in_`` covers the equalizer's clock to output and the wire to
the block's west edge. The 400 ps on ``out_`` covers the wire from the east
edge and the outer RS decoder's setup. Inside the block the input and output
registers stand at the pins.

6. Power
========

The supplies are VDD and VSS at 0.70 V nominal, 0.63 V at the slow corner and
0.77 V at the fast corner. One instance draws 160 to 175 mW at 1.0 GHz, 1.4
to 1.6 W/mm2 (estimate, from cell counts and 2 mW an SRAM macro). The
sustained workload of the testbench replaces this estimate once the layout
exists.

The block's static IR drop limit is 3% per rail, from the bump sites to the
cells, shared as 2.0% at the block's top level and 1.0% in a partition. It
holds only if the chip's bump plan meets the following table.

===================================  ==========================================================
Item                                 Requirement
===================================  ==========================================================
bump sites of each rail              at a pitch of 40 um or less, over the whole outline
position                             over the block's M9 straps of that rail
pad                                  16 um as modelled, until the chip's pad size is given
drop outside the block               the chip's own, not part of the 3%
===================================  ==========================================================

The block's drop is computed with each bump site as a source over its pad
area on the M9 straps. Sites 50 um apart, or sources at single points, are
expected to exceed the top level's share at this power density.

7. Test
=======

The block is full scan, with nine chains of one clock each. Chains 0 to 7 run
on ``clk_core`` and chain 8 on ``clk_pm``. They shift at 100 MHz with
``scan_en`` at 1 and both clocks at 10.0 ns. ``scan_en`` must be 0 in
functional operation. Every chain inverts at each flip-flop, so a chain's
output is its input inverted once for every flip-flop on it. Chains 0 to 7
hold 4,276, 4,117, 4,115, 4,110, 4,276, 4,116, 4,114 and 4,110 flip-flops,
and chain 8 holds 112.

8. Hand-off views
=================

The Makefile builds the following views from the routed databases once the
layout exists. Both the frozen and the ECO databases are handed over, with the
pin order and the runs record.

==============  ===============================================================
View            Content
==============  ===============================================================
GDS             the merged layout of the block
LEF             abstract with outline, pins, obstructions and M9 supply straps
Liberty         one view for each of SS, TT and FF
netlist         Verilog of the block's top level and of the partition
SPEF            parasitics of each level at each corner
SDC             constraints of the functional and the shift modes
==============  ===============================================================

The kit's ``fakeregfile_64x64`` has no layout, so the GDS holds the 32 SRAM
macros as empty cells. The Liberty views are written one corner in a session,
so that the fast view carries the fast clock to output. They are written from
constraints without a driving cell on the clock port, which would otherwise
add about 25 ps to every arc.

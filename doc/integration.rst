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

The exact pin positions are fixed with the outline at RTL freeze. They are
kept in the pin order files flow/sdfec/pin_order.tcl and
flow/chase_dec/pin_order.tcl, which give every pin's edge and place in order
and which the layout's pin scripts read. Both are handed over with the
databases (section 8), and the ECO keeps them.

4. Clocks and resets
====================

4.1 Clocks
----------

The following table gives the clocks.

============  ==================  ==========  ==============================================
Clock         Functional          Shift       Relation
============  ==================  ==========  ==============================================
``clk_core``  1.0 GHz             100 MHz     decoder clock of the data ports
``clk_pm``    250 MHz or lower    100 MHz     asynchronous to ``clk_core``
============  ==================  ==========  ==============================================

``clk_pm`` needs no phase relation to ``clk_core`` and may run at any
frequency up to 250 MHz, since every crossing between them is synchronized
inside the block. The block's clock trees start at its clock pins, and its
Liberty views carry the insertion delay. The port budgets of section 5 count
from the mean clock arrival at the block's registers, so the chip's clock to
the equalizer and to the outer RS decoder must be balanced against that
arrival. The following table gives the mean arrivals of the release run, at
the block's own registers and inside a partition from its clock pin.

=====================================  ==========  ==========  ==========
Mean ``clk_core`` arrival              SS          TT          FF
=====================================  ==========  ==========  ==========
block registers, frozen                301.6 ps    234.3 ps    197.5 ps
partition registers, from its pin      164.3 ps    124.0 ps    101.6 ps
=====================================  ==========  ==========  ==========

These are the figures of release 1.3 (runs R16 and R17). Every register on a port
path lies within 21.2 ps of that mean at every corner, against the 30 ps
that the block keeps. Release 1.1 gave 328.7, 255.6 and 216.0 ps at the
block's registers, and 338.6, 263.3 and 222.4 ps after the ECO; release 1.0
gave 431.1, 323.3 and 262.3 ps.

Inside the block the clock pin feeds two trees: a trunk to the eight
partitions' clock pins, which arrive within 1 ps of each other, and one
tree over the block's own registers and clock gates (specification,
section 7.5). A partition placed elsewhere, or another block that takes
the views of ``chase_dec``, must clock its pin early by the partition's
insertion delay of the table above, which its Liberty views carry as
minimum and maximum clock tree paths.

A partition used on its own keeps the hold budget of its boundary
(specification, section 9.2). Its codeword, reset and scan inputs are
repaired inside it from the pin to the first register against a minimum
delay of 0 after its mean clock arrival, and its ``dec_`` outputs pad
nothing, so the block that drives or captures them repairs the rest
against the partition's Liberty views. In the block the paths into the
partitions keep at least 34.8 ps of hold at FF in flat timing and the paths
out of them 38.6 ps (runs R16 and R17).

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

Each clock must run for its own reset to be released. Either clock may be
stopped while its own reset is held low. With ``clk_pm`` stopped, decoding and
counting go on, and with ``clk_core`` stopped, ``pm_ready`` stays 0. No port
accepts a transfer while the logic behind it is in reset. During scan shift
the reset pins are held high.

4.3 Readout
-----------

The performance monitor reads the corrected-bit and failure counters on
``clk_pm``. A request is taken at a rising ``clk_pm`` edge with ``pm_req`` and
``pm_ready`` both 1. The block then sends six 16-bit words on consecutive
cycles on ``pm_data``, with ``pm_valid`` high and ``pm_last`` on the sixth:
the corrected-bit count and then the failure count, each 48 bits, least
significant word first. The first word comes at most 12 ``clk_pm`` cycles
after the request, and ``pm_ready`` rises again at most 8 cycles after
``pm_last``. A request while ``pm_ready`` is 0 is ignored. A readout that a
``clk_pm`` reset drops is sent again in full by the next request, so no count
is lost. A core reset clears both counters and drops the unread snapshot.
Section 4.2 of the interface document gives the transfer in full, and section
5 what each reset does to it.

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
0.77 V at the fast corner. On the testbench's sustained workload at TT one
instance draws 377.9 mW at 1.0 GHz, 3.5 W/mm2 and about 540 mA a rail, in
the release runs of release 1.3 (R16 and R17): 43.4 mW in each of the
eight partitions and 31.0 mW in the block's own cells. The SRAMs' share
rests on their typical-only view and 2 mW a macro, and is an estimate. The
ECO block draws 382.8 mW, about 1% more.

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
area on the M9 straps. In the release run the top level dropped 0.79% on
VDD and 0.84% on VSS, and a partition 0.83%, within the 3% in all. The bump
sites of the release run are listed under ``[power]`` in signoff/sdfec.toml:
a VDD site every 40 um in both directions, with its first at x = 15.08 um,
and each VSS site 10 um west and 20 um north of a VDD site. The M9 mesh has
a strap of its rail under every such column.

7. Test
=======

The block is full scan, with nine chains of one clock each. Chains 0 to 7 run
on ``clk_core`` and chain 8 on ``clk_pm``. They shift at 100 MHz with
``scan_en`` at 1 and both clocks at 10.0 ns. ``scan_en`` must be 0 in
functional operation. Every chain inverts at each flip-flop, so a chain's
output is its input inverted once for every flip-flop on it. In the release
run chains 0 to 7 hold 4,276, 4,117, 4,113, 4,112, 4,276, 4,117, 4,112 and
4,111 flip-flops, and chain 8 holds 112. The ECO keeps every chain.

8. Hand-off views
=================

``make handoff`` copies the routed databases of both levels, frozen and
after the ECO, into build/handoff/frozen/LEVEL and build/handoff/eco/LEVEL,
and builds the views below from them. Each folder holds a manifest
(MANIFEST.sha256) of its files. The runs record (runs/) goes with them. The
following table gives the files of one level.

=========================  ===============================================================
File                       Content
=========================  ===============================================================
LEVEL.odb                  the routed database, in the router's own format
LEVEL.def                  the same routed layout in DEF 5.8, as the sign-off run read it
LEVEL.gds                  the merged layout
LEVEL.lef                  abstract with outline, pins, obstructions and supply straps
LEVEL_slow.lib,            Liberty at SS, TT and FF, each written in a session of its own
LEVEL_typical.lib,
LEVEL_fast.lib
LEVEL.v                    the routed netlist
LEVEL_slow.spef,           parasitics at each corner, as the sign-off run extracted them
LEVEL_typical.spef,
LEVEL_fast.spef
LEVEL_func.sdc,            constraints of the functional and the shift modes
LEVEL_shift.sdc
pin_order.tcl              the level's pin order
MANIFEST.sha256            checksums of the files above
=========================  ===============================================================

The frozen database is the final database of the level's flow, with fill
cells and after extraction. The ECO database is the one that the kit update
wrote, extracted again with the updated rules. Only the router reads these
databases, because OpenROAD cannot read the router's format. The DEF is
written from the database in the same step and holds its cells, SRAMs,
pins, signal wires and supply straps. Both the router and OpenROAD read it
with the kit's technology and cell LEFs, the LEF of ``fakeregfile_64x64``
and, at the top, the partition's LEF from the folder of the same kind
(frozen or ECO). ``make handoff`` stops if a level's DEF is older than its
database.

The kit has one set of extraction rules, so the three parasitics files of
a level are the same file under three names. The kit's ``fakeregfile_64x64``
has no layout, so the GDS holds the 32 SRAM macros as empty cells. The
Liberty views are written one corner in a session, so that the fast view
carries the fast clock to output. They are written from constraints
without a driving cell on the clock port, which would otherwise add about
25 ps to every arc.

The supply pins of the partition's abstract are its M6 straps, each given as
one shape for each M5 strap of its rail that crosses it. The metal is
continuous, and a drop analysis that places a block's current at the middle
of each pin shape then sees it where the partition's own straps take it.

9. Late kit update (ECO)
========================

The ECO database of each level replaces the frozen one in the chip. It keeps
the outline, the pins and their order, and the placement of the partitions
and SRAMs, so the chip floorplan, the bump plan and the pin connections do
not change. The following table gives what it changes.

=====================================  ========================================================
Item                                   Change
=====================================  ========================================================
XOR2xp5, XNOR2xp5                      replaced by XOR2x2 and XNOR2x2 of the same Vt
MAJIxp5                                replaced by MAJx2 of the same Vt and an INVx1
wire capacitance                       extracted with the kit update's rules, 12% more on M1
                                       to M3 and 8% more on M4 to M7
timing repair                          only where slack fell below 10 ps of setup or 6 ps of
                                       hold at either level
netlist                                proved equivalent to the frozen netlist, scan included
views                                  written again from the ECO layout and its parasitics
=====================================  ========================================================

Its timing views and parasitics are those of the updated kit, so the chip
must time the ECO block with the updated kit as well.

10. 1.1 GHz grade
=================

The grade is the same block for ``clk_core`` at 0.909 ns (1.1 GHz), four
codewords a cycle or 563 Gb/s of capacity an instance. It has the same RTL,
ports, outline, pin order and sides, and partition and SRAM placement as
release 1.1, so it drops into the same place in the chip floorplan and the
same bump plan. It is built on the updated kit from synthesis on and takes
no ECO, so the chip times it with the updated kit. The following table gives
what differs for the chip, with the figures of release 1.3 (runs R16 and
R17).

=====================================  ======================  ======================
Item                                   Product                 Grade
=====================================  ======================  ======================
``clk_core`` period                    1.000 ns                0.909 ns
outside budget of ``in_``, ``out_``    350 ps, 400 ps          350 ps, 400 ps
``clk_pm`` and scan shift              250 MHz, 100 MHz        250 MHz, 100 MHz
mean ``clk_core`` arrival, SS/TT/FF    301.6/234.3/197.5 ps    325.3/252.3/213.5 ps
partition insertion delay, SS/TT/FF    164.3/124.0/101.6 ps    174.3/131.5/107.6 ps
power at TT, workload                  377.9 mW, ECO 382.8     415.2 mW
current a rail at 0.70 V               540 mA                  594 mA
static IR drop, top                    0.84%, ECO 0.85%        1.15%
static IR drop, partition              0.83%                   0.91%
hand-off folder                        build/handoff/frozen,   build/handoff/1100
                                       build/handoff/eco
=====================================  ======================  ======================

The grade's views are written from its own constraints, whose functional
SDC holds the period and the partition's budgets (constraints/grade_1100.sdc
ahead of each level's file), so its Liberty views time the block at
0.909 ns. Its hand-off folder holds the same files as the product's (section
8), each SDC with the grade's values at its head. The bump plan of section 6
holds for the grade, whose higher current stays within the drop shares.

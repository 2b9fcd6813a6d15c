.. ----------------------------------------------------------------------
.. r07_partition_closure.rst
.. Partition congestion at the SRAMs and hold margin
.. ----------------------------------------------------------------------

=======================================================
R07. Partition closure: SRAM congestion and hold margin
=======================================================

Two items of the partition were open after run P5. The global route ended
with 17 gcell edges over capacity near the second SRAM pair, where design
review R8 asks for none. The sign-off hold slack at FF was +3.8 ps, below the
6 ps that the specification keeps for the partition alone (section 9.3). This
record gives the cause of each, the fixes, and sign-off runs P6 and P7 of the
result. Setup, IR drop, the SLVT share and the outline were held while both
were worked on.

1. Congestion at the second SRAM pair
=====================================

1.1 Before
----------

The partition was rebuilt from the synthesis of commit 07c0e46, which gave
the same overflow as the layout of run P5. After repair the router counted
17 gcell edges over their adjusted capacity, by 17 tracks, each with free
tracks left before the adjustment. Of the 16 gcells in its congestion
report, 11 lie at x = 116.28 to 117.42 um and y = 22.8 to 32.5 um, on the
pin edge of the second pair's east macro (``u_buffer.g_ram[3]``, R0, at x =
116.75 um). These rows hold its read data pins and the first of its write
data pins. Their horizontal capacity was 6 tracks, which is M6 alone after
the 25% adjustment, because the macro obstructs M1 to M4 and M5 runs north
to south. The nets through them were read data of all four macros on their
way to the staging and lookup registers at x = 128 to 156 um, lookup
register bits in the column driving multiplexers east of the macro, and nine
clock nets. Three more gcells were at the pin edges of the first pair and
two in the logic below the SRAMs.

The route guides show the cause. The following table gives the horizontal
guides on M2, M4 and M6 that cross a vertical line at some values of x, over
the whole height of the partition.

==========  ===========================================  ==============
x (um)      Stands at that x                             Wires
==========  ===========================================  ==============
83 to 107   between the pairs, second pair's west macro  693 to 835
113         column of the second pair                    1,283
119 to 125  east macro of the second pair                1,185 to 1,213
131 to 137  lookups                                      1,251 to 1,355
149 to 167  east end                                     291 to 470
==========  ===========================================  ==============

The lookup multiplexers (about 1,850 AO332x1 cells of eight inputs) carry
the densest horizontal wiring of the partition, and the east macro stood at
their west end, where over 28 um of height only M6 was left to cross it.
Over each of the four macros M6 carried 212 to 246 nets, some 80 to 90% of
its adjusted capacity.

The macro's pin edge also clipped the gcell at x = 116.28 to 116.85 um by
0.1 um. The router counts such a gcell as blocked on M2 to M4, so the column
lost its last tracks beside the pins. In a global route of the same
placement outside the flow, moving only that macro 0.108 um east, so that
its edge fell just past the gcell boundary, gave 8 overflowing edges instead
of 27. Small changes of the placement move the count by about 5 either way,
so this was taken as a sign of the cause and not as a measure of the fix.

1.2 Fix
-------

Two changes were kept, in the floorplan settings and the macro script.

* The second pair is centred at 0.59 of the partition's width instead of
  0.65 (commit ad96391), which puts the east macro at x = 106.59 to
  114.95 um, west of the lookups.
* Both pin edges of each column lie on the router's gcell grid of 0.57 um
  (commit b0d6fc2). A column is 21 gcells, 11.97 um, which the floorplan
  check accepts as 12 um within one site.

Each attempt was judged at global route. The following table lists them.
Edges are the router's count after repair, setup and hold are the flow's
worst at global route against the layout constraints (which ask more hold of
the inputs in D, E and F), and hold cells are the HB cells placed by
repair.

=====  ==============================================  =====  =========  ========  ==========
Try    Change from P5                                  Edges  Setup      Hold      Hold cells
=====  ==============================================  =====  =========  ========  ==========
--     none (P5 settings)                              17     +71.8 ps   +8.3 ps   1,921
A      second pair at 0.59                             6      +62.4 ps   +8.1 ps   1,898
B      A, 2 sites of padding at AO332x1 and OA332x1    17     +52.1 ps   +7.5 ps   1,976
C      A, hold margin 12 ps                            9      +42.7 ps   +12.0 ps  2,644
D      A, padding of 1 site, input hold 6 ps more      8      +40.9 ps   +5.9 ps   2,514
E      A, input hold 4 ps more (section 2)             11     +51.0 ps   +8.1 ps   2,016
F      E, pin edges on the gcell grid                  8      +54.1 ps   +8.0 ps   1,926
=====  ==============================================  =====  =========  ========  ==========

In A all six gcells of the report lay in the lookups, 10 to 20 um east of
the macro, where 395 AO332x1 cells stood in 13 by 15 um. Padding the
multiplexers spread them (0.2% of the die above 100% in B, against 2.0% in
A), but they then pushed against the east macro, and all but one of the 16
gcells reported for B lay at its east edge. The padding was dropped. F was
taken to sign-off as run P6, and F with the scan multiplexers kept through
repair (section 3) as run P7.

1.3 After
---------

In F the router counted 8 gcell edges over capacity. In the layout of P7,
whose repair after the tree differs from that of F only in the scan
multiplexers that it may no longer change, it counts 11 edges, by 12 tracks,
each with free tracks left before the adjustment. No clipped pin gcell
overflows. The following table gives where the 11 gcells of its congestion
report lie.

=========================================  ===========================  ======
Place                                      x, y (um)                    Gcells
=========================================  ===========================  ======
below the second pair's east macro         114.57, 23.37                1
over the first pair's west macro, M6       53.01 to 54.15, 29.64 to     6
                                           35.91
lookups and the logic below them           129.96 to 131.67, 11.40 to   4
                                           37.05
=========================================  ===========================  ======

Each is one or two tracks over, and detailed routing ended with no
violation. Over the first pair's west macro the write data of the other
three macros run east from the input registers, on M6 alone.

The maps below are OpenROAD's own global route of the saved DEF, before (the
P5 settings) and after (P7), drawn by flow/scripts/congestion.tcl and scaled
to 660 pixels by ImageMagick (convert -resize 660x -colors 256). The map
before was drawn from the rebuild of section 1.1, with PICTURE_DEF and
PICTURE_OVERFLOW set to its DEF and congestion report. That router wrote no
congestion report for either layout. The flow's router counts overflow on
its own gcells, and its report is drawn over the full-size map in build/ as
markers, which do not show at this size. The hot region of the lookups sat
under the east macro of the second pair before and lies east of it after.

.. image:: r07_congestion_before.png
   :width: 660
   :alt: congestion map with the P5 settings

.. image:: r07_congestion_after.png
   :width: 660
   :alt: congestion map of run P7

2. Hold at FF
=============

In P5 only one path was below 6 ps at FF, from the codeword input
``cw_llr[95]`` to ``u_front.u_rx.rx_llr[95]`` at +3.8 ps. The next ones were
register paths at +7.3 ps. The repair pads every path to the 6 ps margin,
and at global route no path of the rebuilt P5 layout read less than +8.3 ps,
with a mean clock arrival at FF of 118.8 ps. After extraction the mean was
108.6 ps. An input budget counts from that mean, while the west-edge
registers moved less, so these paths lost 4.5 ps or more between the repair
and sign-off.

A hold margin of 12 ps for every path (try C) cost 746 hold cells and 20 ps
of setup at global route. Instead, the layout constraints
(flow/chase_dec/flow.sdc) give the codeword inputs 4 ps more hold than
sign-off asks, through a minimum input delay of -4 ps. Sign-off reads its own
constraints, which are unchanged. The hold cells on these paths are slow at
SS, so the input paths then set the worst setup slack: at global route
+40.9 ps with 6 ps more (try D, with padding) and +51.0 ps with 4 ps (try E),
and at sign-off +59.0 ps in P7, from ``cw_mode[0]`` to
``u_front.u_rx.rx_mode[0]``.

3. Scan chain after repair
==========================

P6 gave SIGNOFF PASS, but the project's scan shift simulation of its routed
netlist failed::

    FAIL  chain_1                    stops after 458 at no port                       scan_in[1] to scan_out[1]
    FAIL  flip_flops_on_chains       3010 of 3402, 392 on no chain ...

The repair after the clock tree had merged the scan multiplexer of
``u_front.u_rx.rx_first`` (a reset flip-flop, whose mux is an AO22x1 ahead
of it) into the logic that feeds it, so the chain could not be traced past
that flip-flop and was not simulated. The same simulation of the netlist
rebuilt with the P5 settings passes, and the repair there left every mux in
place. The layout of P6 differs from it in the macro placement and the input
hold margin, either of which changes what the repair does. The 44 scan
multiplexers are now dont_touch from the repair after the tree on
(flow/scripts/cts_repair.tcl), and all four chains of P7 trace and shift.
The sign-off command's equivalence check compares with scan_en at 0 only, so
it did not see the broken chain.

4. Results
==========

The following table compares the sign-off runs. P6 is layout F from commit
caba9fe, and P7 the same with the scan multiplexers kept, from commit
0211e99. Own checks are the project's target check and scan shift
simulation on the routed netlist.

=================================  ==============  ==============  ==============
Figure                             P5              P6              P7
=================================  ==============  ==============  ==============
global route, first routes         26 edges        22 edges        22 edges
global route, after repair         17 edges        8 edges         11 edges
detailed route violations          0               0               0
setup slack, SS                    +69.7 ps        +69.9 ps        +59.0 ps
hold slack, FF                     +3.8 ps         +6.6 ps         +8.3 ps
placed cells                       25,214          25,083          25,148
utilization, final                 51.7%           51.4%           51.3%
static IR drop (estimate)          0.73%           0.83%           0.83%
power (estimate)                   --              43.5 mW         43.4 mW
SLVT cells                         --              0.1%            0.2%
sign-off verdict                   SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
own checks                         pass            scan fails      pass
=================================  ==============  ==============  ==============

The worst hold path of P7 at FF is a register path, from
``u_front.u_syndrome.sum_s3[0]`` to ``u_front.u_lrp.lrp_pos[10]``, at +8.3 ps.
The static IR drop rose by 0.1 point with the second pair moved west, within
the partition's 1.0% share. Drop and power rest on the SRAM's assumed 2 mW a
macro and are estimates.

5. Open items
=============

* R8 is not met. In P7, 11 gcell edges remain over the adjusted capacity,
  by one or two tracks each (section 1.3). The overflow moves between about
  6 and 17 edges with small changes of the placement, and every layout of
  this work routed with no violation.
* Flat timing across both levels was not run on P7, since the top has not
  been rebuilt on its views. The 6 ps hold margin in the partition is kept
  for that check.
* Of the CI steps, place-chase_dec, check-floorplan-chase_dec,
  check-floorplan-fails, equiv-place-chase_dec and early-chase_dec were run
  on the P7 layout and passed. sim-model, early-sdfec and the function
  checks of both levels were not run again, since no file that they read was
  changed.

.. ----------------------------------------------------------------------
.. r14_grade_1100.rst
.. Release 1.2: the 1.1 GHz grade and its closing run
.. ----------------------------------------------------------------------

=====================================================
R14. Release 1.2: the 1.1 GHz grade, closing run
=====================================================

The 1.1 GHz grade is the product's RTL built again for ``clk_core`` at
0.909 ns on the updated kit, in the outline, pins and macro placement of
release 1.1 (specification, section 13). This record gives the budget that
the release 1.1 layouts leave at that period, the grade's runs G1 to G3, the
review of section 13, the cause of the top's lower IR drop in release 1.1,
and the release run R14, which built and signed off the 1.0 GHz product and
the grade in one ``make signoff``.

1. Budget at 0.909 ns
=====================

The release 1.1 ECO layouts (run R13) were timed by the sign-off command at
0.909 ns, with constraints/grade_1100.sdc read ahead of each level's own, and
with the project's class report (``make path-classes-LEVEL``), which agrees
with sign-off to 0.1 ps. The following table gives the worst slacks.

=========  ============  ============  ============
Level      Check         1.000 ns      0.909 ns
=========  ============  ============  ============
chase_dec  setup at SS   +27.1 ps      -63.9 ps
chase_dec  hold at FF    +7.6 ps       +7.6 ps
sdfec      setup at SS   +145.4 ps     +54.4 ps
sdfec      hold at FF    +8.8 ps       +8.8 ps
sdfec      min period    met           -76.8 ps
=========  ============  ============  ============

The top fails only on the partition views' minimum period of 985.8 ps. In the
partition 25 of 7,258 endpoints fail and seven classes fall short of 10 ps
(specification, section 13.3). The worst path, ``u_select.metric_entry[45]``
to ``u_select.second_minimum[20]``, runs through the two MAJx2 and inverter
pairs that the ECO put in place of two MAJIxp5 (133 ps) and an HB1xp67 hold
cell (40 ps), with every cell after the launching register in RVT::

  eco_majority_1           MAJx2      RVT   60.5   513.5
  eco_majority_inverter_1  INVx1      RVT   14.8   528.3
  eco_majority_2           MAJx2      RVT   43.8   572.1
  eco_majority_inverter_2  INVx1      RVT   14.2   586.3
  ...
  hold2292                 HB1xp67    RVT   39.7  1088.8
  required 1025.0, slack -63.9 ps

Cell swaps in the timer on that layout, with no new routing, gave 89 ps on
this path for LVT on its 17 RVT cells and 105 ps for SLVT. LVT on the 107
cells of the class's worst paths lifted the class to +22.3 ps with hold
unchanged. SLVT gave +40.7 ps but slowed the two lookup classes beside it to
-14.1 ps and took the partition's hold at FF to 6.1 ps. One size up on 12
cells gave 28 ps.

2. Runs of the grade
====================

The grade was synthesized at 0.909 ns on the updated kit, so the majority
logic was mapped to allowed cells from the start. Synthesis gave the
partition 21,968 cells, 17.5% LVT, 81.2% RVT and 1.3% SLVT, and +47 ps on its
own estimate. The following table gives the runs.

====  ==============================================  ===========  ===========  ===========  ===========  ===========
Run   Change                                          Partition    Top          Flat         Flat hold    Closure
                                                      setup, hold  setup, hold  setup        at FF        hold cells
====  ==============================================  ===========  ===========  ===========  ===========  ===========
G1    first build, released outline, margin 15 ps     +47.2, +6.2  +75.0, +6.4  +49.1        +3.2         --
G2    closure ECO to 6 ps (partition), 7 ps (top)     +47.2, +6.2  (+61.0,      +49.1        +6.4         0 and 3
                                                                   +7.6)
G3    closure ECO to 7 ps at both levels              +47.2, +6.7  +64.9, +8.1  +49.1        +7.6         4 and 0
====  ==============================================  ===========  ===========  ===========  ===========  ===========

Slacks are in ps, setup at SS and hold at FF. The level figures are
sign-off's, from ``--only timing`` runs, but for G2's top, which is the
flow's own (in parentheses). Flat timing is the project's check. In G1 it
read +3.2 ps of hold at FF on the top's ``u_counters.u_corrected.count[2]``
to ``u_config.preset_corrected[33]/SI``, a scan path that kept more than 11 ps
at global route and lost about 8 ps in the detailed route, after the flow's hold
repair had passed it. Sign-off read it at +8.3 ps. The closure ECO of G2
repaired the top's three ends below 7 ps with three hold cells (3.2 to
7.6 ps on the flow's timer). A first trial that also padded the ends
above the margin added 462 hold cells in the partition for 0.6 ps, and was
not kept. G3 also
repairs the partition to 7 ps, with four hold cells (6.4 to 7.6 ps).

G3 was built in a scratch folder and then moved into build/1100. A later
make call there (``make hold-cells-1100``) rebuilt its top from the
floorplan on the product's partition views: the product's make exports
``PARTITION_VIEW_DIR`` for its own top, and the grade's make that it calls
kept that value. That top had +16.8 ps of setup at SS on the flow's timer,
on ``u_config.preset`` to ``u_counters.u_failure.count[29]``, where G3's
kept +72.3 ps, and the first two release runs built the grade's top the
same way (section 5). Commit b34242c takes the variable out of the grade's
make. The partition is the same in G3 and in every release run.

The following table gives the partition's classes of section 1 before and
after, the release 1.1 ECO layout timed at 0.909 ns against the grade's layout
of run G3, both from the class report on sign-off's database and parasitics
at SS (``make path-classes-chase_dec-1100``).

======================================================  =====  ==========  ==========
Class                                                   Ends   R13 ECO     G3
======================================================  =====  ==========  ==========
``u_select.metric_entry`` to ``second_minimum``         33/30  -63.9 ps    +81.5 ps
``u_select.metric_entry`` to ``first_minimum``          31/29  -11.5 ps    +75.6 ps
``u_front.u_rx.rx_llr`` to ``sum_s1``                    8/7   -9.2 ps     +71.7 ps
``g_unit.second_batch`` to ``stage1_discriminant``      56/56  -8.9 ps     +78.2 ps
``g_unit.u_locator.position_b`` to ``magnitude_b``      24/23  -7.6 ps     +65.7 ps
``u_front.u_rx.rx_llr`` to ``sum_s3``                    8/8   -2.0 ps     +86.5 ps
``g_unit.u_locator.position_a`` to ``magnitude_a``      24/23  +3.6 ps     +75.6 ps
partition, worst of all classes                         --     -63.9 ps    +47.2 ps
======================================================  =====  ==========  ==========

The grade's worst partition paths are now port and reset paths, led by
``scan_in[2]`` into ``g_unit[4].u_locator.stage1_parity`` (+47.2 ps) and
``rst_core_n`` recovery (+51.8 ps), whose inside part of 300 ps does not
change with the period. The worst path of the first class reads::

  u_select.metric_entry[91]/QN   SDFHx1   LVT   fanout 1    68.1   253.5
  _24514_                        INVx2    RVT   fanout 12   38.9   292.4
  remap2051                      AND2x2   RVT   fanout 12   69.1   361.5
  ...
  rebuffer1974                   BUFx6f   RVT   fanout 23   45.3   800.9
  _24803_                        OA332x1  RVT                87.2   888.2
  ...
  u_select.second_minimum[14]/D                                    937.3
  required 1018.8, slack +81.5 ps

It holds no majority cell and no hold cell, and its launching register
drives one load (68 ps from clock to output, against 115 ps with 14 loads
in R13). All 16 stages after the register are RVT. The time came from the
mapping and the new layout, not from Vt: the grade's partition is 83.2%
RVT, 16.6% LVT and 0.1% SLVT (25,009 cells), against 83.7%, 16.2% and 0.1%
in the release 1.1 ECO partition. The top is 70.4% RVT, 21.2% LVT and 8.4%
SLVT (37,224 cells, G3 and R14g), against 72.2%, 19.0% and 8.8%, its SLVT
cells nearly all buffers of the repairs and the clock (1,503 BUFx2, 1,043
BUFx3 and 224 BUFx12 of 3,119).

The partition's global route of the grade ends with 49 gcell edges over
the adjusted capacity by 51 tracks, against 1 edge by one track in the
product, and its detailed route is clean. The congestion map of the same
global route (``make groute-chase_dec-1100``, drawn by the open tool and
reduced to 660 pixels by ImageMagick, convert -resize 660x -colors 256)
shows why: the hot region of the lookups east of the last macro, which the
product's partition cleared in release 1.1 (runs/r12_partition.rst), is
back, with the grade's larger select and lookup logic below and east of
the second pair's east macro. The map was read after the detailed route
had passed, and no change was tried.

.. image:: r14_congestion_grade.png
   :width: 660
   :alt: congestion map of the grade's partition, run G3

3. Review
=========

Section 13 was reviewed with section 7.5 as built (doc/design_review.rst,
section 6, findings G1 to G4). The cases that showed no fault, on the
layouts of G1 and G2 and the release 1.1 layouts at 0.909 ns, were these:

* The top's ``in_`` inputs at SS have 559 ps inside, of which about 470 ps
  are left after uncertainty, derates and setup, and no ``in_`` path is
  among the worst. Hold at FF is +6.4 ps at sign-off (``in_llr[426]``).
* The top's outputs keep +90.4 ps of setup at SS and +26.5 ps of hold at FF.
* The partition's ``cw_`` inputs at SS with 609 ps outside keep +54.7 ps,
  its scan inputs +47.2 ps, and its outputs +90.3 ps, with +56.3 ps of
  output hold at FF.
* From a deal register into a partition, flat timing gives +124.4 ps of
  setup at SS and +16.3 ps of hold at FF. From a partition into a merge
  register, +72.3 ps and +46.5 ps.
* The port register rule at 0.909 ns allows 45.45 ps. The top's
  ``clk_core`` port registers stand within 10.6 ps of the mean, its
  ``clk_pm`` ones within 19.4 ps, and the partition's within 9.6 ps.
* The partition view's minimum period leaves +49.1 ps at the top.
* Scan shift keeps +705.8 ps of setup at the top and +7.747 ns in the
  partition, and the functional-mode scan ports +116.2 ps or more.
* Every path between ``clk_core`` and ``clk_pm`` stays bounded or cut at the
  0.909 ns bound, and the timer's warning that the two clocks have no common
  period changes no figure.

4. IR drop of release 1.1
=========================

The top's static drop fell from 1.14% on VDD and 1.10% on VSS in R11b to
0.79% and 0.84% in R13 because the worst node moved. The grid and the current
did not change. Release 1.0's top was rebuilt from commit 575994b, and its
power and drop equal those of R11b (379.7 mW, 7.98 and 7.70 mV). Both
releases have the same power grid and the same partition abstract, and the
top's own cells draw 46 mA, about 20 mW of it in the west strip. The drop at
the grid's straps is the same, at most 4.3 to 4.8 mV, with 1.8 mV on average
on VDD in both runs. The difference lies in the last 5 um of a few rows in
the edge strips, where the cell rails are fed from one M5 strap only. In
R11b a BUFx12 of the clock tree stood 4.8 um past that strap in the west
strip (``clkbuf_5_0__f_clk_core``) and another 4.5 um past it at the east
edge (``clkbuf_leaf_18_clk_core``), and the rails added 4.1 mV on VDD and
3.3 mV on VSS. The clock tree of release 1.1 put no such buffer that far out,
and the rails add at most 1.8 mV. The partitions' current adds 0.7 mV on VDD
and 1.1 to 2.4 mV on VSS at these nodes. The following table gives the
worst nodes.

==========  =========  ==========  ===============  ===================
Run         Rail       Drop        At the strap     Along the row end
==========  =========  ==========  ===============  ===================
R11b        VDD        7.98 mV     3.90 mV          4.08 mV
R11b        VSS        7.70 mV     4.44 mV          3.26 mV
R13         VDD        5.55 mV     4.35 mV          1.20 mV
==========  =========  ==========  ===============  ===================

R13's worst VSS node, 5.89 mV, lies by three BUFx12 between two VSS straps
in the west strip. The row-end term follows where the largest clock buffers
are placed, so a layout on the same grid can read either figure, and a drop
at a higher clock is scaled from release 1.0's 1.14%. A strap at the strips'
row ends was not tried. The rebuild counted each partition at its own run's
43.43 mW through the configuration, where R11b took it from the partition's
whole run.

5. Release run
==============

The first release run, R14a, ran ``make signoff`` on a clean clone of
commit c63b16d from 19:19 and was stopped at 20:12 with three steps failed.
The grade's partition had signed off (SIGNOFF PASS chase_dec_1100, 29
passed), and its layouts and those of the product equalled the runs
before it. Two top-level sign-off runs, ``sdfec`` and ``sdfec_1100``, were
killed when three of them ran side by side at the command's default cores,
each holding about 6 GB in its main process besides its tool sessions::

  Out of memory: Killed process 1286 (python3) total-vm:10130220kB, anon-rss:6442592kB
  make[2]: *** [tools/flow_top.mk:236: signoff-sdfec] Killed

The grade's four-state run, the bench's core_reset run at 0.909 ns, gave
12 mismatches (``latency 18 to 20 cycles``, ``readout word 0 is 0006,
expected 0000``). The testbench keeps time in ps, so its clock ran at
0.910 ns while it counted cycles by 0.909 ns, a cycle of drift in about 900
(review finding G4). At 0.908 ns the same run passes. Each sign-off run now
takes four cores (``SIGNOFF_THREADS``), and the grade's workload and
four-state run take 0.908 ns (commits adfdc96 to 0cf28a5).

The second run, R14b on commit 0cf28a5, was stopped after nine minutes:
the rules of each level and of the ECO expand the sign-off command line
when they are defined, before the Makefile set the cores, and the ECO
partition's sign-off was called with an empty ``-j``. Commit d811149 sets
the cores at the head of the Makefile.

R14 ran ``make signoff`` on a clean clone of commit d811149 into an empty
build folder from 20:22, with the 48 steps of the product and the grade.
Its grade top was built on the product's partition views: the product's
make exports ``PARTITION_VIEW_DIR`` for its own top, and the grade's make
that it calls kept that value. The grade top's GDS therefore held the
product's partition (336,164 cell instances against the grade's 345,198),
and sign-off's LVS failed::

  FAIL  lvs          1 of 3 items passed, 448 s
        fail gds/cells: 1 cells differ between the GDS and the database:
        chase_dec is not drawn as in its library

The grade's own partition was not affected (SIGNOFF PASS chase_dec_1100, 29
passed). Commit b34242c takes the variable out of the grade's make, and in
the same build folder, with the clone moved to that commit, the grade's top
was built again from its floorplan and signed off with ``--record``, its own
checks were run again and the hand-off was written again (run R14g). R14g's
top is byte for byte the top of G3, with the same figures. The following
lines are the verdicts of the six configurations::

  SIGNOFF PASS chase_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chase_dec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sdfec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS chase_dec_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

The following table gives the grade's figures, from the sign-off reports of
R14 (partition) and R14g (top) and the project's checks of R14g.

==========================================  ======================
Figure                                      Grade
==========================================  ======================
setup at SS, partition and top              +47.2 and +64.9 ps
hold at FF, partition and top               +6.7 and +8.1 ps
flat timing, setup at SS and hold at FF     +49.1 and +7.6 ps
top mean clk_core arrival, SS, TT and FF    332.7, 258.3, 218.0 ps
partition insertion delay at SS             169.7 ps
port registers to the mean, sign-off        9.6 and 19.8 ps
power at TT, top                            417.1 mW
power at TT, one partition                  47.5 mW (SRAMs 32.5)
top cells' power at TT                      37.0 mW
static IR drop, top VDD and VSS             0.90% and 0.92%
static IR drop, partition                   0.91%
placed cells, partition and top             25,009 and 37,224
SLVT share, partition and top               0.1% and 8.4%
hold cells at the top, ``in_`` registers    7,211, 3,575
line and branch coverage                    100% at both levels
mutants, top, all and control               28 of 30, 17 of 20
==========================================  ======================

The top's drop of 0.90% on VDD and 0.92% on VSS at 417.1 mW lies between
the 0.79% of release 1.1 scaled to the grade's current (0.87%) and release
1.0's 1.14% scaled the same way (1.25%), within the top's 2.0% share. The
worst node's location was not read.

.. image:: sdfec_1100_layout.png
   :width: 480
   :alt: routed top of the grade, run R14g

6. The product in release 1.2
=============================

The grade changed files that the product reads: each level's constraints,
which now take the period and the partition's outside budget from
variables with the product's values as defaults, the layout's constraints,
the synthesis script, which reads a list of constraint files, the flow's
calls and the ECO script, which takes extra repair options. The following
files of R14 were compared with those of R13 by SHA-256, and each is
byte for byte the same.

===================================  ==============
File                                 SHA-256 prefix
===================================  ==============
``chase_dec/synth/chase_dec.v``      b334b8628ed6
``sdfec/synth/sdfec.v``              3e4d7f1b7177
``chase_dec/final.v``                935f71188174
``chase_dec/final.def``              e370ed40ab82
``sdfec/final.v``                    7c1020046a6a
``sdfec/final.def``                  855a8c97f9d2
``chase_dec_eco/final.v``            d66b97f61ee2
``chase_dec_eco/final.def``          9a4dc7060f57
``sdfec_eco/final.v``                7a450c8512fe
``sdfec_eco/final.def``              87856f7bd95d
===================================  ==============

The sign-off figures that R14 recorded for the four product configurations
(runs/signoff.csv) equal R13's in every row, so the product's figures of
release 1.1 stand for release 1.2.

7. Failed or unchecked
======================

* The grade's partition ends global routing with 49 gcell edges over the
  adjusted capacity by 51 tracks, against 1 edge by 1 track in the product
  (review finding R8). Detailed routing is clean. No attempt was made on
  the grade.
* The grade's top takes 7,211 hold cells, 3,575 of them on the ``in_``
  input registers (1.75 a bit, against 2.10 in the product), by
  ``make hold-cells-1100`` on the top of R14g.
  Its partition takes 1,596 HB delay cells, against 1,517 in the product.
* Both levels of the grade place 237,296 cells (8 x 25,009 and 37,224),
  against about 222,000.
* The testbench's clock runs the grade's workload at 0.910 ns (review
  finding G4). The testbench is locked and was not changed.
* The line-up of section 7.5 holds at placement only (review finding G2).
  No change was made to the trunk.
* A strap at the row ends of the top's edge strips, which would take the
  row-end term out of the IR drop, was not tried.
* The timer warns that ``clk_core`` at 0.909 ns and ``clk_pm`` at 4.0 ns
  have no common period. Every path between them is bounded or cut, and
  sign-off's constrained and crossings checks pass.
* The class report accepts an SDC command written in short (the timer's
  Tcl takes ``set_input_dela`` for ``set_input_delay``) and an SDC line that
  only warns. It reads the constraint files that sign-off's own sdc check
  passes.
* The top's classes of the grade were not reported, since no top class was
  short at 0.909 ns even on the release 1.1 layout.

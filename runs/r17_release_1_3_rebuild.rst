.. ----------------------------------------------------------------------
.. r17_release_1_3_rebuild.rst
.. Release 1.3 built again from its commit
.. ----------------------------------------------------------------------

=======================================================
R17. Release 1.3 built again: R16's figures, completed
=======================================================

Run R17 is one ``make signoff`` of commit 0d71d6b, release 1.3, on a clean
clone into an empty build folder with an empty HOME, 16:24 to 17:45, with
each sign-off run on four cores. R16's build folder (runs/r16_release_1_3.rst)
had not been kept when its machine was replaced, so the layout pictures,
congestion maps, report excerpts and recorded figures of release 1.3, and
the counts that R16 left out, come from this run. It gave every figure that
the R16 record holds, to the digit given there.

1. Result
=========

48 of 48 steps passed::

  SIGNOFF PASS chase_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chase_dec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sdfec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS chase_dec_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  48 passed, 0 failed

The following table sets R17 beside the R16 record. No figure differs.

=====================================  ==============  ==============
Figure                                 R16             R17
=====================================  ==============  ==============
setup at SS, partition / top           +32.0 / +129.9  +32.0 / +129.9
hold at FF, partition / top            +8.5 / +6.6     +8.5 / +6.6
setup at SS, ECO partition / top       +20.6 / +108.6  +20.6 / +108.6
hold at FF, ECO partition / top        +7.9 / +7.1     +7.9 / +7.1
setup at SS, grade partition / top     +51.6 / +96.3   +51.6 / +96.3
hold at FF, grade partition / top      +8.4 / +7.5     +8.4 / +7.5
flat timing, product, setup / hold     +72.7 / +8.5    +72.7 / +8.5
flat timing, ECO, setup / hold         +70.4 / +8.6    +70.4 / +8.6
flat timing, grade, setup / hold       +37.3 / +9.2    +37.3 / +9.2
placed cells, product frozen           225,207         225,207
placed cells, product ECO              228,376         228,376
placed cells, grade                    228,371         228,371
power at TT, product frozen / ECO      377.9 / 382.8   377.9 / 382.8
power at TT, grade                     415.2           415.2
partition global route overflow        25 / 61 edges   25 / 61 edges
delay cells, product / grade           7,898 / 8,124   7,898 / 8,124
=====================================  ==============  ==============

The excerpts in runs/excerpts/ (scripts/signoff_excerpt.py), the recorded
figures in runs/signoff.csv (written by the sign-off runs' ``--record``),
the pictures doc/sdfec_layout.png, runs/chase_dec_layout.png and
runs/sdfec_1100_layout.png (flow/scripts/picture.tcl on the final DEFs) and
the congestion maps runs/r17_congestion_product.png and
runs/r17_congestion_grade.png come from this run. The maps are the flow's
congestion pictures of the partition's global route (flow/scripts/
congestion.tcl), reduced to 660 pixels by ImageMagick (convert -resize
660x -colors 256). They mark 25 overflow edges in the product and 30 in
the grade, whose router's last count is 61 edges: the markers are read
from the router's report after its power recovery, not from its last
repair.

.. image:: r17_congestion_product.png
   :width: 660
   :alt: congestion map of the product's partition, run R17

.. image:: r17_congestion_grade.png
   :width: 660
   :alt: congestion map of the grade's partition, run R17

2. Worst setup by the data each path carries
============================================

Sign-off's worst setup at SS is, at both levels of the product, frozen and
ECO, a functional-mode check on a scan path: ``scan_in[0]`` into
``u_front.u_rx.rx_llr[0]/SI`` in the partition, and the top's
``scan_in[7]`` into ``u_dec7/scan_in[0]``, which the partition's view
carries. The grade's top ends at ``scan_out[2]``. The following table
gives, from sign-off's slack tables of the functional mode at SS, the worst
path that carries data in that mode.

=============  =========================================================  ==========  ==========  ==========
Level          Path                                                       Frozen      ECO         Grade
=============  =========================================================  ==========  ==========  ==========
partition      sign-off's worst, ``scan_in[0]`` to ``rx_llr[0]/SI``       +32.0 ps    +20.6 ps    --
partition      ``rst_core_n`` to ``pipe_valid[5]``, recovery              +48.6 ps    +42.2 ps    --
partition      ``cw_llr[27]`` to ``u_front.u_rx.rx_llr[27]``              +49.6 ps    +36.5 ps    --
partition      ``cw_llr[227]`` to ``u_front.u_rx.rx_llr[227]``            --          --          +51.6 ps
top            sign-off's worst, ``scan_in[7]`` to ``u_dec7/scan_in[0]``  +129.9 ps   +108.6 ps   --
top            ``u_dec3/dec_valid`` to ``u_merge3.out_data[6]``           +147.8 ps   +132.3 ps   --
top            sign-off's worst, ``u_deal2...llr_q[236]`` to              --          --          +96.3 ps
               ``scan_out[2]``
top            ``u_input.second_q[1]`` to ``u_deal3...llr_q[193]``        --          --          +115.4 ps
=============  =========================================================  ==========  ==========  ==========

The R16 record gave its +48.6 ps to ``cw_llr[27]``, which holds +49.6 ps;
the +48.6 ps is the recovery check of ``rst_core_n``. The record was
corrected. The frozen partition's +32.0 ps is under the 40 ps that
section 9.3 of the specification keeps, since section 9.2 gives the scan
ports the data ports' budgets in the functional mode (design review,
finding W1, and signoff/pending).

3. Hold cells by cause
======================

``make hold-cells-NAME`` with scripts/hold_cells.tcl of commit 0d71d6b, on
sign-off's database and parasitics at FF, for the frozen, ECO and grade
layouts. "hold" counts the cells that a hold repair inserted.

=============  =========  =========  =========  =========  =========  =========
Class          Partition  Partition  Partition  Top        Top        Top
               frozen     ECO        grade      frozen     ECO        grade
=============  =========  =========  =========  =========  =========  =========
port_input     291        291        285        3,192      3,192      3,693
port_output    0          0          0          0          0          15
scan_input     59         59         82         135        135        178
sram_pin       23         23         20         --         --         --
register_data  23         23         67         1,200      1,200      443
logic          15         15         13         65         65         34
mixed          2          2          3          2          2          1
all            413        413        470        4,594      4,594      4,364
hold repairs   390        390        444        4,594      4,594      4,364
=============  =========  =========  =========  =========  =========  =========

The kit update's ECO adds no delay cell at either level, so the product's
ECO design holds 7,898 over both levels as the frozen one does (8 x 413
and 4,594), and its ``in_`` registers take 3,192 cells for 2,051 ends
(1.56 a bit). The minimum hold slack of each class differs from the
frozen layout's by -0.2 to +0.9 ps. The grade holds 8,124.

The hold cell count at SS lists the ends that have a hold cell and less
than 30 ps of setup. It lists none in the frozen and grade layouts and in
the ECO top. In the ECO partition it lists one::

  Ends with a hold cell and less than 30 ps of setup at SS: 1
    scan_input        20.63 ps   2 cells  u_front.u_rx.rx_llr\[0\]$_DFF_P_/SI

Its two cells are ``hold1804`` and the port buffer ``scan_in_0_buffer``,
which the frozen level's closure ECO resized from BUFx2 to HB1xp67; the
kit update's raised wire capacitance then took 11.4 ps of its setup. The
frozen partition keeps +32.0 ps on the same end. Sign-off's timer reads
+7.2 ps of hold at FF on that end with BUFx2 put back (design review,
finding W1), so neither cell change was needed for the 6 ps.

4. Power by part
================

The following table gives power at TT on the workload by part, from the
sign-off runs' per-instance power (scripts/power_by_part.py). Each SRAM
takes the 2.0 mW of the limits on top of its instance power, and the
level's figure adds eight partitions. Release 1.2's ECO and grade figures
are those of run R15a (runs/r15_hold_cells.rst, section 4), whose layouts
are R13's and R14's. Its frozen figures come from run R17a: the frozen
product of commit b6bd873 built again on this machine with four cores a
layout step, and only the sign-off command's power check run on it
(``--only power``), which gave 43.312 mW for the partition and 378.69 mW
for the level, R13's recorded figures.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Part, mW at TT                             1.2 frozen  1.3 frozen  1.2 ECO     1.3 ECO     1.2 grade   1.3 grade
                                           (R17a)      (R17)       (R15a)      (R17)       (R15a)      (R17)
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
partition SRAMs, with 4 x 2.0 mW           30.35       30.35       30.37       30.37       32.53       32.53
partition clock tree and gates             1.96        1.98        1.99        2.02        2.28        2.25
partition hold cells                       0.14        0.08        0.14        0.08        0.17        0.09
partition other logic and registers        10.86       10.95       11.31       11.40       12.53       12.63
partition, sign-off figure                 43.31       43.37       43.81       43.87       47.51       47.51
top clock tree and gates                   3.82        3.83        3.90        3.91        4.18        4.31
top hold cells                             1.31        0.96        1.31        0.97        1.46        0.94
top other logic and registers              27.06       26.21       27.86       26.96       31.31       29.92
level, sign-off figure                     378.69      377.94      383.58      382.77      417.07      415.21
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

In the frozen product the hold cells' own power fell by 0.35 mW at the top
and 0.06 mW in each partition, and the top's other logic by 0.85 mW, while
the partition's other logic rose by 0.09 mW. Over the level the product draws 0.75 mW
less frozen and 0.81 mW less after the ECO, and the grade 1.86 mW less.

5. The stopped attempt of commit a079255
========================================

Before R16 a release run of commit a079255, which barred the delay cells in
synthesis as well as in the layout, was stopped when its own checks failed.
It was not recorded at the time. Run R16a repeats its partition on a clean
clone of a079255, up to the final layout, the floorplan and scan check and
the sign-off command's placement and goals checks. With the delay cells
barred, synthesis maps the partition to 4,085.7 um2 of cells and macros,
and the outline script sizes the core from that area at 48%, so the die
shrinks to 170.640 by 52.920 um. The locked die area fails::

  fail die_area_um2/min: 9030.3 (at least 9044)
  SIGNOFF FAIL chase_dec (not signed off): 1 passed; failed: goals

The floorplan and scan check passed on that layout, since it holds the
utilization, not the outline. Commit 396708d put synthesis back on its list
of R15, and R16 was run on 0d71d6b. That the outline follows synthesis at
all is open (the outline is computed at each build from the synthesized
area, where the specification fixes it at RTL freeze).

6. Not checked, and open
========================

* The frozen partition's setup at SS, +32.0 ps against the 40 ps kept, and
  the hold buffers that the setup repairs insert (design review, findings
  W1 and W2), are open for the next release.
* The ``in_`` registers stay at 1.56 cells a bit in the product and 1.80 in
  the grade, and the partition's global route at 25 and 61 edges.
* Run R17a built only release 1.2's frozen product and ran only the power
  check on it. Its layout was not compared with R13's beyond the power
  figures, which are equal to the digit recorded.
* The measurement V0, which section 9.3 of the specification cites, was not
  repeated (finding W4).

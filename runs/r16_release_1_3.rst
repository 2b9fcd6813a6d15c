.. ----------------------------------------------------------------------
.. r16_release_1_3.rst
.. Release 1.3, second build: delay cells for hold repair only
.. ----------------------------------------------------------------------

==========================================================
R16. Release 1.3: delay cells for hold repair only
==========================================================

Run R16 is one ``make signoff`` of commit 0d71d6b on a clean clone into an
empty build folder with an empty HOME, 09:13 to 10:55, with each sign-off
run on four cores. It replaces run R15 (commit 0ee44d3,
runs/r15_hold_cells.rst) as the build of release 1.3. Against R15 the
layout bars the delay cells (HB1xp67 to HB4xp67) outside the hold repairs,
which free them for their own step after a setup repair with buffers
(flow/dont_use.mk, flow/scripts/delay_cells.tcl), and the own checks that
extract in OpenROAD give the cut layers their resistance
(flow/scripts/via_resistance.tcl). Synthesis keeps its list of R15: with
the delay cells barred there too, a first release attempt of commit
a079255 shrank the partition's outline from 170.910 to 170.640 um and
failed its own checks, and was stopped.

1. Result
=========

48 of 48 steps passed::

  SIGNOFF PASS chase_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chase_dec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sdfec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS chase_dec_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=====================================  ==============  ==============
Figure                                 R15             R16
=====================================  ==============  ==============
setup at SS, partition / top           +60.7 / +163.6  +32.0 / +129.9
hold at FF, partition / top            +7.8 / +4.5     +8.5 / +6.6
setup at SS, ECO partition / top       +57.3 / +141.1  +20.6 / +108.6
hold at FF, ECO partition / top        +7.8 / +5.1     +7.9 / +7.1
setup at SS, grade partition / top     +31.2 / +99.0   +51.6 / +96.3
hold at FF, grade partition / top      +7.4 / +8.1     +8.4 / +7.5
flat timing, product, setup / hold     +82.5 / +9.1    +72.7 / +8.5
flat timing, ECO, setup / hold         +73.9 / +9.3    +70.4 / +8.6
flat timing, grade, setup / hold       +28.9 / +9.1    +37.3 / +9.2
placed cells, product frozen           224,821         225,207
placed cells, product ECO              227,990         228,376
placed cells, grade                    229,487         228,371
power at TT, product frozen / ECO      377.8 / 382.6   377.9 / 382.8
power at TT, grade                     415.8           415.2
partition global route overflow        12 / 38 edges   25 / 61 edges
=====================================  ==============  ==============

Slacks are sign-off's in ps, the worst of both modes; flat figures come
from the project's flat timing check. Placed cells count eight partitions
and the top from the target check. The overflow is the global router's
last count, product and grade.

The worst setup of the product's partition, frozen (+32.0 ps) and ECO
(+20.6 ps), is the functional-mode check of ``scan_in[0]`` into
``u_front.u_rx.rx_llr[0]/SI``. That path carries data only in shift mode,
where it keeps +7,732 ps. The closure ECO's hold repair resized the port
buffer ``scan_in_0_buffer`` from BUFx2 to HB1xp67 (114 ps at SS on its
wire). The worst path that carries data in the functional mode keeps
+48.6 ps frozen, the recovery check of ``rst_core_n`` at ``pipe_valid[5]``
(``cw_llr[27]`` to ``rx_llr[27]`` keeps +49.6 ps), and +36.5 ps after the
ECO, on ``cw_llr[27]`` to ``rx_llr[27]``. Section 9.2 of the specification
gives the scan ports the data ports' budgets in the functional mode and no
exception removes the path, so the 40 ps of setup that section 9.3 keeps
applies to it and is missed (design review, finding W1).

2. Hold cells by cause
======================

``make hold-cells-NAME`` with scripts/hold_cells.tcl of commit 0d71d6b,
at FF on sign-off's database and parasitics. "hold" counts the cells that
a hold repair inserted.

=============  =========  =========  =========  ========  ==========  =========
Class          R15 part.  R16 part.  R15 top    R16 top   R16 grade   R16 grade
               cells      cells      cells      cells     partition   top
=============  =========  =========  =========  ========  ==========  =========
port_input     448        291        3,828      3,192     285         3,693
port_output    112        0          1          0         0           15
scan_input     60         59         269        135       82          178
partition_pin  --         --         431        0         --          0
sram_pin       30         23         --         --        20          --
register_data  62         23         93         1,200     67          443
scan_enable    4          0          --         --        0           --
logic          66         15         426        65        13          34
mixed          5          2          23         2         3           1
all            787        413        5,071      4,594     470         4,364
hold repairs   417        390        4,032      4,594     444         4,364
=============  =========  =========  =========  ========  ==========  =========

Over both levels the product's frozen layout holds 7,898 delay cells and
hold buffers (8 x 413 and 4,594), 7,714 from hold repairs, against 11,367
in R15 and 20,290 in release 1.2; the target of 10,133 is met. The grade
holds 8,124 (8 x 470 and 4,364) against 12,779 and 20,043; the target of
9,990 is met. The ``in_`` registers take 3,192 cells for 2,051 ends (1.56
a bit) in the product and 3,693 in the grade, against one a bit: this row
stays open. No end with a hold cell keeps less than 30 ps of setup at SS
in the frozen partition and top or the grade's (the SS counts).

The top's register data class rose from 93 to 1,200 cells (``u_deal2``
244, ``u_deal0`` 142, ``u_merge3`` 121, ``u_merge1`` 108): with the delay
cells barred, the buffers of the design repair no longer give that hold
for free, and the repairs put it on the deal and merge registers. On the
merge registers most of these cells were found later to be hold buffers
that the setup repair after global route inserts (560 of 796), which
sign-off's 6 ps does not need (design review, finding W2). Its raw
slack is -2.3 ps at worst and +14.1 ps at the median, so most of these
cells sit on ends that the repair's margin, not sign-off's 6 ps, asked
for.

3. Not checked, and open
========================

R16's build folder was not kept. The items below that this run left out
were taken from run R17, the same commit built again with the same
figures (runs/r17_release_1_3_rebuild.rst).

* The ECO layouts' hold cell counts and the ECO partition's SS list were
  not made from this run (R17, section 3: the ECO partition lists
  ``rx_llr[0]/SI`` at +20.6 ps, with ``hold1804`` and the resized port
  buffer).
* Power by part was not tabulated from this run (R17, section 4).
* The layout pictures, congestion maps and excerpts were not made from
  this run (R17, section 1).
* The ``in_`` registers stay at 1.56 cells a bit (signoff/pending), and
  the partition's global route overflow rose to 25 and 61 edges.
* The change of commits 2812d7c to 0d71d6b (delay cells for the hold
  repairs only, the cut layers' resistance in OpenROAD's extraction for
  the own checks) had no design review of its own before this run. It
  was reviewed afterwards (doc/design_review.rst, section 8).

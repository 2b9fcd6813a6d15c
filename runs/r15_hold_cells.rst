.. ----------------------------------------------------------------------
.. r15_hold_cells.rst
.. Release 1.3: hold cells taken out at their cause
.. ----------------------------------------------------------------------

==================================================
R15. Release 1.3: hold cells taken out at their cause
==================================================

Release 1.2 places 233,428 cells in the product against the 222,000 of the
plan, and the difference is nearly all delay cells. This record counts them
by the end that each serves on the release 1.2 layouts, gives the runs that
took them out at their cause (H1 to H8), and the release run R15 of commit
0ee44d3, which built and signed off the product, its ECO and the grade in
one ``make signoff``.

1. Count by cause
=================

Run R15a is one ``make signoff`` of commit b6bd873 (release 1.2 with its
fixes) on a clean clone into an empty build folder, 01:58 to 03:28, 48 of
48 steps passed, and every sign-off verdict PASS. Its layouts are byte for
byte those of R13 and R14. ``make hold-cells-NAME`` (scripts/hold_cells.tcl)
follows each delay cell (HB1xp67 to HB4xp67) and each hold buffer through
further such cells and buffers to the pins that it serves, classes the
pin, and times it for hold at FF on sign-off's database and parasitics. The
"hold" column counts the cells that a hold repair inserted, by name. The
rest are buffers of the design and setup repairs and of the ports, which
take HB1xp67 as their smallest buffer and were counted as hold cells in
release 1.1. Launch and capture are clock arrivals with their derates, for
a port the reference register's, and "unshared" is the part of the two
clock paths after their last common pin. Raw slack is the slack with the
delay of the hold cells on the path taken out. The following tables give
the partition and the top.

Partition, run R15a, FF, times in ps:

=============  =====  ====  ====  ======  =======  ========  =============  =============
Class          Cells  Hold  Ends  Launch  Capture  Unshared  Raw slack      Slack
                                                             min / median   min / median
=============  =====  ====  ====  ======  =======  ========  =============  =============
port_input     537    281   326   98.4    113.9    171.4     -30.9 / -26.6  9.1 / 16.7
port_output    131    0     131   100.0   98.4     66.6      28.6 / 31.2    56.5 / 59.0
scan_input     479    476   437   99.6    118.4    126.3     -34.9 / 5.3    10.4 / 21.9
sram_pin       33     29    33    95.5    102.1    155.3     -10.7 / -1.2   36.6 / 46.6
register_data  183    181   158   98.2    118.2    153.0     -4.0 / 10.3    18.2 / 29.0
scan_enable    17     15    494   98.4    113.6    134.8     -4.4 / 82.0    163.4 / 234.0
logic          101    33    583   98.7    118.0    167.3     -11.4 / 108.3  12.6 / 166.3
mixed          39     32    0     --      --       --        --             --
=============  =====  ====  ====  ======  =======  ========  =============  =============

Top, run R15a, FF, times in ps:

=============  =====  ====  ====  ======  =======  ========  =============  =============
Class          Cells  Hold  Ends  Launch  Capture  Unshared  Raw slack      Slack
                                                             min / median   min / median
=============  =====  ====  ====  ======  =======  ========  =============  =============
port_input     4308   4308  2051  212.3   239.5    128.5     -44.8 / -34.9  12.2 / 22.6
port_output    1      0     1     218.3   212.3    268.8     134.6 / 134.6  148.5 / 148.5
scan_input     2231   2163  2302  211.6   242.3    126.2     -18.6 / 6.8    11.0 / 23.6
partition_pin  397    0     315   213.2   133.6    325.7     32.6 / 182.5   47.4 / 206.8
register_data  581    539   596   162.1   243.9    248.1     1.3 / 38.2     14.8 / 63.1
logic          471    85    1101  182.2   235.2    203.0     -1.2 / 47.7    16.0 / 73.4
mixed          141    115   0     --      --       --        --             --
=============  =====  ====  ====  ======  =======  ========  =============  =============

Over both levels the product's frozen layout holds 20,290 such cells
(8 x 1,520 and 8,130), 15,586 of them from hold repairs. The ECO layouts
count the same. The grade's hold 20,043 (8 x 1,604 and 7,211), 15,418 from
hold repairs. At SS every class keeps more raw slack than at FF except the
port inputs, which need their delay at both corners (partition -25.4 ps,
top -27.2 ps at the median). The partition's pin classes at the top
(397 cells) and its port outputs (131) are buffers of the design repair
and the port buffering, not hold cells.

The classes show four causes.

* Scan inputs. Chains are stitched by location at placement, before the
  clock tree, so neighbours hang on different leaves or gate copies and
  share about 126 ps of their clock paths less than neighbours on one net
  would. 476 hold cells a partition and 2,163 at the top serve scan inputs.
* The repair after global route. On the global route's estimate the top
  found 1,732 hold misses after the tree's repair had met all, and took
  1,764 cells. In the partition it found 13 and took 320. On sign-off's
  timer most of the ends that they serve keep more than the 6 ps needed
  without them (raw slack of the top's register data ends: median +38.2 ps).
* ``scan_en`` in the partition's flow. Its delay counted from the clock's
  edge at the port, about 110 ps before the registers' clock at FF, and
  its 494 scan enable pins took cells on paths that sign-off never times,
  since it holds ``scan_en`` constant in both modes.
* Port inputs. The ``in_`` registers (2.10 cells a bit) and the partition's
  receive registers behind ``cw_`` need their delay: raw slack -34.9 ps
  (median) at the ``in_`` registers and -26.6 ps at the receive registers.

The flow's estimate on M5 read the top's registers 49 to 57 ps later than
extraction and the partitions' clock pins 9 ps later. It and sign-off
differ little at the partition's ends (a median of 0 ps by class, sign-off
lower by 2.6 to 6.7 ps at the tenth percentile on register, port and SRAM
ends) and at the ``in_`` registers (+2.6 ps at the median, -0.8 ps at the
tenth percentile), from ``make hold-cells-NAME``'s two FF counts.

2. Runs
=======

Each run rebuilt both levels of the product from its floorplan at 8 cores
and was timed with ``signoff run --only timing``. Cells are those of the
tables of section 1 on the flow's own extraction at FF, for one partition
and the top.

====  ==============================================  =========  =========  ============  ============
Run   Change                                          Partition  Top        Partition     Top
                                                      cells      cells      setup, hold   setup, hold
====  ==============================================  =========  =========  ============  ============
R15a  release 1.2, as built                           1,520      8,130      +75.7, +7.1   +172.6, +8.3
H1    chains by clock net after the tree, scan_en     1,087      6,148      +72.8, +4.3   --
      from the mean arrival in the partition's flow
H2    H1, partition's receive registers one stage     1,465      --         +38.2, +5.5   --
      earlier in the tree (not kept)
H3    H1, top's ``in_`` registers one stage earlier   --         9,186      --            --
      (not kept)
H4    H1, scan inputs take 4 ps more hold in the      --         --         +74.2, +3.8   --
      flow
H5    H4, closure ECO at both levels of the product   --         --         +66.4, +6.5   +87.6, +9.5
H6    H5, 15 ps of minimum delay at the ``cw_`` pins  1,154      --         --            --
      (not kept)
H7    H5, setup alone at global route                 767        5,092      +62.0, +6.4   +172.4, +3.2
H8    H7, top's repairs price clock wires on M7,      778        4,990      +60.7, +7.7   +179.6, +9.5
      closure ECO at 8 ps and 10 ps
====  ==============================================  =========  =========  ============  ============

Slacks are sign-off's in ps, setup at SS and hold at FF. A dash means that
the figure was not taken. R15a's level figures are its sign-off runs'.

H1 ordered each chain by clock net once the tree stood
(flow/scripts/scan_reorder.tcl). Neighbours on different clock nets fell
from 1,677 to 219 in the partition and from 3,496 to 258 at the top, the
scan wiring from 6,819 to 6,145 um and from 29,955 to 16,401 um, and the
top lost 448 buffers that served a scan input alone. The scan shift
simulation passed on all 4 and 9 chains. Sign-off read the partition's
hold at +4.3 ps on ``scan_in[3]`` into the chain's first flip-flop, an end
that the reorder keeps in place.

H2 and H3 tried an earlier clock branch for the port registers
(flow/scripts/early_clock.tcl). In the partition the receive registers'
twelve gate copies moved onto the net above their leaf. Their clock pins
and a long wire to the west edge loaded an upper net of the tree, the
mean arrival rose by 11 ps at FF, and sign-off read setup +38.2 ps, hold
+5.5 ps and a port register 66.8 ps before the mean at SS (50 ps allowed).
At the top the 28 leaf buffers of the ``in_`` registers moved one level up.
The registers came 34.6 ps before the mean at SS and others 33.4 ps after
it at FF, beyond the tree's 30 ps target, and the top took 9,186 cells:
5,102 at the ``in_`` registers and 2,286 at the deal registers behind
them, whose hold the earlier launch took away. Neither was kept. This was
the third attempt at the ``in_`` registers.

H4 gave the partition's scan inputs the codeword inputs' 4 ps of extra
flow hold. The head of chain 3 still signed off at +3.8 ps. Its port
buffer (HB1xp67) drives a long wire, which the flow's estimate read at
51 ps and extraction at 35 ps at FF, so the flow had +22 ps there. H5 ran
the grade's closure ECO on the product's routed levels too, on extracted
wires with the installed kit's rules; it added 2 hold cells in the
partition and none at the top.

H6 gave the codeword inputs a minimum delay of 15 ps outside, leaving the
rest to the top. The partition's cells on its port inputs rose from 480
to 561: the need that was left still took the repair's smallest delay
cell, HB1xp67, once or twice a bit. Flat timing of H5 read at least
28.4 ps of hold at FF on the paths into the partitions and 45.1 ps on the
paths out of them. The budget stays at 0 ps (specification, section 9.2).

H7 made the repair after global route a setup repair. The partition's
cells fell from 1,087 to 767 and the top's from 6,148 to 5,092, and the
top's setup came back to +172.4 ps. The top's hold fell to +3.2 ps at
sign-off on ``u_input.llr_q[1360]``, which the flow's extraction read at
+5.7 ps. The closure ECO had read the top's worst end at +7.5 ps and
repaired nothing at its 7 ps margin. H8 raised the closure margins
to 8 ps and 10 ps and priced the top's clock wires on M7 for the line-up
and the repairs, whose estimate read the register tree 12 ps later than
extraction and the partitions' pins as extracted. The line-up then put no
delay buffer on either side, where it had put one on the register tree.

The grade of H8's commit, built with the old closure margin of 7 ps,
signed off its partition at +49.8 ps of setup and +5.1 ps of hold and its
top at +49.9 and +7.0 ps. The review of section 3 showed that the
partition's closure margin did not cover the distance between the ECO's
extraction and sign-off's, and the partition's margin became 9 ps for the
release run.

3. Review
=========

The revised sections 7.5, 9, 10 and 13 of the specification were reviewed
before the release run on H8's layouts (doc/design_review.rst, section 7).
Two findings were high: the closure margins do not cover the 5.0 to 6.7 ps
by which sign-off reads 29 ``in_`` registers of one tree branch below the
ECO's extraction (V1), and the grade's closure margin of 7 ps could not
give 6 ps (V2). The partition's margin became 9 ps, and the top's hold is
read from sign-off for each release. The line-up target now holds at
placement, and after routing the partitions come 4 to 10 ps after the top's
mean at FF (V3).

4. Release run
==============

Run R15 is one ``make signoff`` of commit 0ee44d3 on a clean clone into an
empty build folder with an empty HOME, 04:24 to 05:58, with each sign-off
run on four cores. It rebuilt both levels of the product from the RTL to
GDS, applied the kit update's ECO to both, built the grade, signed off the
six configurations with ``--record`` and ran the project's checks. It passed
48 of 48 steps::

  SIGNOFF PASS chase_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS chase_dec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sdfec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS chase_dec_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdfec_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare in a clone outside the project's
folder, in R15 as in R15a. The following tables give the cells by class
before and after, at FF on sign-off's database and parasitics, for the
product's frozen partition and top.

=============  ==========  =========  =========  ========
Class          R15a cells  R15a hold  R15 cells  R15 hold
=============  ==========  =========  =========  ========
port_input            537        281        448       266
port_output           131          0        112         0
scan_input            479        476         60        55
sram_pin               33         29         30        26
register_data         183        181         62        60
scan_enable            17         15          4         0
logic                 101         33         66        10
mixed                  39         32          5         0
all                 1,520      1,047        787       417
=============  ==========  =========  =========  ========

=============  ==========  =========  =========  ========
Class          R15a cells  R15a hold  R15 cells  R15 hold
=============  ==========  =========  =========  ========
port_input          4,308      4,308      3,828     3,828
port_output             1          0          1         0
scan_input          2,231      2,163        269       154
partition_pin         397          0        431         0
register_data         581        539         93        50
logic                 471         85        426         0
mixed                 141        115         23         0
all                 8,130      7,210      5,071     4,032
=============  ==========  =========  =========  ========

The following table gives the totals of every layout.

===========================  ==============  ==============  ==============  ==============
Layout                       R15a cells      R15a hold       R15 cells       R15 hold
===========================  ==============  ==============  ==============  ==============
product frozen, partition    1,520           1,047           787             417
product frozen, top          8,130           7,210           5,071           4,032
product frozen, both levels  20,290          15,586          11,367          7,368
product ECO, both levels     20,290          15,586          11,367          7,368
grade, partition             1,604           1,136           957             462
grade, top                   7,211           6,330           5,123           4,095
grade, both levels           20,043          15,418          12,779          7,791
===========================  ==============  ==============  ==============  ==============

The ``in_`` registers take 3,828 cells for 2,051 ends in the product
(1.87 a bit, from 2.10) and 3,784 in the grade (1.85 a bit, from 1.74).
Their raw slack is -39.7 ps at the median at FF, and one HB4xp67 gives
about 44 ps.

The following table gives the figures of R15 against R15a.

=====================================  ==============  ==============  ==============
Figure                                 R15a            R15             Target
=====================================  ==============  ==============  ==============
setup at SS, partition / top           +75.7 / +172.6  +60.7 / +163.6  40 ps kept
hold at FF, partition / top            +7.1 / +8.3     +7.8 / +4.5     6 ps kept
setup at SS, ECO partition / top       +27.1 / +145.4  +57.3 / +141.1  0 ps
hold at FF, ECO partition / top        +7.6 / +8.8     +7.8 / +5.1     6 ps kept
setup at SS, grade partition / top     +47.2 / +64.9   +31.2 / +99.0   0 ps
hold at FF, grade partition / top      +6.7 / +8.1     +7.4 / +8.1     6 ps kept
flat timing, product, setup / hold     +71.6 / +7.1    +82.5 / +9.1    0 / 6 ps
flat timing, ECO, setup / hold         +14.3 / +7.3    +73.9 / +9.3    0 / 6 ps
flat timing, grade, setup / hold       +49.1 / +7.6    +28.9 / +9.1    0 / 6 ps
placed cells, product frozen           233,428         224,821         222,000, 5%
placed cells, product ECO              236,597         227,990         --
placed cells, grade                    237,296         229,487         --
power at TT, product frozen / ECO      378.7 / 383.6   377.8 / 382.6   --
power at TT, grade                     417.1           415.8           --
static IR drop, top, product / grade   0.84% / 0.92%   0.77% / 0.98%   2.0%
SLVT, top, product / grade             8.8% / 8.4%     9.3% / 9.0%     25%
partition global route overflow        1 / 47 edges    12 / 38 edges   none
=====================================  ==============  ==============  ==============

Slacks are in ps from sign-off, the flat figures from the project's flat
timing check on the flow's extraction. R15a's product and grade figures
equal those of R13 and R14, R15a's flat figures are R13's and R14's. The
overflow is the global router's count of gcell edges after its last
repair, product and grade.

The product's top signs off at +4.5 ps of hold at FF and its ECO at
+5.1 ps, under the 6 ps kept, on data paths from the ``in_`` registers to
the deal registers behind them (``u_input.llr_q[404]`` to
``u_deal0.hold_q[148]``, an inverter between them and no hold cell). The
closure ECO read these ends above its 10 ps margin on its extraction, and
the flat timing check, which reads the flow's extraction, at +9.1 ps. This
is finding V1 of the review: sign-off's extraction reads this branch of the
register tree several ps apart from the flow's. The layouts pass sign-off,
whose own uncertainty of 8 ps is in the figure, and the 6 ps is open
(signoff/pending).

Power at TT falls by 1 mW in the product and 1.3 mW in the grade. The
following table gives it by part, from the sign-off runs' per-instance
power (scripts/power_by_part.py); each SRAM takes the 2.0 mW of the
limits on top of its instance power, and the top's figure adds eight
partitions.

=========================================  ==========  ==========  ==========  ==========
Part, mW at TT                             ECO R15a    ECO R15     grade R15a  grade R15
=========================================  ==========  ==========  ==========  ==========
partition SRAMs, with 4 x 2.0 mW           30.37       30.36       32.53       32.53
partition clock tree and gates             1.99        1.99        2.28        2.28
partition hold cells                       0.14        0.08        0.17        0.09
partition other logic and registers        11.31       11.35       12.53       12.55
partition, sign-off figure                 43.81       43.79       47.51       47.46
top clock tree and gates                   3.90        4.07        4.18        4.58
top hold cells                             1.31        0.75        1.46        0.84
top other logic and registers              27.86       27.46       31.31       30.67
level, sign-off figure                     383.58      382.58      417.07      415.75
=========================================  ==========  ==========  ==========  ==========

No hold cell stands on an end that keeps less than 30 ps of setup at SS:
the worst setup of each level is 31.2 ps or more. The grade's partition
is the nearest, on ``cw_valid`` to ``u_front.u_rx.rx_start`` through two
HB1xp67 hold cells (+31.2 ps, from +47.2 ps in R15a).

5. Not checked, and open
========================

* The product's top holds +4.5 ps and its ECO +5.1 ps at FF at sign-off,
  under the 6 ps kept (section 4, review finding V1). Selecting the closure
  ECO's ends from sign-off's own timing, and the cause of the distance
  between the two extractions on that branch, are open.
* The flat timing check reads the flow's extraction, so it did not see the
  top's +4.5 ps. It holds 6 ps on its own parasitics only.
* The delay cells over both levels are 11,367 in the product and 12,779 in
  the grade, against targets of 10,133 and 9,990. The ``in_`` registers
  take 1.87 cells a bit against one, after the third attempt (run H3).
* The partition's global route ends with 12 edges over capacity, against
  1 in R15a, since the repair after global route no longer reroutes the
  nets on them. Detailed routing is clean.
* The placement-estimate counts of ``make hold-cells-NAME`` price the top's
  clock wires on M5, where the top's repairs now take M7, and the ECO
  layouts' estimate uses the installed kit's wire RC.
* The partition's layout picture (runs/chase_dec_layout.png) was not made
  again.
* The counts of this record were made with scripts/hold_cells.tcl of
  commit 6ff1e0b. The release commit's version names the top's ``in_``
  delay cells only without the number that the repair appends, so its
  "hold" column misses them; the "cells" column is the same.


.. ----------------------------------------------------------------------
.. r10_eco.rst
.. Kit update taken by ECO at both levels
.. ----------------------------------------------------------------------

===========================================
R10. Kit update taken by ECO at both levels
===========================================

The late kit update bars XOR2xp5, XNOR2xp5 and MAJIxp5 in every Vt and
raises the wire capacitance per unit length by 12% on M1 to M3 and by 8% on
M4 to M7. It was taken by the ECO stage (``make eco-chase_dec``,
``views-chase_dec_eco``, ``eco-sdfec``) on the frozen routed databases of
commit 07c0e46, first on the partition and then on the top with the ECO
partition's views. Run E1 is the partition's ECO and run E2 the top's. The
updated layer RC, extraction rules and don't-use list were those written by
the kit update (``make kit-update``) as then drafted, and so were the sign-off
configurations signoff/chase_dec_eco.toml and signoff/sdfec_eco.toml. Both
were committed afterwards, and were not compared with the drafts. The
closing run repeats the ECO from the committed files on the frozen databases
of that run (runs/r11_closure.rst).

1. Method
=========

The stage reads the frozen final database and its constraints, extracts it
with the updated rules and reports it, then removes the fill cells. Barred
cells are found by master name. XOR2xp5 and XNOR2xp5 become XOR2x2 and
XNOR2x2 of the same Vt, which have the same pins and the same input
capacitance. MAJIxp5 has no allowed cell of its function, so each one
becomes MAJx2 of the same Vt driving an INVx1, and the inverter keeps the
old output net. Only one of the 396 MAJIxp5 of the partition drove
inverters alone, so no inverter was absorbed.

Every cell that kept its master is locked while the legalizer places the
new cells, and released after it. The wires of every net whose pins
changed or whose cells moved are removed, and the router takes them up
again by incremental global and detailed routing. The layout is then
extracted with the updated rules, and rounds of setup and hold repair
follow only while the worst slack is below the stage's margins (10 ps of
setup, and 6 ps of hold in the partition and 2 ps at the top in these runs;
the top's margin was raised to 6 ps once the frozen top kept 10 ps of hold
in its own flow). Fill cells
and the supply connections are put back, and the flow's report and GDS
steps write the final database, netlist, SPEF and merged GDS.

2. Barred cells
===============

The following table gives the barred cells of the frozen netlists, which the
stage counted by master name, and of the ECO netlists. No L or SL cell
other than those listed was present.

==========================  ==========  ==========  ==========  ==========
Cell                        Partition   Partition   Top         Top
                            frozen      ECO         frozen      ECO
==========================  ==========  ==========  ==========  ==========
XOR2xp5_ASAP7_75t_R         221         0           16          0
XNOR2xp5_ASAP7_75t_R        718         0           4           0
MAJIxp5_ASAP7_75t_R         394         0           0           0
MAJIxp5_ASAP7_75t_L         2           0           0           0
MAJIxp5_ASAP7_75t_SL        0           0           1           0
==========================  ==========  ==========  ==========  ==========

The partition's logic cells rose from 22,610 to 23,006 (one inverter for
each MAJIxp5), and its cell area from 4,425 to 4,482 um2. The top gained
one cell.

3. Timing
=========

The following table gives the worst setup slack at SS and hold slack at FF
under the updated capacitance. The stage's own figures come from its
extraction with the updated rules after each step, and the sign-off figures
from ``signoff run signoff/LEVEL_eco.toml --only timing``. The frozen rows
are the frozen databases read under the updated kit, and the top's frozen
row uses the ECO partition's views.

========================================  ================  ================
Step                                      Partition (E1)    Top (E2)
========================================  ================  ================
frozen, stage's extraction                +71.3 / +6.1 ps   +47.9 / +3.4 ps
after the swap, stage's extraction        +70.2 / +6.3 ps   +48.9 / +3.4 ps
after repair                              no round needed   no round needed
ECO, sign-off timing checks               +68.1 / +5.5 ps   +69.1 / +4.7 ps
========================================  ================  ================

Both levels met the stage's margins after the swap, so the repair added no
buffer and resized no cell. The 40 ps of setup slack that the frozen design
kept for the update were not needed. The frozen partition's own sign-off
run of the same database read +69.7 ps of setup and +3.8 ps of hold with
the installed kit's capacitance. The sign-off timing checks of both ECO
levels passed (slack, electrical, parasitics, clocks, constrained,
exceptions, sdc and corners).

At the top the stage's figure is 21 ps worse than sign-off's on the same
path, from ``u_dec1/dec_valid`` into the merge register
``u_merge1.out_data[38]``. The data arrives at 1,287.9 ps in both, but the
stage's timer has the capturing clock 20 ps earlier at the register (1,378.6
against 1,398.7 ps, through the merge's clock gate). Why the two timers
differ on that clock branch was not traced. The stage's own figures for
the top at the installed kit, on the frozen views, were +63.4 ps and
+1.4 ps, so the update cost the top about 11 ps of setup in that timer and
the ECO partition's views another 4 ps.

The repair rounds themselves were run once on the partition with margins
that it cannot meet (80 ps of setup and 10 ps of hold). Two rounds resized
547 cells and added 24 buffers and 931 hold cells, setup rose from +70.2 to
+76.7 ps, hold stayed at +6.2 ps, and the second round ended the repair for
gaining under 0.5 ps. No barred cell was chosen. That layout was discarded.

4. Equivalence
==============

Each ECO netlist was proved against the frozen final netlist register by
register, with the scan chains in both (``make equiv-eco-LEVEL``). At the
top the partitions are boxes compared at their pins. The following table
gives the verdicts.

=================================================  ==============  =======
Proof                                              Verdict         Time
=================================================  ==============  =======
partition ECO against frozen partition             equivalent      8 s
top ECO against frozen top                         equivalent      16 s
partition ECO with its first XOR2x2 made XNOR2x2   not equivalent  10 s
=================================================  ==============  =======

5. Sign-off of the partition
============================

A whole run of ``signoff run signoff/chase_dec_eco.toml`` on the ECO
partition (run E1S, 34 minutes) passed 29 checks, among them equiv against
the frozen netlist, frozen (ports, pins, pin order, outline), placement,
macros, routing, drc, lvs, power and ir, and failed only record::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for chase_dec_eco: run once with --record, and commit it
    SIGNOFF FAIL chase_dec_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The following table compares its figures with the frozen partition's own
whole run on the same frozen database, whose IR and skew figures were not
kept.

=========================  ==============  ==============
Figure                     frozen          E1S
=========================  ==============  ==============
setup slack, SS            +69.7 ps        +68.1 ps
hold slack, FF             +3.8 ps         +5.5 ps
cell area                  3,442.4 um2     3,498.6 um2
wire length                171,280 um      172,461 um
power                      43.8 mW         44.3 mW
static IR drop             not read        0.73%
port registers to mean     not read        6.2 ps
=========================  ==============  ==============

The frozen run read the installed kit's capacitance, and E1S the updated
one.

6. Layout kept
==============

The DEF of each ECO level was compared with the frozen one. The die area,
the PINS section and the placement and orientation of the four SRAMs in the
partition and of the eight partitions at the top are identical. No cell
that kept its master moved. In the partition the legalizer moved the new
cells by 2.3 um at most, and 3,539 nets were routed again. At the top 65
nets were routed again. Detailed routing ended with no violation at either
level.

7. Run times
============

The following table gives the run times on 8 threads. The stages were
timed from a build folder holding only the frozen databases and the kit
update's files, before the net names of section 8 were changed, and the
sign-off runs after it.

===============================  =========
Target                           Time
===============================  =========
``eco-chase_dec``                48 s
``views-chase_dec_eco``          27 s
``eco-sdfec``                    83 s
``equiv-eco-chase_dec``          8 s
``equiv-eco-sdfec``              16 s
``timing-chase_dec_eco``         10.5 min
``timing-sdfec_eco``             24.3 min
``signoff-chase_dec_eco``        34.2 min
===============================  =========

8. Faults found
===============

The first sign-off timing run of the partition failed its parasitics check:
378 of the 396 new majority nets had no or partial parasitics at every
corner. Each new net had the name of its MAJx2 instance, and the SPEF's
``NAME:Y`` then reads as a node of the net, not the pin of the instance.
The nets are now named ``eco_majority_output_N``, and the check passes.

The stage's own checks were each seen to fail once. A don't-use list
without MAJIxp5 stopped it with FLW-1011 on MAJIxp5_ASAP7_75t_L, and a copy
of the script without its supply connection stopped with FLW-1014 on 1,584
supply pins without a net. The equivalence proof refused the netlist with an
inverted XOR, as the table above shows.

9. Open
=======

* The partition's whole run fails only the record check, because
  runs/signoff.csv has no row for chase_dec_eco. It was not run with
  ``--record``, since the sign-off configurations are not in this tree.
* No whole sign-off run was made of the top's ECO, only its timing checks.
* The partition's hold slack at FF is +5.5 ps at sign-off, under the 6 ps
  kept for flat timing across the levels. Flat timing was not run on the
  ECO levels.
* Timing through the SRAMs rests on their typical-only view, so those
  figures are estimates.
* The top's stage report (``final_summary.txt``) prints the slack of the
  first path group, not the worst, and reads +230.2 ps of setup for the
  ECO top.
* The repair has not run on a layout that needed it. It was tried only with
  the unmeetable margins above.

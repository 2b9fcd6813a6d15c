.. ----------------------------------------------------------------------
.. release_notes.rst
.. Releases of the inner decoder and what each changed
.. ----------------------------------------------------------------------

=============
Release notes
=============

Each release is one commit, built from a clone of that commit with ``make
signoff`` into an empty build folder. Its figures come from the release
run named below, whose record is in runs/. The RTL has been frozen since
commit cd9b32b and the outline since commit d430c50 (partition 170.910 by
52.920 um, die 390.852 by 279.180 um), and every release keeps the same
locked limits.

The following table lists the releases.

=======  ===========================  ==============  ==============================================
Release  Commit                       Release run     Configurations signed off
=======  ===========================  ==============  ==============================================
1.3      0d71d6b                      R16 (R17)       product frozen and ECO, 1.1 GHz grade
1.2      d811149, b34242c, 06ab187    R14, R14g       product frozen and ECO, 1.1 GHz grade
1.1      8261803                      R13             product frozen and ECO
1.0      575994b                      R11b            product frozen and ECO
=======  ===========================  ==============  ==============================================

1. Release 1.3
==============

Release 1.3 is commit 0d71d6b (run R16, runs/r16_release_1_3.rst, built
again as run R17 with the same figures, runs/r17_release_1_3_rebuild.rst).
It takes delay cells out at their cause, with the RTL, outline, pins, pin
order and macro placement of release 1.1 and the same locked limits. The
scan chains are ordered by clock net once the clock tree stands, the
partition's scan enable takes its delay from the mean clock arrival like
the other ports, the repair after global route is run for setup, and a
closure ECO on extracted wires closes hold on the product's routed levels
as it did on the grade's (specification, sections 7.5, 9.3 and 10.1). The
delay cells serve the hold repairs only: the layout bars them elsewhere,
while synthesis keeps its list. The own checks that extract in OpenROAD
give the cut layers their resistance.

Over both levels the product holds 7,898 delay cells against 20,290 in
release 1.2, frozen and after the ECO, and the grade 8,124 against 20,043.
Both levels place 225,207 cells (228,376 after the ECO, 228,371 in the
grade). The top signs off at +6.6 ps of hold at FF (+7.1 ps after the ECO,
+7.5 ps in the grade) and the partition at +8.5 ps (+7.9 ps, +8.4 ps).
Power at TT is 377.9 mW, 382.8 mW after the ECO and 415.2 mW in the grade.

A first build of the release, commit 0ee44d3 (run R15,
runs/r15_hold_cells.rst), signed off all six configurations but held the
top at +4.5 ps of hold at FF, under the 6 ps kept, and 11,367 delay cells.
A release attempt of commit a079255, which barred the delay cells in
synthesis too, shrank the partition's outline to 170.640 um, failed the
locked die area and was stopped (run R16a).

Open in release 1.3: the frozen partition's setup at SS of +32.0 ps
against the 40 ps kept, on ``scan_in[0]`` (design review, finding W1);
hold buffers inserted by the setup repairs (finding W2); the ``in_``
registers at 1.56 delay cells a bit (1.80 in the grade); and the
partition's global route at 25 gcell edges over capacity (61 in the
grade).

2. Release 1.2
==============

Release 1.2 is commit d811149 with the fixes of commits b34242c and
06ab187, which keep the grade's make and hand-off from reading the
product's partition views out of the environment (runs R14 and R14g,
runs/r14_grade_1100.rst). It adds the 1.1 GHz grade and leaves the product
as released in 1.1.

The grade runs ``clk_core`` at 0.909 ns, four codewords a cycle or
563 Gb/s of capacity an instance, with the product's RTL, outline, pins
and macro placement. It is built on the updated kit from synthesis on,
with no ECO after it (specification, section 13). ``make GRADE=1100
TARGET``, or ``TARGET-1100``, builds it in build/1100 from the product's
constraints, scripts and settings, with constraints/grade_1100.sdc and
flow/LEVEL/grade_1100.mk for its own values. The product's synthesized
netlists, frozen netlists and DEFs, and ECO netlists of R14 are byte for
byte those of R13.

The grade signed off with +47.2 ps of setup at SS and +6.7 ps of hold at
FF in the partition, +64.9 ps and +8.1 ps at the top, and 417.1 mW at TT.
Its partition's global route ended with 49 gcell edges over capacity. One
later ``make signoff`` of commit b6bd873, which holds release 1.2 with its
fixes, passed 48 of 48 steps with the same figures as R13 and R14 (run
R15a, runs/r15_hold_cells.rst).

3. Release 1.1
==============

Release 1.1 is commit 8261803 (run R13, runs/r13_release_1_1.rst). It
keeps the RTL and outline of release 1.0 and changes the clock structure of
both levels. At the top a trunk of its own clocks the eight partitions'
pins, and one tree clocks the top's registers and clock gates, the two
lined up by delay at FF (specification, section 7.5). In the partition the
clock gates are copied for every 20 registers and the SRAM columns are kept
clear of logic during placement (runs/r12_partition.rst).

It closed two items of release 1.0: the top's hold at FF, +8.3 ps at
sign-off and +7.1 ps in flat timing against the 6 ps kept, and the
specification's clock trunk, now built. The partition's global route came
down from 11 gcell edges over capacity to 1, the top's mean ``clk_core``
arrival at SS from 431.1 to 328.7 ps, and both levels placed 233,428 cells
against 239,471. The ``in_`` registers kept 2.10 delay cells a bit.

4. Release 1.0
==============

Release 1.0 is commit 575994b (run R11b, runs/r11_closure.rst). It was the
first release: both levels rebuilt from the RTL to GDS, the late kit update
taken by ECO on both routed databases, SIGNOFF PASS at all four
configurations (``chase_dec``, ``sdfec`` and their ECO configurations
``chase_dec_eco``, ``sdfec_eco``), and the project's own checks passed on
the frozen and ECO layouts.

It left four items open. Both levels placed 239,471 cells against the
222,000 of the first plan, and the planned size in the specification was
corrected to the placed one. The frozen top held +5.8 ps of hold at FF at
sign-off and +4.8 ps in flat timing, below the 6 ps kept (the ECO top
+7.1 ps and +6.8 ps). The specification's clock trunk had been built and
taken out again. The partition's global route ended with 11 gcell edges
over capacity, with detailed routing clean.

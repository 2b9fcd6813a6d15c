.. ----------------------------------------------------------------------
.. r01_partition_size.rst
.. First placements of the partition and the choice of U
.. ----------------------------------------------------------------------

=========================================
R01. First placements and the choice of U
=========================================

The partition was synthesized and placed at the full size of the design with
U = 7 (run P1) and U = 8 (run P2), with scan cells, clock gates, 5% OCV and
30 ps of setup uncertainty at SS, and ideal clocks. U = 8 ran on a copy of the
tree that differed from P1 only in the parameter. The following table gives
the figures of both runs.

==========================  ===========  ===========
Figure                      P1, U = 7    P2, U = 8
==========================  ===========  ===========
synthesized cells           20,190       21,697
registers                   3,248        3,403
placed cells (taps aside)   21,885       23,287
utilization after placing   53%          53%
worst setup slack at SS     +58.7 ps     +47.8 ps
worst LRP search path       +137.3 ps    +144.8 ps
gcell edges over capacity   25           20
==========================  ===========  ===========

Both runs met the period. The worst register-to-register path of P2 is in
locator stage 1 (``g_unit[7].second_batch`` to ``stage1_discriminant``, 12
cells, +107 ps), and the worst LRP search path (review finding R5) is the
quarter merge, 12 cells at +144.8 ps. The worst slacks overall are the
partition's output budgets to ``scan_out``, which the 0.70 ns outside share
binds.

The plan estimated 26,850 cells a partition at U = 7. The partition came out
at about 20,200, mainly because the LRP search and the lookups took fewer
cells than estimated. With the top at 13,368 synthesized cells, eight
partitions and the top came to about 189,000 placed cells at U = 7 and about
200,000 at U = 8, both before the clock tree and hold repair. U = 8 is the
nearer to the 222,000 the design is sized for, and it also tries all sixteen
subsets of the four LRPs, so U = 8 was set as the default of the RTL, the
model's test and the testbench (commit cd9b32b). The final count is in
r03_partition_signoff.rst and the README.

Not checked in these runs: hold, the clock tree and routing.

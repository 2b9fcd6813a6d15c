.. ----------------------------------------------------------------------
.. r03_partition_signoff.rst
.. Partition clock tree, routing and sign-off
.. ----------------------------------------------------------------------

=============================================
R03. Partition clock tree, route and sign-off
=============================================

The partition was taken from placement through the clock tree, hold repair,
global and detailed routing within M1 to M6, fill and GDS, and the sign-off
command was run on it whole (runs P3 and P4). The first whole run failed on
``ir`` and ``record``. The second, after the fixes below, gave SIGNOFF PASS.
An excerpt of its report is in excerpts/chase_dec_signoff.txt.

Three causes were found and fixed on the way.

The SRAM clock pins load 25 fF each. Hung on a leaf of the register tree,
they slowed that leaf by about 150 ps and the hold repair then added 2,022
buffers. Each SRAM now gets its own buffer beside its clock pins, fed from
the net above the nearest register leaf.

Once the hold-buffer cells were freed from the don't-use list, port buffering
took the smallest of them and setup fell to -61.8 ps. The port buffer is now
named in the flow's settings.

The first sign-off read 1.255% static drop on VDD and 1.12% on VSS, worst at
the SRAM centres, against the partition's 1.0% share. M5 straps at 1.08 um
pitch over the SRAMs, joined to M6, brought it to 0.61% and 0.59%.

The following table gives the figures at each stage of the final run.

=============  ==============================  =======  ===========  ===========
Stage          Cells                           Util.    Setup (SS)   Hold
=============  ==============================  =======  ===========  ===========
placed         23,349                          53%      +43.3 ps     --
clock tree     + 567 buffers, 1,761 hold       55%      +39.4 ps     +6.5 ps
global route   + 791 buffers, 2,049 hold       55%      +43.7 ps     +8.3 ps
routed         0 router violations             55%      +49.1 ps     +7.3 ps
sign-off       25,413 placed                   55.2%    +56.8 ps     +7.2 ps (FF)
=============  ==============================  =======  ===========  ===========

The clock tree arrives at 240, 176 and 140 ps at SS, TT and FF, with 23.9 ps
of skew and port registers within 11.0 ps of the mean. Of the 2,049 hold
buffers about 1,680 repair register-to-register paths (840 of them scan
inputs) and about 186 feed 75 of the 312 timed SRAM inputs, so the plan's
estimate of 1,200 buffers for the SRAMs did not come about.

Still open after these runs:

* The flow's global route reports 64 tracks of overflow (at most 5 on one
  edge, 3.3% of the area over 100%) under and east of SRAM 3, where the 128
  read-data bits of the second pair run east to the lookup register. Detailed
  routing is clean, and OpenROAD's global route of the same placement shows
  none. Design review R8 asks for no overflow, so it is not met. A placement
  density of 0.55 made it worse (219 tracks).
* The SRAM has no GDS in the kit. The merge took it as its LEF pins, and the
  DRC deck left 12,509 markers in 14 rules that stock blocks also break.
* In the ``rtl`` check, 15 of 10,919 compare points rest on random simulation
  rather than proof.

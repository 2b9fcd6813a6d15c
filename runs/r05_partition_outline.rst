.. ----------------------------------------------------------------------
.. r05_partition_outline.rst
.. Partition outline sized with its scan cells
.. ----------------------------------------------------------------------

================================================
R05. Partition outline sized with its scan cells
================================================

The project's target check read the partition's floorplan of run P4 at 51.8%
starting utilization against the specification's 48%. The outline had been
computed from the synthesized netlist, before the flip-flops were swapped
for scan cells, while the specification counts the scan cells. The outline
now counts each flip-flop as its scan twin and each reset flip-flop with its
scan multiplexer (commit d430c50). The same run found the scan port buffers
off the supply nets at placement, which the placement report now refuses.

The partition was rebuilt from synthesis and signed off again (run P5),
which gave SIGNOFF PASS. The record check failed once on the new areas
against runs/signoff.csv and passed after ``--record``. The following table
compares the two sign-off runs.

=========================  ==================  ==================
Figure                     P4                  P5
=========================  ==================  ==================
die                        165.672 x 51.300    170.910 x 52.920
starting utilization       51.8%               47.9%
final utilization          55.2%               51.7%
placed cells               25,413              25,214
setup slack, SS            +56.8 ps            +69.7 ps
hold slack, FF             +7.2 ps             +3.8 ps
port registers to mean     11.0 ps             5.8 ps
static IR drop             0.61%               0.73%
=========================  ==================  ==================

The hold slack at FF is now below the 6 ps that the plan keeps for flat
timing at the top, where hold inside a partition can read a few ps worse.
The flat timing check of the top judges it. An excerpt of the P5 report is
in excerpts/chase_dec_signoff.txt.

.. ----------------------------------------------------------------------
.. r06_top_signoff.rst
.. Top scan, clock tree, routing and sign-off
.. ----------------------------------------------------------------------

=============================================
R06. Top scan, clock tree, route and sign-off
=============================================

The top was taken from placement through scan stitching, the clock tree,
hold repair and routing within M1 to M7 to a GDS merged with the partition's,
and the sign-off command was run on it whole. Run T2 used the views of the
partition of run P4. Run T3 repeated the whole top flow on the views of the
partition of run P5, after the partition's outline had grown (commit
d430c50), and was recorded with ``--record``.

Scan. Placement first failed with 5,944 unconstrained endpoints, because the
top's own flip-flops were on no chain. The top's clk_core flip-flops are now
shared into chains 0 to 7 by location and follow the four chains of their
partition, and the 112 clk_pm flip-flops form chain 8. Putting the top's
flip-flops ahead of the partition's changed the partitions' scan inputs and
failed the ``rtl`` and ``equiv`` comparisons of macro inputs (8 of 2,144), so
the partition's chains come first.

Clock tree. The tree builder with a 20 ps skew bound balances the partition
clock pins against the insertion delay of their views (224 ps at SS), and
the port registers came within 19.9, 12.8 and 8.4 ps of the level's mean at
SS, TT and FF in run T2.

Hold. The hold repair added about 14,000 cells, nearly all on the ``in_``
paths. Every ``in_`` bit has a minimum input delay of 0 from the mean clock
arrival of about 430 ps at SS, and the 5% derates on that latency alone open
about 50 ps of hold to cover at each input register. The count of placed
cells over both levels is therefore about 10% above the 222,000 the design
was sized for. Clocking the input registers early, or a shorter top tree,
would remove most of them. Neither was tried.

The following table gives the figures of both runs.

=================================  =======================  =======================
Figure                             T2                       T3
=================================  =======================  =======================
die                                381.780 by 272.700 um    390.852 by 279.180 um
placed cells of the top            41,975                   38,840
hold cells of the top              13,953                   10,425
setup slack, SS                    +114.9 ps                +79.2 ps
hold slack, FF and SS              +6.0 and +19.3 ps        +4.2 and +12.5 ps
mean clk_core arrival, SS          431 ps                   407 ps
port registers to mean             19.9 ps                  14.7 ps
clock skew, clock slew at TT       30.1 ps, 43 ps           33.1 ps, 41.4 ps
router violations                  0                        0
global route overflow              0                        0
DRC                                0                        0
verdict                            FAIL (power, ir)         FAIL (power, ir)
=================================  =======================  =======================

Both runs failed only on power and ir, which stop on the locked entry below.
A rerun of those two checks with their rows in signoff/pending showed both
as OPEN, so a whole run with the rows in place ends SIGNOFF OPEN, not PASS.
An excerpt of the T3 report is in excerpts/sdfec_signoff.txt.

Flat timing (run F1) read the top of T3 with all eight partitions of P5 by
their own netlists and parasitics. Setup at SS was +63.8 ps flat against
+63.4 ps on the views. Hold at FF was -3.0 ps on ``in_llr[837]`` into its
input register, against +1.4 ps on the views, so flat timing fails by
3.0 ps. The flat run counts the input budget from the mean arrival over the
registers of both levels, which is not the top's own mean, and the
partition's own hold slack at FF (+3.8 ps) is below the 6 ps the plan keeps
for flat timing. The miss is listed in signoff/pending.

Open after these runs:

* The power and IR checks stop on the locked limit ``macro_mw`` of
  fakeregfile_64x64, which names a macro that is not placed at the top (the
  SRAMs lie inside the partitions). The top's static drop from the bump
  sites is therefore not measured. The flow's own analysis with the top's
  own 19.7 mW and none of the partitions' current read 0.79% on VDD and
  0.78% on VSS, which is no evidence for the 2.0% share.
* The partition's timing views carry the partition's 5% derates, and the top
  derates their arcs again. The top's slack is pessimistic by that much.
* The top's ``scan_en`` tree is a tree only in its lower two levels. Its
  leaves are 6 to 20 buffers from the pin.

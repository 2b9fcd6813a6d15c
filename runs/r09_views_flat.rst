.. ----------------------------------------------------------------------
.. r09_views_flat.rst
.. Partition views, derates and flat timing
.. ----------------------------------------------------------------------

==========================================
R09. Partition views and flat timing
==========================================

Flat timing (run F1) missed hold at FF by 3.0 ps on ``in_llr[837]`` into its
input register, where the top on the partition views read +1.4 ps. The
partition's views were also suspected of carrying the partition's 5% derates
into arcs that the top derates again. Both were examined on the layouts of
runs P5 and T3, rebuilt from commit 07c0e46 with the same sign-off figures
(partition setup +69.7 ps, hold +3.8 ps). The flat runs below are run F2.

Derates in the views. The FF and SS views were written twice from the same
routed partition, once from the partition's constraints as they stand
(without the driving cell) and once with the four ``set_timing_derate``
lines taken out. The following table gives the first value of each arc's
table.

======================================  ===========  ==============  ===========  ==============
Arc                                     FF           FF, no derate   SS           SS, no derate
======================================  ===========  ==============  ===========  ==============
``dec_valid`` clock to output, rise     166.2 ps     166.2 ps        292.7 ps     292.7 ps
``cw_llr[5]`` hold, rise                70.9 ps      62.3 ps         98.1 ps      82.9 ps
``cw_llr[5]`` setup, rise               -38.2 ps     -46.6 ps        -35.5 ps     -50.5 ps
======================================  ===========  ==============  ===========  ==============

The model writer leaves the derates out of the delay arcs and keeps them in
the setup and hold arcs. The top derates cell delays, the partition's delay
arcs among them, and leaves timing checks alone. Each derate is therefore
applied once, and the views need no change. The early views, written before
the partition is routed, had the derates taken out of their constraints, so
their setup and hold arcs were optimistic by about 8 ps at FF and 15 ps at
SS. They now keep them, as the final views do.

Views against flat. The flat timing check now also reports the worst path
through the partitions' ``cw_`` inputs and ``dec_`` outputs, on the views
and flat. The following table gives the worst slack in the functional mode.

======================  ===========  ===========  ===========  ===========
Path                    SS, views    SS, flat     FF, views    FF, flat
======================  ===========  ===========  ===========  ===========
into ``cw_``, setup     160.5 ps     160.4 ps     571.2 ps     571.2 ps
into ``cw_``, hold      112.4 ps     112.2 ps     51.2 ps      51.0 ps
from ``dec_``, setup    63.4 ps      63.8 ps      514.8 ps     514.9 ps
from ``dec_``, hold     175.0 ps     175.0 ps     71.9 ps      71.9 ps
======================  ===========  ===========  ===========  ===========

The views and flat agree within 0.4 ps on every path across the partition
edge, at both corners.

Port budgets. The top's constraints count the ``in_``, ``out_`` and scan
budgets from the mean clock arrival at the registers. In the top's sign-off
the partitions are macros, so that mean is over the 6,010 registers of the
top itself. The flat run read the same constraints with all registers of
both levels in the design, and its mean included the partitions' 8 x 3,403
registers. At FF that mean was 231.6 ps against 241.3 ps for the top's own
registers, so every ``in_`` hold budget started 9.7 ps later flat than at
sign-off, and the input register of ``in_llr[837]`` missed by 3.0 ps.

The port budgets are the top's interface to the equalizer and the outer
decoder, and the top's sign-off measures them from the mean of the top's own
registers. The flat check must hold the same budgets, so it now reads the
constraints with the reference of each clock taken from the top's own
registers, nearest their mean, and prints that mean (391.3 ps at SS and
241.3 ps at FF for ``clk_core``). The following table gives the result.

=========================  ==================================  ==================================
Figure                     F1 (mean of both levels)            F2 (mean of the top's registers)
=========================  ==================================  ==================================
hold at FF, func           -3.0 ps, ``in_llr[837]``            +1.4 ps, ``u_input`` to ``u_deal0``
setup at SS, func          +63.8 ps                            +63.8 ps
hold at FF, views          +1.4 ps                             +1.4 ps
verdict                    FAIL                                PASS
=========================  ==================================  ==================================

Flat timing now passes setup at SS and hold at FF in both modes on these
layouts, with every result equal to the views' within 0.4 ps. The worst
hold at FF (+1.4 ps, a scan input of ``u_deal0`` in the functional mode) is
below the 6 ps that the plan keeps for flat timing. Raising the hold margins
of both levels is recorded with the closing runs.

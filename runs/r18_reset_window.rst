.. ----------------------------------------------------------------------
.. r18_reset_window.rst
.. Run R18: release window of the reset pins on release 1.3's layout
.. ----------------------------------------------------------------------

==========================================
Run R18: release window of the reset pins
==========================================

1. Purpose
==========

Section 5.3 of the interface document gives the counts of clock edges from
the release of ``rst_core_n`` or ``rst_pm_n`` to the end of reset, and
says that a release close to a clock edge can be taken at that edge or at
the next one. This run measures how close, in picoseconds, for each reset
pin against each clock that its synchronizers sample it with.

2. What ran
===========

* Commit aa8fd42, whose RTL, constraints and layout scripts are those of
  release 1.3 (0d71d6b). ``make views-chase_dec`` and then
  ``make final-sdfec``, with ``NUM_CORES=8``, into an empty build folder:
  the frozen product's layout of both levels, 2026-12-22.
* ``signoff run signoff/sdfec.toml --only timing -j 4`` into a folder of
  its own (SIGNOFF PARTIAL, the eight timing checks passed). Its figures
  are those of run R17 for the top: setup +129.9 ps at SS, hold +6.6 ps at
  FF. Its database and its parasitics at SS, TT and FF are the inputs of
  the next step.
* ``make reset-window WINDOW_SIGNOFF_DIR=...`` (scripts/reset_window.tcl,
  OpenROAD's timer), one session for each corner and each group of pins.

3. Method
=========

A reset is released at the first flip-flop of its synchronizer
(``u_core_reset`` in ``clk_core``; ``u_pm_core_reset`` and ``u_pm_reset``
in ``clk_pm``; the second stage holds 0 until the first has taken the
release). Each is a DFFASRHQNx1. A release that reaches it between its
recovery and removal times around a clock edge can be taken at that edge or
at the next.

The script gives the reset pin an input delay of 0 from a rising edge at
the register that the constraints' port budgets count from (the register
nearest the mean clock arrival), takes off the reset pins' own maximum
delay and no-hold exceptions, which replace the recovery and removal
checks, and sets the clock uncertainty to 0. The derates of the
constraints (0.95 early, 1.05 late, on cells and wires) stay, so the slow
reset path meets the early clock in the recovery check and the fast reset
path the late clock in the removal check. From the two checks:

* early = clock (early) - recovery - reset (late): the latest release after
  the edge that is still taken at that edge;
* late = clock (late) + removal - reset (early): the earliest release after
  the edge that is taken only at the next edge.

The script checks each figure against the timer's own slack and the capture
edge of each check, and fails on a missing input, a missing path, a check of
the wrong kind or a count of windows other than expected. It was seen to
fail on two bad inputs: a build folder without the partition's views
(``cannot read .../chase_dec_slow.lib``) and a pin and clock that it does
not know (``no reset pin and clock rst_pm_n:clk_core``).

4. Results
==========

The following table gives the windows in ps against a rising edge at the
block's registers. A negative figure lies before the edge. Reset is the
reset pin's delay to the flip-flop with the reference register's clock
arrival (late and early); clock is the flip-flop's own clock arrival (early
and late).

==========  ========  ===================  ======  ==================  ==================  ========  =======  ==============
Reset       Clock     First stage (cell)   Corner  Reset late / early  Clock early / late  Recovery  Removal  Window
==========  ========  ===================  ======  ==================  ==================  ========  =======  ==============
rst_core_n  clk_core  u_core_reset (R)     SS      376.2 / 326.4       281.4 / 320.3       -33.7     42.8     -61.1 to +36.7
rst_core_n  clk_core  u_core_reset (R)     TT      291.3 / 254.2       224.7 / 255.2       -24.5     33.4     -42.2 to +34.3
rst_core_n  clk_core  u_core_reset (R)     FF      245.0 / 214.0       193.5 / 219.3       -17.1     25.4     -34.4 to +30.7
rst_core_n  clk_pm    u_pm_core_reset (R)  SS      149.5 / 126.7       92.7 / 107.2        -25.8     35.4     -31.0 to +15.9
rst_core_n  clk_pm    u_pm_reset (L)       SS      189.6 / 162.0       92.7 / 107.3        -20.9     29.9     -76.0 to -24.8
rst_core_n  clk_pm    u_pm_core_reset (R)  TT      111.1 / 95.0        71.2 / 82.0         -16.5     27.7     -23.4 to +14.7
rst_core_n  clk_pm    u_pm_reset (L)       TT      137.9 / 118.6       71.2 / 82.0         -15.5     20.3     -51.2 to -16.4
rst_core_n  clk_pm    u_pm_core_reset (R)  FF      89.5 / 77.1         59.0 / 67.6         -12.9     21.5     -17.6 to +12.1
rst_core_n  clk_pm    u_pm_reset (L)       FF      108.8 / 94.1        59.1 / 67.6         -12.1     18.3     -37.6 to -8.2
rst_pm_n    clk_pm    u_pm_reset (L)       SS      179.7 / 153.7       92.7 / 107.3        -20.9     29.9     -66.1 to -16.5
rst_pm_n    clk_pm    u_pm_reset (L)       TT      131.3 / 112.9       71.2 / 82.0         -15.5     20.3     -44.5 to -10.7
rst_pm_n    clk_pm    u_pm_reset (L)       FF      104.0 / 90.0        59.1 / 67.6         -12.1     18.3     -32.8 to -4.1
==========  ========  ===================  ======  ==================  ==================  ========  =======  ==============

(R) and (L) are the RVT and LVT flavours of DFFASRHQNx1 in the layout. The
reference registers were ``u_deal1.gen_deal[0].llr_q[204]`` (SS),
``u_deal1.gen_deal[1].llr_q[46]`` (TT) and ``u_input.llr_q[2041]`` (FF) in
``clk_core``, and ``u_readout.shift_q[39]``, ``[14]`` and ``[68]`` in
``clk_pm``.

The windows of each pin and clock at SS, rounded outward to whole
picoseconds, are those of the interface document's section 5.3:
``rst_core_n`` against ``clk_core`` from 62 ps before to 37 ps after the
edge, against ``clk_pm`` from 76 ps before to 16 ps after (the union of its
two first stages), and ``rst_pm_n`` against ``clk_pm`` from 67 ps before to
16 ps before. The TT and FF windows lie inside them.

5. Notes
========

* The flip-flops' own recovery and removal times give a window of 4.8 to
  11.2 ps at the flip-flop (for ``u_core_reset`` at SS, -33.7 and +42.8
  ps, so from 33.7 to 42.8 ps after its clock edge). The rest of each
  window is the spread of the derates on the reset path and on the two
  clock paths, the reference register's and the flip-flop's. Without the
  derates the windows would be narrower; the document keeps the derated
  figures as bounds.
* Against the edge at the clock pin instead of the registers, the window
  of ``rst_core_n`` against ``clk_core`` lies 277.4 to 330.7 ps after the
  edge at SS, since the clock reaches the registers about 300 ps after the
  pin. An earlier form of the script, which timed the release from the
  clock pin, gave these figures on the same database; the document
  counts from the registers, as the port budgets do.
* The first form of the script read the flow's own database, which the
  open timer's build could not read (a newer database revision); sign-off's
  export of the same layout is what it reads.

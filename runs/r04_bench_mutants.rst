.. ----------------------------------------------------------------------
.. r04_bench_mutants.rst
.. Testbench coverage and surviving mutants
.. ----------------------------------------------------------------------

=============================================
R04. Testbench coverage and surviving mutants
=============================================

The sign-off command's bench, coverage and mutant checks were run at both
levels after the bench gained two kinds of directed word (commit bbd4b9a):
pairs of patterns in one batch where the lower one is valid but beaten, and
all 256 ways of spreading the four LRPs over the groups of a quarter merge.
The following table gives the results.

=================================  ===================  ===================
Check                              sdfec                chase_dec
=================================  ===================  ===================
bench runs                         10 of 10 pass        10 of 10 pass
lines covered                      100% (496)           100% (340)
branches covered                   100% (109)           100% (58)
mutants, all (bar 26 of 30)        28 of 30             30 of 30
mutants, control (bar 14 of 20)    17 of 20             16 of 20
simulated time of all runs         3.56 s               3.76 s
wall time of the check             10 min 46 s          3 min 20 s
=================================  ===================  ===================

The LRP spread catches the stuck term ``ahead[c-1] & ~ahead[c]`` of the
quarter merge (mutant 30 of the first top-level draw), which the bench
before it missed. The following survivors remain. Each was traced in the
mutated netlist, and each changes no output for any traffic that the ports
allow, so no test can catch it. They stay listed.

* Top 4, ``metric_select`` line 166: the comparison of unit 4 against
  unit 7 stuck. Patterns 4 and 7 (12 and 15) differ in one LRP, so two valid
  results of them are the same codeword at the code's minimum distance of 6,
  and unit 7 ranks below unit 4 only when pattern 0 reaches the same flips
  at an equal or lower metric.
* Top 18, ``cw_rx`` line 49 in ``u_dec2``: ``out_start`` takes its bit from
  ``u_dec0`` and ``u_dec4`` alone, and the mode is the same on both
  half-words, so the inverted first-half strobe of lane 2 reaches no port.
  The same mutant in every partition fails 9 of 10 runs.
* Top 91 and partition 91, 101 and 106, mode-register loads in
  ``chase_front``: a different mode would need a packet between two
  codewords of one partition one codeword cycle apart, which cannot be.
* Top 101, ``snapshot_handshake`` line 54: the clk_pm side would have to
  raise its request again before the core saw it fall. At 250 MHz against
  1 GHz the request stays low for four core cycles.
* Top 109, ``chase_front`` line 96: the inverted start register toggles
  while it holds, and its only reader samples it two cycles after each load,
  so the inversions cancel.
* Partition 102: the extra load of the half-word register falls on the edge
  of its last read.

As supporting evidence, not proof, a copy of the RTL with tops 4, 91, 101
and 109 in every partition and 18 in ``u_dec2`` passes all ten runs.

.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, packets, counters and resets of sdfec
.. ----------------------------------------------------------------------

=====================================
Greiz-SDFEC inner decoder: interfaces
=====================================

1. Overview
===========

The decoder ``sdfec`` takes four aligned extended BCH(128,113) codewords of
4-bit LLRs in every ``clk_core`` cycle and returns their corrected hard bits
and a failure flag per codeword a fixed 20 cycles later. Configuration packets
share the input bus. Two 48-bit counters of corrected bits and decoding
failures are read out in ``clk_pm`` as a stream of 16-bit words. The decoding
rule, the cycle table and the physical plan are in the specification. All
values below are bit-exact, and a testbench can be written from this document
and the specification alone.

An LLR is sign and magnitude. Bit 3 is the hard decision and bits 2:0 are the
reliability, 0 (least reliable) to 7.

2. Top-level ports
==================

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test pins. They sit on the
south edge.

============  =====  =====  ========  =============================================================
Port          Dir    Width  Clock     Description
============  =====  =====  ========  =============================================================
clk_core      in     1      --        decoder clock, 1.0 GHz
clk_pm        in     1      --        readout clock, up to 250 MHz, asynchronous to clk_core
rst_core_n    in     1      async     clk_core domain reset, active low
rst_pm_n      in     1      async     clk_pm domain reset, active low
scan_en       in     1      --        scan shift enable; 0 in functional mode
scan_in       in     9      --        chain inputs; chains 0 to 7 in clk_core, chain 8 in clk_pm
scan_out      out    9      --        chain outputs, same numbering
============  =====  =====  ========  =============================================================

2.2 Data input (west edge, clk_core)
------------------------------------

All inputs are sampled on the rising edge of ``clk_core``. The following
table lists them.

============  =====  =====  =================================================================
Port          Dir    Width  Description
============  =====  =====  =================================================================
in_llr        in     2048   lane k (0 to 3) at bits 512k+511 to 512k; position i of a lane
                            at bits 4i+3 to 4i of that lane
in_valid      in     1      the cycle carries four codewords, or a packet with in_marker
in_start      in     1      frame start; copied to out_start of the same codeword cycle
in_marker     in     1      with in_valid, lane 0 holds a configuration packet
============  =====  =====  =================================================================

A cycle with ``in_valid`` = 1 and ``in_marker`` = 0 is a codeword cycle. A
cycle with both at 1 is a packet cycle and carries no codeword. ``in_start``
and ``in_marker`` are ignored while ``in_valid`` is 0, and ``in_start`` is
ignored in a packet cycle. There is no backpressure, and codeword cycles may
follow each other without a gap.

2.3 Data output (east edge, clk_core)
-------------------------------------

All outputs are driven from registers clocked by ``clk_core``. The following
table lists them.

============  =====  =====  =================================================================
Port          Dir    Width  Description
============  =====  =====  =================================================================
out_data      out    512    lane k corrected hard bits at bits 128k+127 to 128k, position i
                            of the lane at bit 128k+i
out_fail      out    4      bit k is set when lane k failed to decode
out_valid     out    1      out_data and out_fail hold the codewords of one codeword cycle
out_start     out    1      in_start of that codeword cycle
============  =====  =====  =================================================================

For a codeword cycle at ``in_llr`` in cycle n, ``out_valid`` is 1 in cycle
n + 20 with that cycle's results, whatever the traffic around it. The latency
is constant and no cycle is ever dropped or reordered. While ``out_valid`` is
0, ``out_start`` and ``out_fail`` are 0 and ``out_data`` holds its last value.

2.4 Readout (south edge, clk_pm)
--------------------------------

The readout pins are sampled and driven on the rising edge of ``clk_pm``. The
following table lists them.

============  =====  =====  =================================================================
Port          Dir    Width  Description
============  =====  =====  =================================================================
pm_req        in     1      snapshot request, taken in a cycle where pm_ready is 1
pm_ready      out    1      a request can be taken
pm_valid      out    1      pm_data holds a word of the readout
pm_last       out    1      with pm_valid, the sixth and last word
pm_data       out    16     readout word; 0 while pm_valid is 0
============  =====  =====  =================================================================

3. Decoding modes and configuration packets
===========================================

3.1 Modes
---------

The decoding mode is held in a register and travels with each codeword. The
following table gives the modes.

=====  ======  ====================================================================
Code   Name    Result
=====  ======  ====================================================================
00     chase   Chase-II decoding over 2U test patterns (the reset value)
01     hard    algebraic decoding of the received hard decisions (pattern 0 alone)
10     bypass  hard decisions pass unchanged, out_fail 0, no corrected bits counted
11     --      reserved; a packet that writes it is ignored
=====  ======  ====================================================================

3.2 Packet format
-----------------

A packet occupies lane 0 of ``in_llr`` (bits 511 to 0). Lanes 1 to 3 are
ignored. The following table gives the fields.

=========  ================  ========================================================
Bits       Field             Meaning
=========  ================  ========================================================
7:0        address           register written by the packet
9:8        mode              new decoding mode, at address 0x01
63:16      corrected preset  new value of the corrected-bit counter, at address 0x02
111:64     failure preset    new value of the failure counter, at address 0x02
=========  ================  ========================================================

Every other address, and every other bit, is ignored. A packet at address 0x02
presets both counters, which lets a test reach saturation.

3.3 Order against codewords
---------------------------

A packet applies exactly to the codeword cycles that follow it at the input.
Codewords already in flight keep the mode that they entered with. A packet
does not advance the dealing of codewords to partitions, and packets may
arrive back to back or between any two codeword cycles.

4. Counters and readout
=======================

4.1 Counters
------------

Two saturating 48-bit counters run in ``clk_core``. The corrected-bit counter
adds the number of flipped positions of every decoded codeword (0 to 6, always
0 in bypass and for a failed codeword). The failure counter adds one for every
codeword with ``out_fail`` set. The results of a codeword cycle at ``in_llr``
in cycle n are in the counters from cycle n + 22. A preset packet at
``in_llr`` in cycle n sets the counters in cycle n + 3, so it replaces the
counts of codeword cycles up to n - 20, and the counts of later cycles are
added to the preset. The following table gives the update of each counter in one ``clk_core`` cycle,
where *inc* is that cycle's increment. A sum is saturated at 2^48 - 1.

=================  ==================  ==================
Event this cycle   counter next        snapshot next
=================  ==================  ==================
none               count + inc         unchanged
snapshot           inc                 count
preset             preset + inc        unchanged
snapshot, preset   preset + inc        count
=================  ==================  ==================

So no increment is lost, and a counter restarts from the increment of the
cycle in which it is copied.

4.2 Readout transfer
--------------------

A request is taken at a rising edge of ``clk_pm`` at which ``pm_req`` and
``pm_ready`` are both 1. ``pm_ready`` then falls. The request crosses into
``clk_core``, which copies both counters to the snapshot register as in 4.1,
in one ``clk_core`` cycle after the ``clk_pm`` edge that takes the request and
before the first word, and answers. Which cycle of that interval makes the
copy is not fixed. The clk_pm side then streams six words on consecutive
cycles, with ``pm_valid`` high and ``pm_last`` on the sixth. The following
table gives the order.

======  ============================
Word    Content
======  ============================
0       corrected-bit count 15:0
1       corrected-bit count 31:16
2       corrected-bit count 47:32
3       failure count 15:0
4       failure count 31:16
5       failure count 47:32
======  ============================

The first word appears at most 12 ``clk_pm`` cycles after the request is
taken. Once the last word has been sent, the completion crosses back into
``clk_core`` and ``pm_ready`` rises again, at most 8 ``clk_pm`` cycles after
``pm_last``. A request made while ``pm_ready`` is 0 is ignored and has no
effect on either side. Holding ``pm_req`` at 1 makes a new readout start as
soon as the previous one has finished.

The snapshot is marked unread in ``clk_core`` from the copy until the
completion arrives. A request that finds the snapshot unread sends the same
snapshot again and does not copy or restart the counters. So a readout that
a ``clk_pm`` reset dropped (section 5.2) loses no counts, and the next
readout delivers them.

5. Resets
=========

5.1 Reset of clk_core alone
---------------------------

``rst_core_n`` is asserted asynchronously and released through a
synchronizer. The core logic is in reset from the fall of ``rst_core_n`` until
the second rising edge of ``clk_core`` after its rise. The following happens.

* Every codeword and packet in flight is discarded. ``out_valid``,
  ``out_start`` and ``out_fail`` are 0 from the first rising edge after the
  fall until the first result of a codeword taken after the reset.
* Input cycles sampled up to and including the second rising edge after the
  rise of ``rst_core_n`` are ignored. The first input that can be taken is
  sampled at the third rising edge.
* The mode returns to chase, both counters return to 0, the snapshot is marked
  read, and the dealing restarts with partitions 0 to 3. The snapshot register
  keeps its content.
* The reset reaches the clk_pm side asynchronously, however short it is.
  ``pm_ready`` falls with ``rst_core_n``, asynchronously. A readout in progress is dropped. ``pm_valid`` is 0 from that
  edge on, and the dropped readout never shows ``pm_last``.
* ``pm_ready`` rises again only after both sides have left reset and the
  dropped transfer has been closed on both sides, at most 12 ``clk_pm``
  cycles after ``rst_core_n`` rises.

5.2 Reset of clk_pm alone
-------------------------

``rst_pm_n`` is handled in the same way in its own domain. The clk_pm logic is
in reset from its fall until the second rising edge of ``clk_pm`` after its
rise. The following happens.

* ``pm_valid``, ``pm_last`` and ``pm_ready`` are 0 during the reset, and a
  readout in progress is dropped without ``pm_last``.
* A request sampled up to and including the second rising edge after the
  rise of ``rst_pm_n`` is ignored.
* The core side sees the request withdrawn without a completion. It keeps the
  snapshot unread and the counters running, so the next readout returns the
  same snapshot. No count is lost. A request withdrawn before the core side
  has seen it makes no copy, and the next readout copies the counters.
* ``pm_ready`` rises again at most 12 ``clk_pm`` cycles after ``rst_pm_n``
  rises.
* A clk_pm reset in the three ``clk_core`` cycles after the rising
  ``clk_pm`` edge that takes the word with ``pm_last`` can withdraw the
  completion before the core side has seen it. A reset before that edge
  drops the readout, as above. The snapshot then
  stays unread, and the next readout returns it a second time. Counts can be
  repeated in this case but are never lost.
* Decoding is not affected.

5.3 Release timing
------------------

A release is taken at a rising edge of each clock that samples it. The
following table gives, against a rising edge of the clock at the block's
registers, at the mean clock arrival that the port budgets count from
(integration notes, section 4.1), the window in which a release can be
taken at that edge or at the next one. A release before the window is taken
at that edge, and a release after it at the next edge. The figures are
those of the slow corner, with the timer's derates, on release 1.3's layout
(run R18). The windows of the typical and fast corners lie inside them.

==========  ========  ================================================
Reset       Clock     Release window around a rising edge
==========  ========  ================================================
rst_core_n  clk_core  from 62 ps before to 37 ps after
rst_core_n  clk_pm    from 76 ps before to 16 ps after
rst_pm_n    clk_pm    from 67 ps before to 16 ps before
==========  ========  ================================================

So the counts of 5.1 and 5.2 hold for a release more than 80 ps from every
rising edge of either clock. A release within 80 ps of an edge can end the
reset one cycle later, or, when it comes after the edge, one cycle sooner.

5.4 Both resets
---------------

Both resets together act as the two cases above. The counters, the snapshot
state and the mode return to their reset values.

6. Partition ports
==================

The partition ``chase_dec`` decodes one codeword at a time and is placed eight
times. The ``cw_`` inputs enter on its west edge and the ``dec_`` outputs leave
on its east edge. The clock pin is at the middle of the south edge, and the
reset and scan pins are on the south edge beside it. Every input is registered at the
pin, and every output is driven from a register. The following table lists
the ports.

============  =====  =====  ===================================================================
Port          Dir    Width  Description
============  =====  =====  ===================================================================
clk_core      in     1      decoder clock
rst_core_n    in     1      core reset, active low, asserted asynchronously and released just
                            after a rising clk_core edge
cw_llr        in     256    half-word: positions 64h to 64h+63, position 64h+i at bits 4i+3:4i
cw_valid      in     1      cw_llr holds a half-word
cw_first      in     1      with cw_valid, the half-word is h = 0; else h = 1
cw_start      in     1      frame start of the codeword, with the first half-word
cw_mode       in     2      decoding mode of the codeword, with the first half-word
dec_data      out    128    corrected hard bits, position i at bit i
dec_valid     out    1      dec_data, dec_fail and dec_flips hold a result
dec_start     out    1      cw_start of the codeword
dec_fail      out    1      the codeword failed to decode
dec_flips     out    3      number of flipped positions, 0 to 6
scan_en       in     1      scan shift enable
scan_in       in     4      chain inputs
scan_out      out    4      chain outputs
============  =====  =====  ===================================================================

A codeword arrives as two half-words in consecutive cycles, the first with
``cw_first`` = 1. The next codeword may start in the cycle after the second
half-word. ``cw_start`` and ``cw_mode`` are read with the first half-word.
``dec_valid`` is 1 exactly 17 cycles after the cycle of the first half-word.
While ``dec_valid`` is 0, ``dec_start``, ``dec_fail`` and ``dec_flips`` are 0
and ``dec_data`` holds its last value.

While ``rst_core_n`` is low, every codeword in flight is discarded and
``dec_valid``, ``dec_start``, ``dec_fail`` and ``dec_flips`` are 0. A first
half-word can be taken at the first rising edge after the release.

7. Dealing and merge
====================

Codeword cycles are dealt to the partitions in strict alternation, counted
from the core reset. The first codeword cycle after the reset goes to
partitions 0 to 3 (lane k to ``u_dec``\ k), the next to partitions 4 to 7
(lane k to ``u_dec``\ k+4), and so on. Gaps, packets and ``in_start`` never
change the alternation. A partition therefore receives at most one codeword
every two cycles, and the two partitions of a lane never present
``dec_valid`` in the same cycle. The output register of lane k takes the
result of whichever of ``u_dec``\ k and ``u_dec``\ k+4 presents
``dec_valid``.

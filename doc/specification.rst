.. ----------------------------------------------------------------------
.. specification.rst
.. Decoding rule, pipeline and physical plan
.. ----------------------------------------------------------------------

=========================================
Greiz-SDFEC inner decoder: specification
=========================================

1. Design
=========

``sdfec`` is the soft-decision inner decoder of an 800G coherent-lite DSP. Two
instances sit in the DSP, each decoding half of the stream, about 480 Gb/s of
payload against 512 Gb/s of capacity. One instance takes four codewords of
extended BCH(128,113) per 1.0 GHz cycle as 4-bit LLRs and returns 512
corrected hard bits and four failure flags per cycle at a constant latency of
20 cycles. The ports, packets, counters and resets are given in the interface
document, *Greiz-SDFEC inner decoder: interfaces*. The kit is ASAP7.

2. Code
=======

The code is the binary BCH(127,113) code with designed distance 5 over
GF(2^7), built on the primitive polynomial x^7 + x^3 + 1, with generator
m1(x) m3(x), extended by an overall even-parity bit at position 127. Position
i (0 to 126) holds the coefficient of x^i, and alpha is the class of x. Every
codeword has S1 = S3 = 0 and even weight.

3. Decoding rule
================

The rule below is bit-exact. The reference model (model/) implements it as
written and the RTL must agree with it in every case. U is the number of
locator units (section 5).

3.1 Syndromes and parity
------------------------

Let r be the 128 hard decisions. The syndromes are S1 = sum of alpha^i and
S3 = sum of alpha^(3i) over the positions i < 127 where r_i = 1, and P is the
XOR of all 128 bits.

3.2 Least reliable positions
----------------------------

The least reliable positions (LRPs) are the L positions of smallest magnitude
among all 128, with L = 4 for U = 5 to 8 and L = 3 for U = 4. Ties go to the
lower index. LRP 0 is the least reliable, so the LRPs are the first L
positions in the order (magnitude, index).

3.3 Test patterns
-----------------

Pattern j, for j = 0 to 2U - 1, flips the set T_j of LRPs b whose bit b is set
in the Gray code g = j XOR (j >> 1). The following table lists the patterns.

===  ====  ===============  ===  ====  ===============
j    g     LRPs flipped     j    g     LRPs flipped
===  ====  ===============  ===  ====  ===============
0    0000  none             8    1100  2, 3
1    0001  0                9    1101  0, 2, 3
2    0011  0, 1             10   1111  0, 1, 2, 3
3    0010  1                11   1110  1, 2, 3
4    0110  1, 2             12   1010  1, 3
5    0111  0, 1, 2          13   1011  0, 1, 3
6    0101  0, 2             14   1001  0, 3
7    0100  2                15   1000  3
===  ====  ===============  ===  ====  ===============

Pattern j's syndromes are those of r with the bits of T_j inverted. Each
pattern differs from the one before it by one LRP, so pattern j is formed from
pattern j - 1 by adding the column (alpha^p, alpha^(3p)) of that LRP p.
Position 127 has no column, and flipping it changes only the parity.

3.4 Double-error solve
----------------------

For a pattern with syndromes (S1, S3) the correction set B is found in closed
form, with no iterative solver or root search:

* S1 = 0 and S3 = 0: B is empty.
* S1 = 0 and S3 != 0: the pattern fails.
* S1 != 0 and S3 = S1^3: B = {log S1}.
* Otherwise c = (S1^3 + S3) / S1^3. If Tr(c) = 1 the pattern fails. Else let
  y0 be the half-trace c + c^4 + c^16 + c^64, a root of y^2 + y + c. Then
  B = {log(S1 y0), log(S1 y0 + S1)}.

The set B does not depend on which root of y^2 + y + c is used.

3.5 Extended-code completion
----------------------------

Let \|T\| and \|B\| be the sizes of the test flips and the correction set. When
P + \|T\| + \|B\| is odd, position 127 joins B if \|B\| <= 1, and the pattern fails
if \|B\| = 2. A pattern that has not failed is valid. Its flip set F is the
symmetric difference of T and B, so a position flipped twice is not flipped.
Its metric is the sum of the magnitudes of the positions in F, at most 42.

Note that when T and B of a valid pattern share a position q, the pattern
with T less q is valid too and has the same F and metric (at U = 8 every
subset of the LRPs is a pattern). The result therefore does not depend on
whether a pattern with a shared position takes part. The RTL relies on this
and adds the magnitudes of T and B without cancelling shared positions, so
such a pattern loses to its twin. The reference model cancels them as
written, and the testbench compares the two on every codeword.

3.6 Selection and result
------------------------

The valid pattern with the smallest metric wins. Ties go to the lower pattern
number j. The result is r with the positions of F inverted, the failure flag
is 0 and the flip count is \|F\|. When no pattern is valid, the result is r, the
failure flag is 1 and the flip count is 0.

3.7 Modes
---------

In chase mode patterns 0 to 2U - 1 take part. In hard mode only pattern 0
takes part, so single and double errors in positions 0 to 126, a single error
at position 127, and an error at 127 with one other are corrected. In bypass
mode the result is r, the failure flag is 0 and the flip count is 0.

4. Levels and units
===================

The design has two levels. The partition ``chase_dec`` is hardened once and
placed eight times as ``u_dec0`` to ``u_dec7`` in the top ``sdfec``. The
following table lists the units of each level.

=========  =======================  =====================================================
Level      Unit                     Function
=========  =======================  =====================================================
top        input register           west-edge register of in_llr and its controls
top        deal                     hold register per lane, deal register per partition
top        merge                    valid-qualified 2:1 selection per lane, output register
top        configuration            packet decode, mode register
top        counters                 increments, 48-bit counters, snapshot, unread flag
top        readout                  clk_pm handshake and word stream
top        reset synchronizers      released resets of both domains in both domains
partition  input                    pin registers, half-word assembly
partition  syndromes                S1, S3 and P over two half-words
partition  LRP search               four of 64 per half-word, then four of eight
partition  pattern syndromes        LRP columns and 2U syndromes in Gray order
partition  locator units (U)        closed-form solve and completion, two patterns each
partition  LLR buffer               four 64x64 two-port SRAMs as a delay line
partition  lookups (2U per cycle)   magnitude at each correction position
partition  metric and select        metric, minimum of 2U
partition  correction               flip mask and ``dec_`` register
=========  =======================  =====================================================

The syndrome units and the GF(2^7) multipliers follow the bit-parallel
structures of *Αρχιτεκτονικές διόρθωσης λαθών βασισμένες σε κώδικες BCH*
(error correction architectures based on BCH codes, University of Patras,
2012), sections 2.9 and 4.3. Its iterative locator and serial root search do
not fit this rate and are replaced by the closed-form solve of section 3.4.

5. Pipeline
===========

5.1 Cycle table
---------------

Latency counts from the cycle in which a codeword cycle is at ``in_llr`` to
the cycle in which its result is at ``out_data``. The following table gives
the stages. A stage holds about 17 LVT gate levels at the slow corner: 1000 ps
less clock-to-output (about 78 ps for a scan flip-flop at SS), setup (about
25 ps) and the 30 ps uncertainty, with 5% derate, leaves about 825 ps.

===  ========================================================  =========  ==========
#    Stage                                                     Cycles     Level
===  ========================================================  =========  ==========
1    input register at the west edge                           1          top
2    deal register, hold register for the second half-word     1          top
3    half-word receive at the partition pins                   2          partition
4    syndromes, and LRP search                                 3          partition
5    LRP columns, pattern syndromes in Gray order              2          partition
6    locator (first U patterns), second U patterns +1          4 + 1      partition
7    magnitude lookups, metric and parity                      2          partition
8    minimum of U per cycle, then of two                       2          partition
9    flip mask, correction, ``dec_`` register                  1          partition
10   merge and output register at the east edge                1          top
===  ========================================================  =========  ==========

The total is 20 cycles of the 24 allowed, with 17 in the partition from the
first half-word at its pins to ``dec_valid``. The latency does not depend on
the traffic.

5.2 LLR delay line
------------------

The LLRs of each codeword are written into four two-port 64x64 SRAMs, one
half-word of 256 bits a cycle, at the address of a free-running 6-bit cycle
counter, and read back D cycles later at the counter value less D. The read
lands both half-words in a 512-bit lookup register, which holds one codeword
for the two lookup cycles of its patterns. D follows from the cycle table
(section 5.1) and is set in the RTL. Since D is far below 64, a read never
meets the write address.

5.3 Size driver
---------------

U is a parameter of the model, the RTL and the testbench, from 4 to 8, with
2U patterns, L LRPs and 2U lookups a cycle. Throughput does not depend on U.
The value is chosen from the cell counts of the first synthesis so that eight
partitions and the top come nearest to 222,000 placed cells.

6. Memories
===========

6.1 Macro
---------

The LLR delay line of each partition is built from four ``fakeregfile_64x64``
macros of the kit. Each stands behind the wrapper ``ram_2p_64x64``, which
carries the project's own behavioural model of the macro. The following table
gives the figures of the macro, read from the kit's LEF and Liberty.

====================  ============================================================
Item                  Value
====================  ============================================================
organization          64 words of 64 bits, one write port and one read port
size                  8.36 by 28.0 um
signal pins           208, all on M4 along one 28 um edge
obstruction           M1 to M4, so M5 and M6 pass over the macro
connections           144 to the logic, and 64 write-mask pins tied in the wrapper
timed inputs          78 (64 write data, 12 address, 2 enables)
clock to output       218 ps
setup and hold        50 ps each, at every corner
timing view           typical only (0.70 V, 25 C)
power                 2 mW, the specification's figure for power and IR drop
====================  ============================================================

The write mask is tied so that every bit of a word is written.

6.2 Organization and addressing
-------------------------------

The four macros stand side by side in the word, so that one address holds one
half-word of 256 bits. Macro m holds bits 64m+63 to 64m of the half-word,
which are positions 16m to 16m+15 of it. Both ports are addressed from one
free-running 6-bit cycle counter. A half-word is written at the counter's
value and read D cycles later at the counter's value less D, modulo 64.

Because the counter runs whatever the traffic, a read returns exactly the
half-word written D cycles before, and the latency stays constant. Since D is
between 1 and 63, the read address never equals the write address. A read is
enabled only for a half-word that was written, so no unwritten word reaches a
result.

The two half-words of a codeword are read on consecutive cycles. The first
goes to a 256-bit staging register, and the second loads the 512-bit lookup
register together with it. The lookup register then holds one codeword for
the two lookup cycles of its patterns while the next codeword is read. The
correction stage keeps its own copy of the 128 hard bits.

D is 7 cycles in the RTL, from the cycle table of section 5.1: the half-words
are written in cycles t + 1 and t + 2 and read in cycles t + 8 and t + 9.

6.3 Timing
----------

The macro has a typical view only. Its arcs are derated by 10%, early and
late, at every corner, against 5% for the standard cells. At SS its clock to
output is therefore taken as 240 ps. The read path from the macro to the
staging and lookup registers has about 650 ps left after that, setup and
uncertainty, so it is not expected to bind. Every slack through a macro rests
on the typical view and is an estimate, and the run records mark it so.

6.4 Hold buffers
----------------

The macro requires 50 ps of hold on every timed input at every corner. At FF
the path from a register next to the macro to its pin is much shorter than
that, so each timed input needs three to five hold buffers. With 78 timed
inputs on each of four macros this comes to about 1,200 cells a partition
(estimate), placed in the SRAM column (section 7.4) and counted in section 7.1.
Hold is repaired at SS and FF together, so that the buffers do not cost setup
at SS.

The macros' clock pins are served by the register tree of the column, not by
a tree of their own, to avoid skew between macros and registers that would
widen the hold repair (section 7.5).

7. Floorplan and clocking
=========================

7.1 Partition size
------------------

The partition's size follows from its units. The following table gives the
estimated cells of each unit at U = 8 and the part of them that scales with U.

=======================  ==============  ================
Unit                     Cells at U = 8  Per unit of U
=======================  ==============  ================
input and control                   500
syndromes                         1,000
LRP search                        5,000
pattern syndromes                 1,200
locator units                    10,400             1,300
LLR buffer                          900
SRAM hold buffers                 1,200
lookups                           6,000               750
metric and select                 1,600               200
correction                        1,300
total                            29,100             2,250
=======================  ==============  ================

At U = 7 a partition is 29,100 - 2,250 = 26,850 cells, and eight partitions
with the top's 14,000 make 228,800 cells. U = 7 is the value nearest the
222,000 placed cells that the design is sized for (all figures are
estimates). The measured counts
are given in section 7.6.

About 38,000 scan flip-flops are expected in the design. The top holds about
5,700 of them in its strips (2,051 input, 1,024 hold, 2,088 deal and 518
output registers) and some 300 in its counters and readout, which leaves about
4,000 in each partition. The following table estimates the area of a
partition at U = 7, with 0.10 um2 as the mean of the other cells, a mix of
XOR2 (0.13 um2), NAND2 (0.06 um2), inverters (0.04 um2) and AOI cells.

====================  ======  ==========  =========
Item                  Count   um2 each    um2
====================  ======  ==========  =========
flip-flops (SDFHx1)    4,000      0.3645      1,458
other cells           22,850        0.10      2,285
SRAM macros                4      234.08        936
total                                         4,679
====================  ======  ==========  =========

At the starting utilization of 48% the partition needs 4,679 / 0.48 =
9,750 um2 (estimate).

7.2 Die outline
---------------

The top is four rows of two partitions. Row r holds ``u_dec``\ r in the west
column and ``u_dec``\ r+4 in the east column, so each row serves one lane, and
row 0 is at the south. A west strip holds each lane's input, hold and deal
registers next to its input pins. An east strip holds its merge and output
register next to its output pins. The following table gives the strips,
channels and margins.

==========================  =======  ===========================================================
Item                        Width    Basis
==========================  =======  ===========================================================
channels, 3 horizontal      12 um    the specification's maximum, holding the crossing of 7.3
channel, vertical           12 um    the turns of the crossing and the clock trunk
west strip                  15 um    5,160 registers of 0.3645 um2 fill 44% of 15 by 284 um
east strip                  8 um     518 registers and the 512-bit merge, about 260 um2
north and south margins     16 um    the outer rows' crossing room, and in the south the
                                     configuration, counters, readout and synchronizers
==========================  =======  ===========================================================

The west strip keeps the rest of its area for the deal multiplexers and
repeaters. The east strip needs little area, and its width is set by one
column of registers with their drivers beside the pins.

With partitions of width w and height h, channels c, strips s_w and s_e and
margins m, the die is::

    H = 4h + 3c + 2m      = 4h + 68 um
    W = 2w + c + s_w + s_e = 2w + 35 um

The outline is exactly 1.4 wide to 1 tall, so W = 1.4 H gives
w = 2.8 h + 30.1 um. With w h = 9,750 um2 this solves to h = 53.9 um, which
is rounded to 54 um, 200 placement rows of 0.27 um. Then H = 284 um,
W = 397.6 um and w = 181.3 um, or 9,790 um2 a partition at 47.8% utilization.
The die is 0.113 mm2. In round figures the partitions are 180 by 54 um and the
die about 397 by 284 um, where 180 um partitions alone would give 395 um, or
1.39 to 1.

The outline is fixed at RTL freeze from the synthesized areas, at exactly 1.4
to 1. Until then all sizes in this section are estimates. The fixed outline is
given in section 7.6.

7.3 Pins and crossing
---------------------

The following table gives the pins of each level by edge.

=========  =====  ======================================================================  =====
Level      Edge   Ports                                                                   Pins
=========  =====  ======================================================================  =====
top        west   ``in_llr``, ``in_valid``, ``in_start``, ``in_marker``                   2,051
top        east   ``out_data``, ``out_fail``, ``out_valid``, ``out_start``                  518
top        south  clocks, resets, ``pm_`` (20), ``scan_`` (19)                               43
partition  west   ``cw_`` (261)                                                             261
partition  east   ``dec_`` (134)                                                            134
partition  south  ``clk_core``, ``rst_core_n``, ``scan_`` (9)                                11
=========  =====  ======================================================================  =====

Lane k's 512 ``in_llr`` pins stand in front of row k and its half channels,
66 um of edge. M4 gives 1,375 tracks there and M6 1,031, so the pins take 37%
of M4 alone, or about a fifth of both. The output pins of lane k stand in the
same way on the east edge. In a partition the clock pin is at the middle of
the south edge, with the reset and scan pins beside it.

The partitions are placed R0, with ``cw_`` on the west edge and ``dec_`` on
the east edge. The 261 ``cw_`` inputs of ``u_dec``\ r+4 therefore run from
the west strip past ``u_dec``\ r, and the 134 outputs of ``u_dec``\ r run past
``u_dec``\ r+4 to the east strip. Both sets turn in the vertical channel. The
top routes over the partitions only on M7, which is vertical, so every
horizontal run is in a channel or a margin. Each inner row has half of the
channel above it and half of the one below, 12 um in all, and the outer rows
have more. The following table gives the horizontal tracks in 12 um.

=====  ================================================  ======
Layer  Pitch                                             Tracks
=====  ================================================  ======
M2     6 usable tracks in each 0.27 um row                  266
M4     0.048 um                                             250
M6     0.064 um, less about 15% under the power straps      159
total                                                       676
=====  ================================================  ======

With both sets in the same 12 um, the row uses 261 + 134 = 395 of 676
tracks, or 58%. Along the west column only the 261 inputs run (39%), and
along the east column only the 134 outputs (20%). The reset and scan wires
enter the partitions from the channel below them, where the clock branch runs
too. In the vertical channel M3, M5 and M7 give 770 tracks in 12 um for the
turns and the clock trunk. All of these figures are estimates until the first
global route.

7.4 Partition floorplan
-----------------------

Inside a partition the data flows west to east. The units are placed in this
order:

* the ``cw_`` pin registers, syndromes and LRP search at the west edge,
* the pattern syndromes and the U locator units, as stacked strips,
* the lookup register with its lookups, in eight position groups placed beside
  their part of the register, a 16-to-1 stage there and an 8-to-1 stage after
  it,
* the metric and select,
* the correction and ``dec_`` registers at the east edge.

The four macros stand along the north edge in two facing pairs. The west macro
of a pair is placed MY and the east one R0, so that both pin edges face a
12 um column between them. A pair brings 2 x 144 = 288 connections into its
column, and they run down to the logic from pins up to 26 um above it. The
column's vertical tracks are M3 at 0.036 um and M5 at 0.048 um, 48.6 a um, so
the 288 wires fill 5.9 um. At 12 um they take about half the tracks, which
leaves the rest for the column's write, staging and read registers, their
hold buffers and the M5 straps. The partition's clock pin is at the middle of
its south edge.

7.5 Clock tree
--------------

The ``clk_core`` pin is at the south end of the vertical channel, near the
middle of the south edge. Two trees start from it. The partition trunk
carries the clock to the eight partitions' clock pins, and the register
tree to the top's own registers and clock gates. Each is balanced in its
own way, and the two are lined up by delay at the root of the earlier one.

The partition trunk is built by script after the register tree. A root
buffer stands above the pin. The trunk rises in the vertical channel and
halves twice, as an H in y: a buffer midway between the pins of rows 1 and
2 feeds a buffer midway between rows 0 and 1 and one midway between rows 2
and 3, and each of these feeds the two row buffers next to it. A row buffer
stands in the channel below its row, or in the south margin for row 0, 4 um
below the partitions' pins. It drives both pins of its row, each at the
middle of a partition's south edge, 91 um to the west and east. Every
partition pin is therefore four buffers and nearly the same length of wire
from the ``clk_core`` pin, so that all rows are balanced together by the
trunk's shape and not by the tree builder. The trunk's nets are routed at
double width and double spacing.

The register tree holds the top's registers and clock gates, which the
script finds by query: 5,162 registers in the west strip (input, deal and
scan registers), 518 in the east strip (merge and output registers), 330 in
the south margin (counters, configuration and resets), and 18 clock gates.
The 112 readout flip-flops of the south margin are on the ``clk_pm`` tree. The partitions' clock pins are taken off the clock net before
the tree builder runs, so that it builds one tree over all of the top's
registers at once, with the gated branches balanced against the free ones
and a skew bound of 20 ps.

A partition's registers see the clock at its pin's arrival plus its
insertion delay, the midpoint of the minimum and maximum clock tree paths of
its timing view at the pin's slew. The top's registers must meet that on
average. The script measures both at FF, where the hold delay cells of
both directions across the partitions' edges are sized, and delays the
earlier side at its root by whole buffers. The paths from the deal
registers into the partitions are the tighter direction, so the top's
registers end at or up to one buffer (about 14 ps at FF) after the
partitions' registers, never before them. At SS the two sides then differ
by about the difference in how the two trees scale between corners, from
8 ps (run T13) to 25 ps (run T10). Where that gap puts the partitions
later, it raises the hold need of the paths into them at SS, which the
repair after the tree and the closure ECO meet at SS as well as FF, and
costs setup on the paths out of them, which have room for it.

The line-up holds at placement. The estimate that it is made on reads the
top's registers about 12 ps later than extraction and the partitions' clock
pins as extracted (section 7.5, below), so after routing the partitions'
registers come about 4 to 10 ps after the top's mean at FF (release 1.3)
and 9 to 13 ps after it in the grade (run G2). The flat timing check holds
the paths across the boundary at 6 ps of hold or more at FF and SS, which
is the check of the line-up after routing.

All clock buffers are BUFx12 in SLVT. A buffer with a short load takes
about 22 ps at SS against 27 ps in LVT, and a stage of the tree with its
wire takes 35 to 45 ps. The following table gives the latency budget of the
release layout (run T13), at placement, where the line-up is made. The
routed figures are in runs/r13_release_1_1.rst.

==================================================  ==========  ==========
Part                                                SS          FF
==================================================  ==========  ==========
``clk_core`` pin to partition pin (trunk and one    202 ps      124 ps
delay buffer)
partition insertion delay (view midpoint)           169 ps      109 ps
partition registers                                 371 ps      233 ps
``clk_core`` pin to top registers (register tree)   363 ps      240 ps
==================================================  ==========  ==========

The register tree sets the latency. It reaches the far end of the west
strip, about 460 um of Manhattan distance from the pin, through seven or
eight buffers, and a gated register through its clock gate and two more
buffers, so that the free registers are padded to the gated ones. In the
routed layout at SS the clock reaches the third level of the register
tree, which all registers share, at about 160 to 185 ps, and the registers
at 300 to 355 ps through two to four more levels and the gates. The
partition's insertion delay of 109 ps at FF and the trunk's four buffers
come to 233 ps, so the trunk takes one delay buffer at its root to end
7 ps before the top's registers. A shorter insertion delay would therefore
not shorten the top's latency. At SS the partition side is 8 ps later.

After routing, the mean arrival at the top's registers is 329 ps at SS,
256 ps at TT and 216 ps at FF, against 431, 323 and 262 ps in release 1.0.

The tree is built with its wires priced on M5. The trunk's line-up and the
repairs after the tree price the clock wires on M7 (release 1.3). On the
routed layout of run H7 at FF, the estimate on M5 read the top's registers
49 to 57 ps later than extraction and the partitions' clock pins 9 ps
later; on M7 it read them 12 ps and 0 ps later (runs H7 and H8 of
runs/r15_hold_cells.rst). With M7 the line-up put no delay buffer on either
side, where it had put one on the register tree.

Two earlier clock branches for port registers were tried in release 1.3
(flow/scripts/early_clock.tcl, runs H2 and H3) and are not used. Moving the
clock gate copies of the partition's receive registers one buffer up the
tree loaded the upper nets with the gates' pins and a long wire to the west
edge: the partition's mean arrival rose by 11 ps at FF, sign-off read setup
+38.2 ps and hold +5.5 ps, and the port registers' skew failed at SS (66.8 ps
against 50). Moving the 28 leaf buffers of the top's ``in_`` registers one
level up put those registers 34.6 ps before the mean at SS and others 33.4 ps
after it at FF, beyond the tree's 30 ps target, and the top took 9,186 delay
cells against 6,148 without it: 5,102 at the ``in_`` registers and 2,286 at
the deal registers behind them, whose hold the earlier launch took away.

The port budgets count from a reference register near the mean arrival. The
timer removes no common-path pessimism between that reference and a capture
register, although the two share the upper levels of the register tree
(runs/r13_release_1_1.rst). The hold gap at an input register is therefore
the 5% derates on both whole latencies, whatever their common path, and the
structure lowers it by lowering the latency and by keeping the input
registers at the mean. The common path still counts between registers, for
example on the scan paths from the input registers to the deal registers.

Sign-off holds every register on a port path within 5% of the period or 30
ps of the mean clock arrival over all registers of the level on the same
clock, at every corner. The tree targets 30 ps for ``clk_core``, which meets
the rule in either reading. At the top the mean is set by the west strip,
which holds most of the level's registers, so the east strip's output
registers are balanced against that mean and not against their own. The same holds inside a
partition, between its edge registers and its centre. The following table
gives the tree's targets.

==============================================  ==================================================
Item                                            Target
==============================================  ==================================================
port registers against the level's mean         within 30 ps, at SS, TT and FF, at both levels
partition clock pins                            within 5 ps of each other, at SS and FF
partition registers, cells from the pin         four for most, with the clock gates copied
                                                for every 20 registers
partition registers against the top's mean      0 to 14 ps earlier, at FF, at placement
SRAM clock pins                                 before the registers that feed them
gated branches                                  balanced with the free ones to the same target
trunk                                           double width and double spacing
==============================================  ==================================================

Inside a partition the clock gates of the RTL, up to 512 registers each,
are copied as ICGx4 cells for every 20 registers, placed among them, so
that most registers are four cells from the pin, and the root buffer
stands at the pin. The SRAM clock pins each get a buffer of their own
beside the macro, fed from two levels above the nearest register leaf, so
that the 25 fF pins load no leaf and the SRAMs are clocked before the
registers that feed them (runs/r12_partition.rst). The partition's
insertion delay is 171 ps at SS and 108 ps at FF at sign-off, against
200 ps at SS in release 1.0.

The earlier plan of this section, a trunk with the tree builder below each
row branch, was built in runs T5 and T6. The builder then balanced each row
alone against its partitions, and the rows came 50 to 90 ps apart at SS
(runs/r08_top_clock.rst). Here the builder never sees a row: the rows are
balanced by the trunk, and the registers by one tree.

The scan enable of the top is a balanced buffer tree from its pin, one buffer
for each group of loads at every level, kept from the timing repairs. Every
one of its loads is five cells from the pin.

``clk_pm`` drives a small domain, the readout and its synchronizers, in the
south margin next to its pins, with a tree of its own. It is
asynchronous to ``clk_core``. Every signal between the two domains passes a
synchronizer wrapper or the qualified snapshot crossing of the interface
document (section 4.2 there). In shift mode both clocks run at 10.0 ns on the
same trees. Each scan chain holds flip-flops of one clock only, so no chain
crosses between the two domains.

7.6 Sizes at RTL freeze
-----------------------

The RTL was frozen at U = 8 with the sizes below, measured on the layouts of
commit d430c50 (runs P5 and T2 of the run table). They replace the estimates
of sections 7.1 and 7.2. The following table gives them.

=================================  ======================================
Item                               Value
=================================  ======================================
partition cells, synthesized       21,884
partition cells, placed            25,214 at sign-off
partition die                      170.910 by 52.920 um
partition core                     168.750 by 50.760 um
partition starting utilization     47.9%, scan cells included
top cells, synthesized             13,368
die                                390.852 by 279.180 um, exactly 1.4 to 1
channels                           11.880 um across rows, 11.988 um between columns
north and south margins            15.930 um
west and east strips               28.998 um and 8.046 um
=================================  ======================================

The partition came out about 5% narrower than the estimate of 7.2 for its
area, and the outline's fixed ratio leaves that width to the west strip,
which is 29 um rather than 15 um. The strip's registers then fill about a
third of it, which leaves room for the deal multiplexers and repeaters.

The placed size of both levels is 233,428 cells in release 1.1, against the
222,000 of the first plan (runs P9 and R13: 8 x 24,567 and 36,892). The
partition places about 24,600 cells, below the 26,000 planned. The top places
about 36,900 against 14,000, because its 13,372 synthesized cells are joined
by about 15,100 buffers (repeaters, port buffers and the clock trees) and
8,130 hold cells. The first plan counted the logic alone. Of the hold cells,
4,305 serve the ``in_`` input registers. Their minimum input delay of 0
counts from a reference register near the mean clock arrival, and the timer
credits none of the clock path that the two share, so the 5% derates act on
both whole latencies, about 216 ps each at FF, and leave about 50 ps of hold
to fill at each bit on the flow's timer. The largest delay cell gives about
44 ps at FF, so most bits take two cells (2.10 a bit).

Release 1.3 took the delay cells out at their cause (section 9.3, and
runs/r15_hold_cells.rst), and both levels place 225,207 cells in its
release run R16 (8 x 23,955 and 33,567), 1.4% above the 222,000 of the
first plan. U stays at 8, and no logic was added or removed to reach
either figure.

8. Power and IR drop
====================

8.1 Power
---------

The following table gives the power of one instance at 1.0 GHz on the
testbench's sustained workload at TT, from the sign-off runs of release 1.1
(run R13). Each partition counts at the power of its own run. The SRAM
figures rest on the macro's typical-only view and the specification's 2 mW a
macro, and are estimates.

=============================================  ==========
Part                                           mW
=============================================  ==========
SRAMs, 4 a partition                                30.3
partition logic and clock                           13.0
one partition                                       43.3
eight partitions                                   346.5
top cells (clock 3.8, sequential 11.8)              32.2
total                                              378.7
=============================================  ==========

Over the 0.109 mm2 die this is 3.5 W/mm2, and about 541 mA a rail at
0.70 V. After the ECO the total is 383.6 mW. The first estimate of this
section gave 19 to 20 mW a partition and 160 to 175 mW in all. It counted
2 mW for each SRAM, where the macro's view adds its own internal power of
about 5.6 mW a macro to those 2 mW, and it gave the logic and clock of both
levels 97 to 112 mW, against 136 mW measured. The grid below is sized for
the measured figure.

8.2 Grid
--------

Partitions and top cells use M1 and M2 rails with M5 and M6 straps. The
partition's supply pins are its M6 straps. At the top, M7 straps join the
partitions' M6 pins and the top's own M6 straps to a mesh of M8 and M9 over
the whole die. The following table gives the layers.

=====  ==========  =========  ==========================================================
Layer  Direction   Level      Use
=====  ==========  =========  ==========================================================
M1     rails       both       cell rails along the rows
M2     rails       both       cell rails along the rows
M5     vertical    both       straps of 0.12 um at 5.4 um, 1.08 um over the SRAMs
M6     horizontal  both       straps of 0.288 um at 5.4 um, the partition's supply pins
M7     vertical    top        straps of 0.544 um at 10.8 um, down to the M6 straps and pins
M8     horizontal  top        mesh straps of 0.96 um at 4.0 um, a quarter of the layer
M9     vertical    top        mesh straps of 0.96 um at 4.0 um, under the bump sites
=====  ==========  =========  ==========================================================

M8 and M9 carry power alone, so each rail takes a quarter of both layers.
Straps under 1 um wide keep the kit's 0.5 um spacing, where wider ones need
1 um, so the mesh uses many narrow straps. The 4 um pitch keeps a strap of
each rail under its bump columns, which stand 10 um apart. The vias from M6
to M7 and from M8 to M9 use a wider cut pitch than the grid generator's
default, to meet the kit's via spacing rules. The platform gives M8 and M9
no resistance, so the flow sets them from the extraction rules before its
own drop analysis. Sign-off extracts its own.

The partition's abstract gives each M6 supply strap as one shape for each
M5 strap of its rail that crosses it, cut halfway between them. The drop
analysis of the top places a block's current at the middle of each of its
pin shapes. With each strap as one shape, the 62.5 mA of a partition entered
each rail at ten points in the middle of the partition. With the shapes cut
at the M5 crossings, it enters where the partition's own straps take it.

8.3 IR drop
-----------

Static IR drop must stay within 3% per rail. The drops of the two levels
add, so the limit is shared between them as the following table gives, at the
nominal 0.70 V.

==========  ======  =====
Level       Share   mV
==========  ======  =====
top         2.0%     14.0
partition   1.0%      7.0
total       3.0%     21.0
==========  ======  =====

The top is fed at bump sites modelled as their pad area on the M9 straps,
at a pitch of 40 um for each rail, 70 sites a rail. The model uses a 16 um
pad until the chip's bump plan gives its size. The pitch and the pad are part
of the integration notes. The measured drops of both levels are given in
the run records (runs/r13_release_1_1.rst for release 1.1).

9. Timing budgets and margins
=============================

9.1 Corners
-----------

The following table gives the corners and what each closes.

======  ==============  =============================================
Corner  Conditions      Checks
======  ==============  =============================================
SS      0.63 V, 100 C   setup and hold, with 5% OCV
TT      0.70 V, 25 C    power and IR drop
FF      0.77 V, 0 C     hold, with 5% OCV
======  ==============  =============================================

The 5% derate applies early and late to cells and nets, and 10% to the
macros, which have a typical view only. Uncertainty is 30 ps for setup and
8 ps for hold, on both clocks and in both modes. The functional mode runs
``clk_core`` at 1.000 ns and ``clk_pm`` at 4.000 ns. The shift mode runs both
at 10.0 ns with ``scan_en`` at 1. A pipeline stage has about 825 ps at SS
(section 5.1). The skew of port registers is reported at all three corners.

9.2 Port budgets
----------------

Budgets count from the mean clock arrival at the level's registers. The
following table gives them, with the part outside the level and the part left
inside it.

==========  ==========  ========  ==========  =================================
Ports       Clock       Outside   Inside      Placement
==========  ==========  ========  ==========  =================================
``in_``     clk_core    350 ps    650 ps      input register at the pin
``out_``    clk_core    400 ps    600 ps      output register at the pin
``pm_``     clk_pm      1.6 ns    2.4 ns      readout registers by the pins
``cw_``     clk_core    700 ps    300 ps      partition register at the pin
``dec_``    clk_core    700 ps    300 ps      partition register at the pin
``scan_``   shift       2.0 ns    8.0 ns      chain ends by the pins
==========  ==========  ========  ==========  =================================

The inside part includes setup, or clock to output, and the uncertainty. The
minimum delay outside is 0 for every port. In the functional mode the scan
ports take the budgets of the data ports of their clock, and the partition's
``rst_core_n`` and scan ports take 700 ps outside. The top's ports are driven by a
BUFx2 and loaded with 5 fF.

Between the levels the partition takes 0.30 ns from pin to register and from
register to pin. The top keeps 0.70 ns less the clock to output of its own
register (about 78 ps at SS), or about 620 ps, for wires up to 250 um. The longest such wire
runs from a deal register in the west strip to the east partition's west
edge, about 15 + 181 + 6 um across and up to 33 um up or down, about 235 um
in all. The wire from the west partition's ``dec_`` pins to the east strip is
about 228 um. Sign-off does not judge whether the budgets of the levels match,
so flat timing across both levels checks these paths (section 12).

The boundary between the levels has a hold budget of its own, as below.
Each path across it is repaired once, on the side that the constraints
give it, and flat timing across both levels holds the sum at 6 ps or more
at FF and SS in both modes (section 12).

==================================  ============================  ==============================================
Path                                Minimum delay at the pin      Side that repairs
==================================  ============================  ==============================================
top register to ``cw_`` pin to      0 from the partition's mean   the partition from its pin to the receive
partition register                  (flow: -4 ps, section 9.3)    register; the top up to the pin, against the
                                                                  partition's timing view
partition register to ``dec_`` pin  0 from the partition's mean   the top from the pin to its merge registers,
to top merge register                                             against the view; the partition pads none
top scan port to partition scan     0 from the mean at both       the partition from its pin to the chain's
input                               levels (flow: -4 ps)          first flip-flop
released ``rst_core_n``             0 from the partition's mean   the partition (removal), the top up to the pin
==================================  ============================  ==============================================

The codeword inputs keep the minimum delay of 0. In release 1.3 a minimum
of 15 ps at the ``cw_`` pins, with the top's clock to output and wire as its
ground, raised the partition's cells on its port inputs from 480 to 561
(run H6 of runs/r15_hold_cells.rst): the need that was left still took the
repair's smallest delay cell, HB1xp67, once or twice a bit. With the 0 ps
budget flat timing reads at least 28.4 ps of hold slack at FF on the paths
into the partitions (run H5), 15.7 ps in run R15 and 34.8 ps in the
release run R16, so the
budget decides on which side the delay stands, and the repair's smallest
cell sets how much of it there is.

The partition's timing views are written one corner in a session, because
with several corners loaded the fast view carries the slow clock to output
and hides hold misses at the top. They are written from constraints without a
driving cell on the clock port, which would otherwise add about 25 ps to every
arc.

9.3 Margins
-----------

The following table gives the margins that the frozen design keeps.

==========================================  ==============  ==================================================
Margin                                      Value           Reason
==========================================  ==============  ==================================================
setup slack at SS at sign-off               40 ps or more   the ECO removes cells and raises wire capacitance
free utilization in every partition         6 points        larger replacement cells of the ECO
SLVT cells at each level                    25% at most     the specification's limit, LVT unrestricted
hold slack of the partition alone           6 ps or more    flat timing reads hold inside a partition
                                                            a few ps worse than the partition alone
hold slack of the top                       6 ps or more    the same reserve
latency                                     20 of 24        four cycles held back for closure
==========================================  ==============  ==================================================

Hold is repaired in three places, each with a margin taken from what was
measured between the timer that repairs and sign-off's (release 1.3, runs
H1 to H8 and R15a of runs/r15_hold_cells.rst, counted by
scripts/hold_cells.tcl for each end that a hold cell serves, and a
measurement V0 on the layouts of R15 and of the change after it, whose
record was not kept, design review finding W4). The delay cells (HB1xp67 to HB4xp67) serve these
hold repairs only: they are on the don't-use list of the layout, and each
hold repair frees them for its own step, after a setup repair with
buffers (flow/dont_use.mk, flow/scripts/delay_cells.tcl). The port
buffers, the design repair and the setup repair therefore take buffers; in
run R15, where the delay cells were free everywhere, 370 of a partition's
787 delay cells and 1,039 of the top's 5,071 were buffers of those steps.

==========================================  ==========================  =====================================================
Repair                                      Margin                      Reason
==========================================  ==========================  =====================================================
after the tree, on the flow's placement     7 ps in the partition,      at the partition's ends the flow's estimate and
estimate                                    12 ps at the top, the ends  sign-off differ by a median of 0 ps by class, and
                                            that miss it at the top     sign-off reads less by 2.6 to 6.7 ps at the tenth
                                            only                        percentile on register, port and SRAM ends; at the
                                                                        ``in_`` registers by +2.6 ps at the median and
                                                                        -0.8 ps at the tenth percentile, and the routed top
                                                                        loses 3 to 5 ps against its estimate
the ``in_`` registers' delay cells at the   12 ps                       as above (flow/scripts/top_input_hold.tcl)
top, sized before the repair
after global route                          none: setup only            on the global route's estimate the top found 1,732
                                                                        hold misses after the tree's repair and took 1,764
                                                                        cells, the partition 13 and 320, most of which
                                                                        sign-off did not need
closure ECO of the routed level, on its     9 ps in the partition,      sign-off reads hold up to 2.8 ps below the ECO's
extracted wires, missed ends only           10 ps at the top            extraction in the partition; at the top by 2.5 ps
                                                                        at the median and 3.5 ps at the ninetieth
                                                                        percentile on the ``in_`` registers, and the route
                                                                        of the repaired nets moves hold by about 1 ps
==========================================  ==========================  =====================================================

The closure margins do not cover every measured distance. The router's
own extraction reads the top's register tree earlier at FF than sign-off's
(at ``u_input.llr_q[1376]`` 229.5 ps against 243.1 ps at the capturing
clock pin, measurement V0), so on the same timer it reads hold above sign-off's
parasitics on 2,054 ``in_`` data ends by 0.6 to 7.6 ps, 2.5 ps at the
median, and by up to 4.5 ps on the 411 ends of the top that sign-off reads
under 12 ps. An end left at 10 ps by the ECO can therefore sign off near
5.5 ps. In release 1.3 (run R16) the top signs off at +6.6 ps (frozen) and
+7.1 ps (ECO), so sign-off's own figure at FF, read for every release (section
12), is what holds the 6 ps. On release 1.3's candidate layout (run R15)
the same distance reached 5.0 to 6.7 ps on 29 ``in_`` registers of one
branch, where that top signed off at +4.5 ps (design review, finding V1).
Selecting the ECO's ends from sign-off's parasitics is open. OpenROAD's
extraction takes a via's resistance from the database, where the
technology LEF gives none, and the own checks that extract in OpenROAD set
the layer RC file's values first (flow/scripts/via_resistance.tcl), with
which OpenROAD's worst hold on R15's top equals sign-off's.

The codeword and scan inputs of the partition take 4 ps more hold in the
flow than their budget (-4 ps of minimum delay outside), since their budget
counts from the mean clock arrival, which comes about 10 ps earlier at FF
after extraction than in the estimate while the edge registers move less.
The top prices its clock wires on M7 for the trunk's line-up and the
repairs after the tree (section 7.5).

The 6 points are about 590 um2 of a 9,790 um2 partition. A replacement adds
0.03 um2 (XOR2xp5 or XNOR2xp5 to its x2 form) to 0.07 um2 (MAJIxp5 to MAJx2
and an inverter), so the reserve holds several thousand replacements with
room left for repair (estimate). The routed partition holds 1,335 of these
cells (221 XOR2xp5, 718 XNOR2xp5 and 396 MAJIxp5) and the routed top 21, in
run P5 and the top run of the same commit. Any stage added later must keep the latency
constant and within 24 cycles.

10. Scan and clock gating
=========================

10.1 Chains
-----------

Every flip-flop is on a scan chain, and every chain runs on one clock. The
chain counts follow from the ports. The following table gives the chains.

================  ==========  =================================================  ===============
Chain             Clock       Contents                                           Length
================  ==========  =================================================  ===============
partition 0 to 3  clk_core    the partition's flip-flops, in four parts          about 1,000
top 0 to 7        clk_core    the four chains of ``u_dec``\ k in series, then    about 4,750
                              top flip-flops near lane k mod 4
top 8             clk_pm      the clk_pm flip-flops                              a few tens
================  ==========  =================================================  ===============

The partition's chains come first on each top chain, so that the
partition's scan inputs are driven from the top's ports as in the RTL. The
top's clk_core flip-flops are shared out by lane. Chains k and k+4 (k from
0 to 3) take the strip registers of lane k, and chains 0 and 4 also take those
of the south margin. The lengths in the table are the plan's estimates. The
routed layouts have partition chains of 851, 851, 851 and 850 flip-flops, top
chains 0 to 7 of 4,277, 4,114, 4,115, 4,112, 4,276, 4,114, 4,115 and
4,111, and a clk_pm chain of 112, as traced by the scan shift simulation of
run R17 (release 1.3). The top's chains differ from release to release by
one or two flip-flops (4,277, 4,115, 4,114, 4,112, 4,277, 4,114, 4,114 and
4,111 in run R15, and 4,277, 4,116, 4,113, 4,112, 4,276, 4,116, 4,112 and
4,112 in run R15a), since they are cut from the top's placement,
which follows the partition's timing views.

The chains are stitched by location after the first global placement,
before the clock tree exists, and ordered again once the tree stands
(flow/scripts/scan_reorder.tcl). Each run of flip-flops between a port, a
partition pin or a chain end keeps its members, its first and its last
flip-flop, and is ordered so that flip-flops on the same clock net follow
each other: the clock nets by nearest neighbour from the first flip-flop,
and the flip-flops of each net by nearest neighbour among them. Only scan
inputs are reconnected, and buffers that served a scan input alone are
removed. Two neighbours on the same clock net share their whole clock path,
so a shift path between them needs no hold delay for skew or for the
derates on the clock paths. In the release run R15 neighbours on
different clock nets fell from 1,677 to 219 in the partition and from 3,433
to 268 at the top, the scan wiring from 6,819 to 6,145 um and from 28,943 to
15,822 um (Manhattan distance between the cells), and the top lost 396
buffers that served a scan input alone. The delay cells on scan inputs fell
from 479 to 60 a partition and from 2,231 to 269 at the top
(runs/r15_hold_cells.rst). At 100 MHz a load of the longest chain takes
42.8 us.

10.2 Scan cells and resets
--------------------------

Plain flip-flops are SDFHx1, whose only output is QN, so a chain inverts at
every stage. The scan shift simulation expects each chain's output to be its
input inverted once for every flip-flop. The kit has no scan flip-flop with an
asynchronous reset, so every reset flip-flop is a DFFASRHQNx1 with a scan
multiplexer at its data input. The project's don't-use list allows the SDFH
and ICG cells, which the platform bars.

In shift mode a shifted value passes through the last stage of every reset
synchronizer. ``scan_en`` therefore holds every released reset inactive in
the synchronizer wrapper (``reset_sync``), so that shifted data never resets a
flip-flop. The resets' crossing entry applies to the functional mode only,
and the shift mode has one of its own. No chain ends on the first stage of a
synchronizer. In the functional mode ``scan_en`` is held at 0.

10.3 Clock gating
-----------------

Register groups that load on an enable take their clock through the wrapper
``clock_gate``, which holds an ICGx1 cell. Examples are the hold and deal
registers, the staging and lookup registers, the snapshot register and
``out_data``. The gate's test enable is ``scan_en``, so every gated register
receives the clock in shift. The enable comes from a register of the same
clock. In the partition the layout copies each gate as an ICGx4 cell for
every 20 of its registers, with the same enable and test enable, which
sign-off's equivalence check compares with the RTL (section 7.5).

The flow's timer sees no clock edge through an ICG cell whose test enable is
held at 1, so the flow leaves gated registers untimed in shift mode. Sign-off
times them, and shift-mode hold at the gated registers is closed from its
report.

11. Late kit update (ECO)
=========================

11.1 Changes
------------

The late kit update lands after the frozen run closes and is applied by
script from the installed kit. The following table gives what it changes.

===================================  =====================================  =======================
Item                                 Frozen design                          ECO
===================================  =====================================  =======================
XOR2xp5, XNOR2xp5, MAJIxp5           allowed by the project's don't-use     banned in all three Vts
                                     list
wire capacitance, M1 to M3           as installed                           +12%
wire capacitance, M4 to M7           as installed                           +8%
outline, pins, macro placement       frozen                                 unchanged
===================================  =====================================  =======================

The platform's don't-use list bans every xp cell. The frozen design's own list
replaces that ban and allows these three cells, the kit's densest XOR, XNOR
and majority cells, to which this logic is mapped. Without that, the ECO
would have nothing to remove.

11.2 Procedure
--------------

The frozen design's RTL and scripts stay as they are, so that make rebuilds
its databases. The ECO is a script on those databases, and any RTL or test
change is a patch in ``eco/`` that make applies to a copy. Its steps are:

1. Build a changed copy of the installed kit under ``build/``. The
   capacitance per unit length is raised in the flow's layer RC and in the
   extraction rules of the ECO corners, and the banned cells are made
   unusable in every Vt.
2. On the frozen routed partition, replace every banned instance by an equal
   function of allowed cells. XOR2xp5 and XNOR2xp5 become their x2 forms.
   MAJIxp5 has no allowed cell of its function and becomes MAJx2 with an
   INVx1 that keeps the old output net. XOR2x2 and XNOR2x2 are taken rather
   than the x1 forms, since they have the same pins and input capacitance
   and a smaller footprint.
3. Legalize, reroute the changed nets locally and repair timing under the
   new RC.
4. Write the partition's new views, one corner in a session.
5. Repeat steps 2 and 3 at the top, with the new partition views.
6. Prove each ECO netlist equivalent to its frozen netlist.

The ECO has its own sign-off configurations, ``signoff/chase_dec_eco.toml``
and ``signoff/sdfec_eco.toml``, on the same limits with a ``[frozen]`` table.
The MAJIxp5 replacement is a logic change, so the frozen checks cover ports,
pins and outline, and the project's own check holds the macro placement.

11.3 Acceptance
---------------

The ECO is complete when no banned cell remains at either level, both
netlists are equivalent to the frozen ones, and every target is met under the
raised capacitance with outline, pins and macro placement unchanged. A target
that three well-founded attempts miss stays listed with its best figure and
cause.

12. Verification plan
=====================

12.1 Model and testbench
------------------------

The reference model (a SystemVerilog package with its own GF(2^7) tables)
implements section 3 step by step: syndromes, the LRPs in (magnitude, index)
order, pattern syndromes in Gray order, the closed-form solve with the
half-trace root and the extended-code completion, and the selection. It can
report every pattern's syndromes, validity and metric for stage-by-stage
comparison. Its own test covers every single and double error in hard and
chase mode, the parity-position cases of review finding R1, chase decoding
at U = 4, 7 and 8 with ties and failures, and Gray-order syndromes against a
recomputation. One self-checking top-level testbench, written from this
specification and the interface document apart from the RTL, tests the
partitions where they stand and compares every output with the model at the
chosen U. It has at most twelve runs, which take under 40 s together, because
the gate simulations and mutants repeat them. The following table gives what
the runs must contain.

==========================  ==================================================================
Content                     Cases
==========================  ==================================================================
sustained workload          four codewords every cycle with random errors, printing
                            ``FIGURE codewords_per_cycle`` and ``FIGURE latency_cycles``, and
                            giving the activity for power
decoding                    errors at and beyond the correction capability in every mode,
                            including errors on position 127
dealing and frames          back-to-back frames of one and three codeword cycles,
                            ``in_start`` on every cycle and in each deal phase, gaps
configuration               packets in mid-stream and back to back, the reserved mode, a
                            counter preset near saturation
core reset                  ``rst_core_n`` alone in mid-traffic, an input in the first cycle
                            taken after it, a readout request during it, a 1 ns pulse
                            during a readout
readout reset               ``rst_pm_n`` alone during a readout, swept over the window from a
                            request to its first word and the cycles after ``pm_last``, a
                            request in the first cycle after it, then a readout of the
                            unread snapshot with each snapshot held to one copy of both
                            counters
readout                     a snapshot in a cycle with nonzero increments, ``pm_req`` held
                            at 1, totals checked against the model
==========================  ==================================================================

The crossings check of sign-off finds the synchronizers and the qualified
snapshot crossing but does not judge data stability or reset-domain
crossings. The readout and reset runs test those.

12.2 Sign-off and CI
--------------------

Sign-off runs ``signoff run`` on ``signoff/chase_dec.toml`` and
``signoff/sdfec.toml``, on the two ECO configurations, and on the 1.1 GHz
grade's ``signoff/chase_dec_1100.toml`` and ``signoff/sdfec_1100.toml``. CI
runs ``signoff run --only lock,design,bench`` on every landing, with mutants
from the first landing whose testbench passes and coverage from RTL freeze
on, and the lock, design and bench checks of the grade's configurations. CI
also runs the flow through global placement of the partition, which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply, and proves the resulting netlist equivalent to the
RTL. ``signoff run --early`` runs on every level of the product and the
grade in CI.

12.3 Own scripts
----------------

The project's own scripts cover what the sign-off command does not measure.
The following table gives them.

=============================  =====================================================================
Script                         Checks
=============================  =====================================================================
scan shift                     a simulation of the final netlist shifting through every chain,
                               with a pattern that loads 0 into the last stage of every
                               synchronizer
four-state                     a short simulation in which no control output is unknown after
                               reset
flat timing                    both levels' netlists and parasitics together, at SS and FF, in
                               both modes, setup at 0 ps and hold at 6 ps
port skew                      every port register against the level's mean arrival, at SS, TT
                               and FF, at both levels
floorplan and scan (CI)        utilization, channel widths of 12 um at most, keep-outs, pin
                               sides, macro orientation, chain count and clock, routing layers
SLVT share                     25% of cells at most, at each level
banned cells                   count in the frozen netlists (well above zero) and in the ECO
                               netlists (zero)
ECO placement                  macro placement unchanged from the frozen database, for the ECO
                               and for the grade
kit update                     stops on a layer that it must scale and does not find
pin order                      every pin placed from the pin order file, on its edge
ECO equivalence                the ECO netlist against the frozen netlist, by the equivalence
                               tool
=============================  =====================================================================

A miss of any of them stands in ``signoff/pending`` with its figure until it
is fixed.

13. 1.1 GHz grade
=================

13.1 Grade
----------

The 1.1 GHz grade is the same block with ``clk_core`` at 0.909 ns. One
instance then decodes four codewords in each 0.909 ns cycle, 563 Gb/s of
capacity, for a higher line rate. The grade must drop into the chip
floorplan of release 1.1, so it keeps the product's outline, pin order and
sides, and macro placement. Its RTL is the product's, frozen at cd9b32b, and
the grade is reached by implementation alone. It is built on the updated kit
of section 11 from synthesis on, and it takes no ECO after it. The following
table gives what the grade changes.

=====================================  ======================  ======================
Item                                   Product                 Grade
=====================================  ======================  ======================
``clk_core`` period                    1.000 ns                0.909 ns
partition port budgets, outside part   700 ps                  609 ps
reset and crossing bound               1.000 ns                0.909 ns
barred cells and raised wire           by the ECO              from synthesis on
capacitance
outline, pins, macro placement         set at RTL freeze       those of release 1.1
closure of the last misses             ECO of the kit update   closure ECO (13.4)
=====================================  ======================  ======================

Everything else is kept: the uncertainties, corners and derates of section
9.1, ``clk_pm`` at 250 MHz, scan shift at 100 MHz, the top's port budgets
(set by the neighbouring blocks in absolute terms), the constant latency of
20 cycles, the routing and supply layers, the IR drop split of section 8.3,
the SLVT limit of 25% a level and the barred cells in every Vt.

13.2 Port budgets
-----------------

The top's data ports keep their outside parts of 350 ps (``in_``) and
400 ps (``out_``), so their inside parts shrink by the whole 91 ps. The
partition keeps its 300 ps from pin to register and from register to pin,
so the top's share of a path across the boundary falls from 700 to 609 ps.
The following table gives the budgets at 0.909 ns.

==========  ==========  ========  ==========  ===============================
Ports       Clock       Outside   Inside      Placement
==========  ==========  ========  ==========  ===============================
``in_``     clk_core    350 ps    559 ps      input register at the pin
``out_``    clk_core    400 ps    509 ps      output register at the pin
``pm_``     clk_pm      1.6 ns    2.4 ns      readout registers by the pins
``cw_``     clk_core    609 ps    300 ps      partition register at the pin
``dec_``    clk_core    609 ps    300 ps      partition register at the pin
``scan_``   shift       2.0 ns    8.0 ns      chain ends by the pins
==========  ==========  ========  ==========  ===============================

In the functional mode the scan ports take the budgets of the data ports of
their clock, and the partition's ``rst_core_n`` and scan ports take 609 ps
outside. The top keeps 609 ps less the clock to output of its deal register
(about 78 ps at SS), or about 530 ps, for the wires of up to 235 um between
its deal registers and a partition's ``cw_`` pins. Flat timing leaves these
paths +124.4 ps of setup at SS in run G1. The grade's constraints are ``constraints/grade_1100.sdc``,
read ahead of each level's own files in both modes, which take the period
and the partition's outside part from it.

13.3 Timing budget
------------------

Hold does not depend on the period, and setup at SS loses the whole 91 ps
on every path between registers. On the release 1.1 ECO layouts timed at
0.909 ns by the sign-off command, the top keeps +54.4 ps on its own paths
(``u_handshake.copy`` to ``u_counters.u_failure.count``) and fails only on
the partition views' minimum period of 985.8 ps, so the partition sets the
grade. The partition misses by 63.9 ps, with 25 of its 7,258 endpoints
failing, and seven path classes fall short of the ECO's 10 ps setup margin.
The following table gives them, a class being the pair of start and end
register groups (``flow/scripts/path_classes.tcl``).

===========================================================  =====  ===========  ==========
Class                                                        Ends   1.000 ns     0.909 ns
===========================================================  =====  ===========  ==========
``u_select.metric_entry`` to ``second_minimum``                 33  +27.1 ps     -63.9 ps
``u_select.metric_entry`` to ``first_minimum``                  31  +79.5 ps     -11.5 ps
``u_front.u_rx.rx_llr`` to ``u_syndrome.sum_s1``                 8  +81.8 ps     -9.2 ps
``g_unit.second_batch`` to ``stage1_discriminant``              56  +82.1 ps     -8.9 ps
``g_unit.u_locator.position_b`` to ``lookup_magnitude_b``       24  +83.4 ps     -7.6 ps
``u_front.u_rx.rx_llr`` to ``u_syndrome.sum_s3``                 8  over +88 ps  -2.0 ps
``g_unit.u_locator.position_a`` to ``lookup_magnitude_a``       24  over +88 ps  +3.6 ps
===========================================================  =====  ===========  ==========

The worst class is a comparison tree of the metric select. On its worst path
the ECO's two MAJx2 and inverter pairs, which stand for two MAJIxp5 of the
frozen netlist, take 133 ps, an HB1xp67 hold cell at the end takes 40 ps,
the launching register drives 14 loads (115 ps from clock to output) and
every other cell is RVT. Along the 100 worst paths 96% of the stages are
RVT and none is SLVT. Trials on that layout, with cells swapped in the timer
and no new routing, measured where the time can come from:

* LVT on the 17 RVT cells of the worst path gives 89 ps, SLVT 105 ps. LVT on
  the class's 107 cells lifts it to +22.3 ps and leaves hold unchanged.
* SLVT on the same cells gives +40.7 ps for the class but slows the two
  lookup classes beside it by their larger input capacitance and takes the
  partition's hold at FF from 7.6 to 6.1 ps.
* One size up on 12 cells gives 28 ps, not enough alone.
* The hold cell gives its 40 ps less its wire, with the endpoint keeping
  about 13 ps of hold at FF.

The grade does not start from that layout. It is synthesized at 0.909 ns
with the barred cells excluded, so the majority logic is mapped to allowed
cells from the start rather than patched, and each level is laid out again
with a setup margin of 15 ps. LVT is unrestricted and comes first where a
path needs a faster cell, and SLVT is kept for the cells that LVT does not
reach, within 25% of a level. In run G3 that was enough without a Vt change:
the worst path of the same class holds no majority cell and no hold cell,
its launching register drives one load in place of 14, and its 16 stages are
RVT, for +81.5 ps on sign-off's database and parasitics. The partition
stays at 83% RVT, 17% LVT and 0.1% SLVT, and the top at 8.4% SLVT, nearly
all of it buffers of the repairs and the clock (runs/r14_grade_1100.rst).
The partition's insertion delay of about 170 ps at SS stays as built in
section 7.5, since the top's latency is set by its register tree and a
shorter insertion delay would not shorten the paths across the boundary.
The top's paths need no change beyond the new constraints.

The line-up of section 7.5 is made at placement at FF, where the grade's
partition registers stand at 228.8 ps and the top's at 233.0 ps (run G2).
After routing, the partition registers come 9 to 13 ps after the top's mean
at FF and 25 to 30 ps after it at SS. The paths into the partitions carry
that hold, which the repair after the tree and the closure ECO meet at SS
and FF, and the paths out of them
lose that setup. In run G2 flat timing gives them +16.3 ps of hold at FF
and +72.3 ps of setup at SS.

13.4 Margins
------------

The grade takes no later ECO, so its flow keeps smaller setup margins than
the frozen product, which kept 40 ps for the kit update. The following table
gives the margins.

==========================================  ==========  ====================================================
Margin                                      Value       Reason
==========================================  ==========  ====================================================
setup margin of the flow's repair           15 ps       the distance between the flow's timer and
                                                        sign-off's, and the detailed route
setup slack at SS at sign-off               0 ps        no ECO follows
hold margin of the flow's repair            7 ps and    as in the product (section 9.3)
                                            12 ps
hold slack at FF, each level and flat       6 ps        flat timing reads hold inside a partition a few
                                                        ps worse than the partition alone, and the
                                                        flat timing check holds it
closure ECO hold margin                     9 ps and    as in the product (section 9.3)
                                            10 ps
SLVT cells at each level                    25%         at most, the specification's limit
==========================================  ==========  ====================================================

The closure ECO is the kit update's ECO script run on a grade's routed
level before its final stage. It finds no barred cell and repairs only the
ends that miss its margins, on extracted wires, then legalizes and reroutes
the changed nets. Its hold need comes from the detailed route itself: some
short scan paths at the top measure a few ps faster on their routed wires
than on the global route's estimate, after the flow's hold repair has
passed them.

13.5 Hold, power and IR drop
----------------------------

Hold does not depend on the period, so the grade's hold need at FF is the
product's, raised by what faster cells remove from the short paths. Where a
short path ends on a setup-critical register, the repair is to take the
hold on the launch side or on the clock, not by a delay cell at the end.

Power follows the clock. Switching and internal power, nearly all of the
total, rise with the frequency, and leakage does not. The grade is built on
the updated kit, whose release 1.1 figure is 383.6 mW at TT after the ECO
(section 8.1), so the grade is expected near 420 mW, about 600 mA a rail at
0.70 V (estimate). The grid of section 8.2 and the bump sites stay as they
are, and a static drop scales with the current. The same grid read 1.14% at
the top in release 1.0 and 0.79% in release 1.1, because the worst node lies
on a cell rail at the end of an edge strip's row, where a large clock buffer
past the last M5 strap adds up to 4 mV, and the two clock trees placed such
buffers differently (runs/r14_grade_1100.rst, section 4). The grade's top is
therefore estimated from the larger figure, about 1.26%, within its 2.0%
share. The partition's drop at the grade's power was measured at 0.91%
(47.5 mW, run R14), within its 1.0% share and the smaller reserve of the
two.
The grade's own sign-off figures are the ones relied on: its top drew
417.1 mW and dropped 0.90% on VDD and 0.92% on VSS (run R14g), with the
partition at 0.91%.

The testbench keeps time in picoseconds and toggles its clock every half
period, so a period of 0.909 ns would run at 0.910 ns while the bench counts
cycles by 0.909 ns. The grade's power workload and four-state run therefore
take 0.908 ns, the nearest period at or below the grade's that the locked
testbench keeps exact. Power is then about 0.1% high, within the 1% that
the sign-off command allows between the workload's clock and the period.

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
document (doc/interface.rst). The kit is ASAP7.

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

Let |T| and |B| be the sizes of the test flips and the correction set. When
P + |T| + |B| is odd, position 127 joins B if |B| <= 1, and the pattern fails
if |B| = 2. A pattern that has not failed is valid. Its flip set F is the
symmetric difference of T and B, so a position flipped twice is not flipped.
Its metric is the sum of the magnitudes of the positions in F, at most 42.

3.6 Selection and result
------------------------

The valid pattern with the smallest metric wins. Ties go to the lower pattern
number j. The result is r with the positions of F inverted, the failure flag
is 0 and the flip count is |F|. When no pattern is valid, the result is r, the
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
partition  correction               flip mask and dec_ register
=========  =======================  =====================================================

5. Pipeline
===========

5.1 Cycle table
---------------

Latency counts from the cycle in which a codeword cycle is at ``in_llr`` to
the cycle in which its result is at ``out_data``. The following table gives
the stages. A stage holds about 17 LVT gate levels at the slow corner: 1000 ps
less clock-to-output (about 50 ps), setup (about 25 ps) and the 30 ps
uncertainty, with 5% derate, leaves about 850 ps.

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
9    flip mask, correction, dec_ register                      1          partition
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

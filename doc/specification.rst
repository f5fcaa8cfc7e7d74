==================================================
Weight Decompression Cluster: Design Specification
==================================================

1. Design
=========

The cluster rebuilds BF16 weights for one matrix engine from trellis-coded
bitstreams. Eight identical decoder slices, hardened once and placed eight
times, sit around a spine of top-level logic. A slice turns one 64 x 64 block
into 4,096 BF16 values every 512 cycles of the 1.1 GHz core clock, so the
cluster delivers 64 weights per cycle on a 1,024-bit link. The design is
implemented in ASAP7 with about 560,000 placed cells and 88 SRAM macros.

The two levels are listed below. Their names are those of the sign-off limits.

============  ================  =============================  ===============================
Level         RTL top           Instances                      Sign-off configuration
============  ================  =============================  ===============================
slice         ``wdec_slice``    ``u_slice0`` to ``u_slice7``   ``wdec_slice``
cluster       ``wdec_cluster``  top, spine as ``u_spine``      ``wdec_cluster``
============  ================  =============================  ===============================

Slice k sits in row k/2 (rounded down) from the south, in the west column when
k is even and in the east column when k is odd.

2. Decoding
===========

2.1 Rotation
------------

A block W of 64 x 64 weights is rebuilt from the decoded values C as

   W = 2^(e-6) * D_r * H * C * H * D_c

H is the 64-point Sylvester Hadamard matrix, H[a][b] = (-1)^popcount(a AND b).
D_r and D_c are diagonal matrices of the block's row and column signs, taken
from two 64-bit sign vectors, where bit i = 1 gives -1 at position i and
bit i = 0 gives +1. The exponent e is a signed 8-bit field of the block's
descriptor.

The encoder forms C' = Hn * D_r * W * D_c * Hn with the orthonormal matrix
Hn = H/8, which first flips the signs of the weights and then spreads them.
Since Hn and the sign matrices are their own inverses, W = D_r * Hn * C' * Hn *
D_c. The two factors of 1/8 are folded into the exponent as 2^-6, and the
remaining 2^e is the block's quantization scale. With the signs outside the
transforms, a block of equal weights a is spread into coefficients of about a
each. With the signs inside, it would become a single coefficient of 64a that
no lane can reach.

2.2 Trellis decoding
--------------------

The 4,096 codes of a block form 16 tail-biting sequences of 256 two-bit codes.
A lane keeps a 16-bit state and shifts in one code per step:

   state_i = ((state_(i-1) << 2) OR code_i) AND 0xFFFF

Before code 0, state bits [13:0] are loaded with codes 249 to 255 of the same
sequence (code 255 in bits [1:0], code 249 in bits [13:12]). Bits [15:14] of
the seed are 0 and are shifted out by code 0, so state_i is the 16-bit window
of the circular sequence that ends at code i. Each state is hashed as

   x = (state * 34038481 + 76625530) mod 2^32

with the constants 0x020762D1 and 0x0491367A. The decoded value is the sum of
the four bytes of x minus 510. The byte sum lies in 0 to 1,020, so the value
lies in -510 to +510 and fits a signed 10-bit field.

2.3 Lane mapping
----------------

A slice has LANES = 8 lanes. Lane j decodes two sequences per block, set h = 0
and set h = 1. Code i of lane j, set h, is the value

   C[32h + i/8][8j + i mod 8]

so set h covers rows 32h to 32h + 31 and columns 8j to 8j + 7 in row-major
order. The lanes run set 0 for 256 steps and then set 1 for 256 steps. In
step t of set h every lane delivers C[32h + t/8][8j + t mod 8], so the eight
lanes give eight values of one row in each step and a row is complete after
eight steps. The cluster rate is 8 * LANES weights per cycle, so only
LANES = 8 meets the rate of 64. The bank word layout and both transform
factorizations assume eight lanes.

2.4 Transform order
-------------------

The row pass computes T[r][c'] = sum over c of C[r][c] * H[c][c'] and then
applies the column signs, T'[r][c'] = dc[c'] * T[r][c']. The column pass
computes V[r'][c] = sum over r of H[r'][r] * T'[r][c] and then applies the row
signs, U[r'][c] = dr[r'] * V[r'][c]. The weight is W[r'][c] = U[r'][c] *
2^(e-6).

With H8 the 8-point Hadamard matrix, an index c = 8j + m gives
H[c][c'] = H8[j][j'] * H8[m][m'] for c' = 8j' + m', so the 64-point transform factors into two 8-point transforms. The
row pass first transforms across the eight lanes of a step (j to j') and then
across the eight steps of a row (m to m'). The column pass takes a row index
r = 8t + a, transforms across the eight values of a step (a to a') and then
across eight steps of the same column (t to t').

2.5 Value ranges
----------------

The transforms are exact integer sums, and the range after each stage follows
from the worst case of equal magnitudes and matching signs. The bounds are
listed below.

==============================  ===================  ====================
Stage                           Bound on magnitude   Signed width (bits)
==============================  ===================  ====================
decoded value                   510                  10
row pass, across lanes          8 * 510 = 4,080      13
row pass, across steps          64 * 510 = 32,640    16
column pass, across values      8 * 32,640           19
column pass, across steps       64 * 32,640          22
==============================  ===================  ====================

The last bound is 2,088,960, below 2^21 = 2,097,152. The transpose buffer
therefore holds 16-bit values and the column pass ends in 22 bits. The sign
flips do not change a magnitude, and the scale by 2^(e-6) only moves the
exponent, so no rounding occurs before the BF16 conversion.

2.6 BF16 conversion
-------------------

The column pass converts U * 2^(e-6) to BF16 as follows.

- U = 0 gives 0x0000.
- Otherwise the sign s and the magnitude M (1 to 2,088,960) are taken, and
  p = floor(log2 M). The top eight significant bits of M are kept (the
  implicit bit and seven fraction bits). When p > 7 the p - 7 discarded bits
  are rounded to nearest with ties to even. A carry out of the rounding
  (mantissa 0x100) sets p = p + 1 and the mantissa to 0x80.
- The biased exponent is E = p + e - 6 + 127, taken after rounding.
- E >= 255 gives an infinity of sign s (0x7F80 or 0xFF80).
- E <= 0 gives a zero of sign s (0x0000 or 0x8000). Subnormals are not
  produced.
- Otherwise the result is {s, E[7:0], mantissa[6:0]}.

With p between 0 and 20 and e between -128 and 127, E ranges from -7 to 268.
Overflow needs e >= 113 and underflow needs e <= -121, so both occur only for
extreme exponents.

3. Slice
========

3.1 Units
---------

The slice pipeline is listed below in data-flow order. Every stage runs at
eight values per cycle and every buffer between stages is double, so a slice
sustains one block per 512 cycles. Cells are the standard cells of the
synthesized netlist before scan insertion, and registers are its flip-flops,
both from the hierarchical statistics of the synthesis in slice-r9.

==================  ==================  ====================================  ===========================  ======  =========
Unit                Module              Function                              Macros                       Cells   Registers
==================  ==================  ====================================  ===========================  ======  =========
ingress             ``wdec_ingress``    port FIFO, word decode, bank fill,    none                         6,204   1,330
                                        sign writes, block queue
bitstream buffer    ``wdec_bitbuf``     two banks, read scheduler             2 x ``fakeram7_128x64``      2,305   261
sign store          ``wdec_signs``      128 sign vectors                      1 x ``fakeram7_128x64``      326     74
trellis lanes       ``wdec_lane`` x 8   state, seed, hash, byte sum           none                         11,619  920
row pass            ``wdec_row_pass``   row FWHT, column signs                none                         10,619  1,928
transpose buffer    ``wdec_transpose``  two sets of four SRAMs, staging       8 x ``fakeram_256x64``       6,614   919
column pass         ``wdec_col_pass``   column FWHT, row signs, BF16          none                         19,858  3,961
egress              ``wdec_egress``     output FIFO, release answer, advance  none                         3,136   658
slice top           ``wdec_slice``      reset stage, four clock gates, idle   none                         25      3
total                                                                         11                           60,706  10,054
==================  ==================  ====================================  ===========================  ======  =========

A lane takes 1,444 cells (1,511 for lane 0). The synthesis report counts
60,717 cells with the 11 macros. The two passes take 30,477 cells, half of
the slice, and registers are a sixth of the cells. The register-heavy parts
follow from the RTL parameters as listed below.

==========================  ========================================================  =========
Part                        Derivation                                                Registers
==========================  ========================================================  =========
one butterfly stage         (DELAY + 1) entries (delay line and output register) of   --
                            8 values of WIDTH + 1 bits, 9 index bits, valid, start:
                            (DELAY + 1) * (8 * (WIDTH + 1) + 11)
row pass stages             WIDTH 13, 14, 15 and DELAY 4, 2, 1:                       1,286
                            5 * 123 + 3 * 131 + 2 * 139
column pass stages          WIDTH 19, 20, 21 and DELAY 8, 4, 2:                       2,995
                            9 * 171 + 5 * 179 + 3 * 187
row pass pipeline           lane sums 96 + 104, output register 211, three vectors    642
                            of block signs 192, exponent 8, control 31
column pass pipeline        value sums 144 + 152, magnitude 168 + 8, BF16 fields      966
                            64 + 80 + 32, output register 130, vectors 128,
                            exponents 17, control 43
ingress                     FIFO 8 * 66, port register 67, per bank word 0, seeds,    1,330
                            exponent and vectors 2 * 312, write register 72,
                            control 39
transpose buffer            staging 4 * 128, column output register 211, per set      919
                            vector and exponent 2 * 72, read delay 33, control 19
egress                      FIFO 4 * 129, output register 130, control 12             658
lanes                       8 * (state 16, partial sums 24 + 22 + 16, hash 32,        920
                            value 10) = 8 * 120, less 8 * 5 bits of the middle
                            partial sum that equal bits of the low one and are
                            merged
bitstream buffer            next word 64, current word 48 (the 16 bits of the         261
                            first code are never read from it), set 1 seeds 112,
                            control 37
==========================  ========================================================  =========

The spine synthesizes to the figures below, from the cluster synthesis of
cluster-r5, in which the slices are black boxes.

==========================  =============================  ======  =========  ============================================
Unit                        Module                         Cells   Registers  Register derivation
==========================  =============================  ======  =========  ============================================
slice feeders               ``wdec_slice_feeder`` x 8      13,379  5,352      8 * 669: holding buffer 2 * 257, descriptor
                                                                              64, slice input register 67, control 24
output collection           ``wdec_collect_stage`` x 24    6,312   3,120      24 * 130: segment 128, last, valid
link control                ``wdec_link_control``          2,221   1,072      link register 8 * 128, control 48
dispatch                    ``wdec_dispatch_stage`` x 4    2,192   1,068      four 256-bit bus stages with last, valid
                                                                              and credit-return bits (261 to 273 each)
stream ingress              ``wdec_stream_ingress``        1,325   541        two entries of 260, credits 16, control 5
APB, registers and reset    four modules                   1,171   259        register file, crossing, reset control
spine top                   ``wdec_spine``                 34      0
total                                                      26,634  11,412
==========================  =============================  ======  =========  ============================================

These figures replace the first estimates of 26,000 cells per slice and 14,000
in the spine. After synthesis the cluster has 8 * 60,717 + 26,634 = 512,370
cells, the 88 macros included. Placement, the clock tree and repair add
about 9%, so that the routed slice of slice-r7 (64,616 cells) and the routed
spine of cluster-r4 (41,415 cells) give 8 * 64,616 + 41,415 = 558,343 placed
cells. The cluster holds 8 * 11 = 88 macros.

3.2 Ingress
-----------

Every slice port is registered in the slice. A word on the ``in_`` pins is
written into an eight-entry FIFO, and ``in_credit`` pulses once for every word
that leaves it. The ingress handles words strictly in FIFO order, and the
word kinds and their effect are given in the interface specification,
section 5. A bitstream word is written into the fill bank at the next fill
address. A descriptor commits the block when its type is 1 and the fill bank
holds 128 words, and otherwise empties the fill bank. At commit the ingress
reads the block's row and column vectors from the sign store and copies them
into the block's queue entry before it handles the next word. A sign word later
in the stream therefore never reaches a block committed before it.

3.3 Bitstream buffer
--------------------

Each bank is a 128 x 64 SRAM that holds one block of 8,192 bits. Word w = 64h
+ k (k = 0 to 63) belongs to set h, and byte j of the word holds codes 4k to
4k + 3 of lane j, code 4k + c in bits [8j + 2c + 1 : 8j + 2c]. One read feeds
all eight lanes for four steps, so streaming needs one read in every four
steps. The seed of every lane of set h lies in words 62 (codes 248 to 251) and
63 (codes 252 to 255) of the set.

A bank is either free, filling, committed or decoding. The ingress fills only a
free bank and the read scheduler reads only committed and decoding banks, so a
bank is never written and read in the same cycle. A bank becomes free again
after the last read of its block. A bitstream word that finds no free bank
waits at the head of the FIFO, and every word behind it waits too.

While a bank fills, the ingress also captures word 0 of set 0 and words 62 and
63 of set 0 into registers of that bank. A lane can then load its seed and its
first four codes in the step after the descriptor is decoded, without waiting
for a read. The scheduler reads word 1 onwards of set 0 as streaming reads
into a one-word buffer ahead of the word that the lanes decode. The seed words
of set 1 (words 126 and 127) are read as tail reads, and word 64 starts set 1
as a streaming read. The scheduler does not stop with ``advance``. It only
fills the buffer, and a full buffer holds further streaming reads back.

The two tail reads take the two cycles after a block starts, and a streaming
read never falls in either of them. The stream moves to the next bank once it
has read word 127, before the lanes take that word at step 508, so a block
always starts in the stream's bank, which is committed. In the start cycle the
stream therefore issues a read, waits for the read it issued in the cycle
before, or holds a word in its buffer. A read in flight fills the buffer in the
next cycle, and the buffer is emptied only when the lanes take word 1 at step
4, at least four cycles after the start. Both tail reads are done about 250
steps before set 1 needs its seeds at step 256. The scheduler would give the
cycle to the streaming read if both were due. A k-induction proof of the
bitstream buffer alone, with the SRAM data left free, showed that both are
never due in one cycle. That proof was run outside the repository. In
simulation the project's bench run (``make bench``) binds the checker
``wdec_bitbuf_checks`` into every ``wdec_bitbuf`` instance, and the run fails
if a tail read is due in a cycle with a streaming read. A tail read counts as
due from the cycle after its block starts until both seed words are read,
whether or not the scheduler issues it. Sign-off's bench must not reach inside
the design, so neither it nor the coverage, mutant and gate-level runs built on
it carry the check. All 12 bench runs pass with the check, and a copy of the
buffer whose tail reads wait for step 4 stops every run on it (``make
tail_check_selftest``).

3.4 Lanes and first-code latency
--------------------------------

Each lane registers its state, computes the 32-bit hash and the byte sum, and
delivers one signed 10-bit value per advance step. A new block can start in
the step after the last step of the previous block, or in any later step. The
first value of a lane leaves the lane at most 8 cycles after the descriptor
word is on the slice's ``in_`` pins, when no other block is in flight. The
budget of these 8 cycles is listed below.

=============================================================  =========
Stage                                                          Cycles
=============================================================  =========
port register, FIFO, decode and commit, seed load, including   at most 5
the wake-up of the slice gate on the registered word
partial products of the hash                                   1
hash sum                                                       1
byte sum into the lane value register                          1
=============================================================  =========

An assertion in the slice checks the bound at every block start.

3.5 Row pass
------------

In every advance step the row pass takes eight lane values, transforms them
across the lanes in three butterfly levels, and then transforms across the
eight steps of a row in three streaming butterfly stages with delays of four,
two and one steps. It then applies the column signs. Each output step carries
row r, index m' (0 to 7) and the eight values T'[r][8j' + m'] for j' = 0 to 7.
A block is 512 consecutive advance steps of output, with m' running fastest.

3.6 Transpose buffer
--------------------

The buffer has eight 256 x 64 SRAMs in two sets of four. Block b is held in set
(b mod 2). The row pass writes one block into one set while the column pass
reads the previous block from the other. An earlier arrangement kept the two
blocks in address halves of all eight SRAMs. There the write and read
accesses shared every SRAM, and their relative phase depends on when each
block starts, so a conflict-free schedule would have had to hold for every
phase. With sets, the writer and the reader never use the same SRAM whatever
their phase, and each set still holds exactly one block of 4,096 16-bit
values.

The word layout is listed below. Word (r, m', g) with g = 0 or 1 holds four
values of one row.

================  ====================================================
Item              Definition
================  ====================================================
word content      T'[r][8(4g + i) + m'] in bits [16i + 15 : 16i], i = 0 to 3
SRAM in the set   (r + g) mod 4
address           {r[5:2], m'[2:0], g}, 8 bits
================  ====================================================

Each row-pass step writes words g = 0 and g = 1 of (r, m') into SRAMs
(r mod 4) and ((r + 1) mod 4), which differ. Every write is a whole word,
because the macros have no write mask.

The reader starts block b exactly 512 advance steps after the first write of b,
in the step after its last write, and reads for 512 advance steps. Its order is
given by four nested loops, m' from 0 to 7, then g from 0 to 1, then pair p
from 0 to 1, then t from 0 to 7. A pair p names columns A = 8(4g + 2p) + m'
and B = 8(4g + 2p + 1) + m'. For each t the reader spends two steps on rows 8t
to 8t + 7 of words (r, m', g). It reads rows 8t to 8t + 3 in the first step and
rows 8t + 4 to 8t + 7 in the second. Four consecutive rows fall in four
different SRAMs, so each step reads one word from every SRAM of the set. The
staging registers capture every read in the cycle after it, keyed to the
read, and present column A then column B for rows 8t to 8t + 7. Every word is
read once for each pair, 2,048 reads per block.

No SRAM sees two accesses in one cycle, for three reasons. The writer's two
words go to different SRAMs. The reader's four words go to the four SRAMs of
the other set. The writer can start block b + 2 in set (b mod 2) only after
512 steps of block b + 1, which is no earlier than the step after the reader's
last read of block b.

3.7 Column pass
---------------

The column pass takes one step of eight values (rows 8t + a of one column),
transforms across them (a to a'), and then transforms across the eight steps t
of the same column, with columns A and B interleaved. It then applies the row
signs, the scale and the BF16 conversion. It delivers one segment of eight
BF16 values per advance step in the segment order of the interface
specification, section 6.3, which follows from the reader order above.

3.8 Egress and the advance rule
-------------------------------

The egress holds a four-segment output FIFO, the ``out_release`` register and
the output registers. A release registered at the port in cycle n is answered
at the slice pins in cycle n + 2 with the FIFO head, or with ``out_valid`` low
when the FIFO is empty. ``out_avail`` is high while the FIFO holds a segment.

One signal, ``advance``, comes from the egress. It is high in a cycle when the
output FIFO can take the segment that the column pass would push in that
cycle. While it is low, every register from the lane states to the column-pass
output holds its value and no transpose access is issued. The ingress, the
bank fill, the sign store and the bitstream read scheduler do not stop. Every
SRAM read is captured in the cycle after it by an enable that is the delayed
read request and never depends on ``advance``, because the macro's read data is
valid only in that one cycle.

3.9 Clock gating
----------------

The slice has one ungated branch and four gates, all through the wrapper
``wdec_clock_gate`` (an integrated clock gate with its test enable on
``scan_en``). Every gate is clocked from the slice clock pin, so no two gates
stand in series on a clock path. Each unit gate takes the slice gate's enable
combined with its own, so that a unit is clocked only while the slice gate
would be open. The branches are listed below.

=====================  ======================================================  ==========================================
Branch                 Clocks                                                  Enabled while
=====================  ======================================================  ==========================================
ungated ``clk``        port registers, FIFO write side, ``out_release``        always
                       register, registers behind ``in_credit``,
                       ``out_avail``, ``out_valid`` and ``idle``, reset
                       stage, gate-enable logic
slice gate             ingress read side, bitstream buffer, sign store,        slice busy, a word or release registered
                       transpose buffer and its SRAMs, egress FIFO              at the port, FIFO not empty, or reset
lane gate              lanes                                                   the slice enable and the unit's own
                                                                               ``gate_enable``
row-pass gate          row pass                                                the slice enable and the unit's own
                                                                               ``gate_enable`` or reset
column-pass gate       column pass                                             the slice enable and the unit's own
                                                                               ``gate_enable`` or reset
=====================  ======================================================  ==========================================

The layout gives each gate one copy for every region of the slice that
holds its registers (section 7), all with the same enable, so that each copy
drives a short local tree.

A closed gate therefore never loses a word, freezes an output or blocks a
reset. A signal from gated logic that ungated logic samples is 0 whenever its
gate is closed. In the spine the credit counters are ungated, and the dispatch
and collection pipelines are gated by their own valid bits. With the clock
running and nothing queued, the standard-cell power must stay at or below 15%
of the power at full load.

4. Spine
========

4.1 Stream ingress and dispatch
-------------------------------

The stream enters a two-entry skid register in the north strip. A 256-bit
dispatch bus runs down the spine with a pipeline register at each slice-pair
row. Near each slice sit a two-beat holding buffer, a serializer that turns a
beat into 64-bit slice words and parses the packet, and the slice's word
credit counter, which starts at 8, the depth of the slice FIFO.

The input rate follows from one block per slice every 512 cycles. A slice
needs 128 bitstream words, one descriptor word and two sign vectors per block,
131 words of 64 bits. Eight slices need 8 * 131 * 64 / 512 = 131 bits per
cycle. On the stream this is 33 beats for the block packet and about two beats
for a sign packet that reloads two vectors, 8 * 35 / 512 = 0.55 beats per
cycle. A slice port needs 131 / 512 = 0.26 words per cycle of its one word per
cycle.

The dispatcher holds two credits for each holding buffer. The head beat of the
skid register leaves when its slice has a credit, and otherwise the stream
waits. The credit returns when the serializer takes the beat, which it does
only after draining the previous beat. The loop for a slice in row i is
therefore

   L_hold = 1 + D_i + 4 + 1 + U_i

cycles. D_i = 4 - i is the dispatch bus latency to row i (one register per row
passed, row 0 at the south), 4 is the serializer's drain time at one word per
cycle, 1 is the return register beside the holding buffer, and U_i = 4 - i is
the credit return latency up the same rows. A source that interleaves the
eight slices beat by beat sends each slice one beat in eight cycles, so two
credits sustain it while L_hold <= 16. The longest loop, for row 0, is 14
cycles, so a slice fed alone takes at least two beats per 14 cycles on average
over a packet. The slice word credit loop (serializer register, slice port
register, FIFO, ``in_credit`` register and counter) is about six cycles
against eight credits, so the serializer can send one word per cycle.

4.2 Output collection
---------------------

Each slice's ``out_valid``, ``out_last`` and ``out_data`` pass through the same
number of registers to the link register in the south strip. A segment leaves
the slice output register and reaches the cluster port 4 cycles later, the
same for every slice and one cycle below the limit of 5.

The stage count is set by the 550 um from the northmost ``out_`` pins to the
link register bank, which spreads across the full width. The repeated-wire
delay at the slow corner is estimated from the kit's Liberty and RC data. A
BUFx4f (LVT) repeater drives about 1.28 kOhm with 17 ps of intrinsic delay. M5 has about
19 Ohm/um and 0.17 fF/um and M7 about 12.5 Ohm/um and 0.15 fF/um. Segments of
100 to 175 um then give about 0.54 ps/um on M5 and 0.43 ps/um on M7. The hop
budget is derived below.

==================================================  ============
Item                                                ps
==================================================  ============
period                                              909
setup uncertainty                                   -27
scan flop clock-to-output (SDFHx1, LVT, SS)         -90
setup of the capturing flop                         -40
5% OCV on about 900 ps of clock and data paths      -45
skew between a slice leaf and a spine leaf          -100
left for wire and repeaters                         607
==================================================  ============

At 0.54 ps/um one hop could span about 1,100 um, so the wire alone would allow
a single stage. Four stages are used so that the first hop is local (slice
output register to a spine register beside the slice, on the clock branch that
feeds that row). The three later hops share the rest of the path and the
lateral spread, at most about 250 um or 140 ps each. This leaves margin for
detours around the slices and hold margin on every hop. Rows nearer the south edge keep the same
depth, with their extra registers placed near the link register. The
collection bus has 8 * 130 = 1,040 bits. It runs on M7 over the slice columns
as well as in the spine, since the slices route only up to M5.

The routed cluster (flat timing of run flat-6, both levels with their
extracted parasitics) holds 130 registers in each of the capture, middle and
south stages of every slice and 128 in its link segment, so the slice output
register still reaches the port in four cycles for every slice. The worst
slack into each stage over the eight slices is
listed below (``runs/collection_stages.txt`` gives each slice).

========  ====================  ====================
Stage     Setup at SS (ps)      Hold at FF (ps)
========  ====================  ====================
capture   +6.7 (slice 6)        +28.9 (slice 3)
middle    +31.4 (slice 7)       +0.3 (slice 2)
south     +119.0 (slice 3)      +10.3 (slice 0)
link      +562.5 (slice 4)      +6.2 (slice 0)
========  ====================  ====================

The capture and middle stages of the northern rows (slices 6 and 7) take
the longest hops and set the setup margin. Every stage meets setup and hold
at both corners.

4.3 Link control and credits
----------------------------

The link control holds a credit counter that resets to LINK_CREDITS = 16 (a
parameter of ``wdec_cluster``, equal to the receiver's depth). While it holds a
credit and at least one slice reports ``out_avail``, it sends one release to
all slices in the same cycle and takes a credit. Each slice answers with its
next segment, and the answers of one release form one link beat. A beat with
at least one valid segment is sent with ``wl_valid`` high and its credit
returns through ``wl_credit``. A beat with no valid segment is not sent, and
its credit is given back when the empty answer reaches the link control. Credits
in hand plus releases in flight never exceed LINK_CREDITS.

Full rate needs one release per cycle, so LINK_CREDITS must cover the loop from
the cycle that takes a credit to the first cycle that can use it again. The
loop is listed below.

=================================================================  ==============
Step                                                               Cycles
=================================================================  ==============
release decision to the release register                           1
release distribution to every slice pin (two registers)            2
slice, ``out_release`` pin to ``out_valid`` pin                    3
collection, slice output register to cluster port                  4
receiver, beat at the port to ``wl_credit`` at the port            T_rx
``wl_credit`` input register and counter update                    2
=================================================================  ==============

The loop is 12 + T_rx cycles, so 16 credits sustain full rate for a receiver
that returns a credit within 4 cycles of the beat. A receiver with a longer
turnaround sets LINK_CREDITS to its own depth, which must be at least
12 + T_rx. The link control sees ``out_avail`` three cycles late, so a few
releases after a slice has emptied find nothing. Their credits return nine
cycles after the decision, without a beat on the link.

4.4 Control
-----------

The APB3 register file runs on ``apb_pclk``. Registers of the core domain are
reached through a four-phase request and acknowledge crossing, whose request
and acknowledge pass two-flop synchronizers while the data they qualify is
held stable. The core reset is also synchronized into the APB domain. While it
is seen there, every access to a core-domain register completes with one wait
state and ``apb_pslverr`` and is dropped. The core side ignores a request
until it has seen the request low after its reset ends, so no access made
before or during a core reset is carried out after it.

5. Clocks, modes and resets
===========================

5.1 Clocks and modes
--------------------

The clocks of both modes are listed below. ``apb_pclk`` is asynchronous to
``core_clk``.

============  ===========  =================  =================
Clock         Mode         Frequency          Period
============  ===========  =================  =================
core_clk      ``func``     1.1 GHz            0.909 ns
core_clk      ``shift``    200 MHz            5.0 ns
apb_pclk      both         200 MHz            5.0 ns
============  ===========  =================  =================

In mode ``func`` core_clk runs at 400 MHz to 1.1 GHz. The lower bound comes
from the APB crossing after a core reset. Its core side leaves reset and arms
for a request at most seven core_clk cycles after ``core_rst_n`` rises
(synchronizer 2 + 1, reset pipeline 3, arming edge 1). The APB domain can
raise its first request three apb_pclk cycles after the rise (synchronizer 2,
start of the transfer 1), and the request reaches the core side one core_clk
cycle later. A request that arrives before the core side is armed is ignored
until it falls, and the access never completes. Six core_clk cycles must
therefore fit in three apb_pclk cycles, so core_clk runs at least twice as fast
as apb_pclk.

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Cells and nets carry 5%
on-chip variation and the SRAMs 10%, because they have only a typical view.
Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. Every
crossing between the clocks is a handshake whose paths are bounded by one core
period and excluded from hold, for the reason written in the constraints.

5.2 Resets
----------

ASAP7 has no scan flop with an asynchronous reset, so every register uses a
synchronous reset or none, and datapath registers are not reset.
``core_rst_n`` and ``apb_presetn`` each pass a two-flop synchronizer in their
own domain, and ``core_rst_n`` is also synchronized into the APB domain. The
core reset reaches each slice, the spine logic next to it and the north strip
through three pipeline registers, a shared middle stage and two copies for
each destination, so that no hop is longer than about 300 um. The minimum
lengths are listed below.

================  =========================================  ========================================
Reset             Minimum low time                           Covers
================  =========================================  ========================================
``core_rst_n``    32 ``core_clk`` cycles and 4 ``apb_pclk``  synchronizer (2), slice pipeline (3),
                  cycles                                     slice and unit gate wake-up (2),
                                                             pipelines flushed by reset valid bits,
                                                             capture in the APB domain (2 + 1 pclk)
``apb_presetn``   4 ``apb_pclk`` cycles                      synchronizer (2), register file and
                                                             crossing request (1), margin (1)
================  =========================================  ========================================

The core items add up to about 7 cycles before every register behind the slice
gates has seen reset. The remaining cycles of the 32 cover the pipelines whose
contents are cleared by reset valid bits rather than by their own reset. The
RTL must leave no state that needs more than 32 cycles to clear, and the reset
tests run at exactly these lengths. The 32 core cycles are the longer condition
unless apb_pclk runs below one eighth of core_clk.

A core reset alone clears every core-domain control register: the skid
register, holding buffers, serializers, slice FIFOs and bank states, the block
queues, egress FIFOs, the collection valid bits, the link credits (back to
LINK_CREDITS) and the core-domain registers STATUS, BLOCKS and ERRORS. Blocks
in flight are lost. The SRAM contents are not cleared, so a source must
reload every sign vector that it uses after a core reset. ``s_axis_tready``
is low during the reset and until the slice resets have ended. The APB domain
goes on, and core-domain accesses end with ``apb_pslverr`` until the
synchronized reset has fallen in the APB domain. The link receiver must be
emptied in the same reset and must have no credit pulse in flight when
``core_rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``s_axis_tready`` is low, ``wl_credit`` is ignored, the spine sends
no slice word and no release, and every slice holds ``in_credit``,
``out_valid`` and ``out_avail`` low. From the fifth apb_pclk cycle after
``apb_presetn`` falls no APB transfer completes (synchronizer 2 + 1, ready
register 1).

An APB reset alone clears the APB register file and the crossing's request.
The core domain keeps decoding and streaming. A core-domain access in flight
when the APB reset starts is carried out at most once, and before
``apb_presetn`` rises.

5.3 Scan
--------

Every register is a scan flop. Each slice has two chains, and the cluster has
17 (K = 17). Chain i for i = 0 to 15 runs through a spine segment, chain
(i mod 2) of slice i/2 and a second spine segment beside that slice, and chain
16 holds the ``apb_pclk`` registers. Every top-level chain starts and ends on
a register in the north strip beside its scan pins, on the clock branch of the
other port registers. Chains stay within
one clock domain. The RTL declares the scan ports and drives ``scan_out`` with
0. The project's own insertion script stitches the chains by location, because
the flow's scan replacement fails on ASAP7.

6. Floorplan
============

6.1 Cluster
-----------

The cluster is a tall rectangle of about 1:3 between the neighbouring
clusters. Four slice pairs are stacked on a vertical spine. East slices are
placed R0 and west slices are their MY mirror, so that the ports of both face
the spine in the same order from south to north. The channels between slice
rows are at most 12 um wide. A north strip holds the stream input registers,
the APB logic and the scan ports. A south strip holds the link register bank,
spread across the full width, the credit logic and the clock entry. The
``wl_credit`` input register and the gate ahead of it are held beside their
pin through global placement. Left free, the placer drew them to the credit
counter in the spine's middle, 383 um away, and the input path took 335 ps
(run flat-9).

The first outline follows from the slice outline below. Two slices of 98 um
and a spine of 30 um give a width of about 230 um. Four rows of 145 um, three
channels of 12 um and two strips of about 12 um give a height of about
640 um.

6.2 Slice
---------

The slice master has its spine-facing edge on the west. Its pin order from
south to north is ``out_``, then clock, reset, scan and ``idle``, then
``in_``, so that outputs face the link and inputs face the stream. The 208
pins need about 40 um of edge at four M4 tracks (0.192 um) per pin, which fits
the 61 um of the middle region between the macro bands.

The eight ``fakeram_256x64`` macros (16.72 x 42.0 um) form a north band and a
south band of four. Each band holds two facing pairs, an MY macro with pins
east and an R0 macro with pins west, around a channel of at least 14 um that
holds their address and data registers. A pair is SRAM k of set 0 and SRAM k
of set 1, which take the same write data and meet in the same read
multiplexer, so that one 64-bit word of each kind leaves the channel. Pairs 0
and 1 form the south band and pairs 2 and 3 the north band. With the two sets
in opposite bands instead, the shared write data crossed the slice four times
and global routing overflowed. A band is at least 4 * 16.72 + 2 * 14 =
94.9 um wide. The west pairs' channels, next to the slice pins, take 58% of
the band's spare width (35.4 um against 25.7 um east), and soft placement
blockages keep the global placer out of all four channels, 2 um from the pin
edges. Logic placed in the channels cost 20% more wire and overflowed global
routing at the channels' mouths. The three ``fakeram7_128x64`` macros (16.72 x 21.6 um) sit in
one column in the middle region beside the ingress, 2.16 um apart, a gap that
holds no cell row and keeps their edge pins clear of each other. The lanes,
row pass, column pass and egress fill the rest of the middle region. Macros
are placed flush with the core edge or at least 14 um from it, since shorter
rows get no tap cells.

Utilization is measured as standard-cell area (taps, buffers and ties
included, fill and decap excluded) over the core area less the macro area.
This is the figure that the project's floorplan check computes. The first
outline followed from 52% on that measure with the first estimate of 26,000
cells, as listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
macro area                         8 * 702.24 + 3 * 361.15 = 6,701 um2
standard-cell area                 26,000 cells * 0.15 um2 = 3,900 um2
core area                          3,900 / 0.52 + 6,701 = 14,201 um2
first outline                      98 x 145 um
utilization with macros             (3,900 + 6,701) / 14,201 = 75%
=================================  ==========================================

Both utilization figures are reported. The outline fixed with the frozen RTL
is a core of 127.980 x 192.240 um (24,603 um2) in a die of 129.060 x 196.560
um (25,368 um2). It gives 52% on this measure to the scan netlist's 8,800 um2
of cells with 6% of growth from placement, the tree and repair, which the
third slice layout showed.

6.3 Slice port budgets
----------------------

Every slice port is registered on both sides of the boundary, so each
crossing path runs from a register in one partition to a register in the
other. The spine carries the longer wire and the skew between the two trees,
so it receives the larger part of the period, and the slice keeps the rest
less the setup uncertainty. Budgets count from the mean clock arrival at the
registers, with a minimum delay of 0 ns. The figures are listed below.

=======  ===========  ===========  ================================================
Mode     Spine (ps)   Slice (ps)   Ports
=======  ===========  ===========  ================================================
func     590          292          ``in_valid``, ``in_kind``, ``in_data``,
                                   ``in_credit``, ``out_release``, ``out_avail``,
                                   ``out_valid``, ``out_last``, ``out_data``,
                                   ``rst_n``, ``idle``, ``scan_in``, ``scan_out``
shift    3,250        1,723        the same ports
=======  ===========  ===========  ================================================

The slice's 292 ps cover a pin buffer, up to 100 um of wire (54 ps) and the
scan flop's setup. The spine's 590 ps cover its own clock-to-output (90 ps),
its wire from the register group beside the slice to the pin, and up to 100 ps
of skew between the spine's leaves and the slice's leaves. The cluster's own
port budgets are those of the limits: 365 ps for the stream and for scan in
mode ``func``, 410 ps for the weight link and 2.5 ns for APB.

7. Clock tree
=============

The core clock enters at the middle of the south edge. A trunk runs up the
middle of the spine to the centre of the slice rows, where an H-tree drives
the eight slice clock pins over equal wire lengths. The spine's register
groups hang from delay ladders beside the H-tree leaves. The top tree allows
for each slice's own insertion delay, taken from its timing model, so that
spine and slice registers settle together. The targets are a skew of at most
100 ps over all flops and SRAM clock pins of the flat design and an insertion
delay of at most 600 ps. Both are measured by the flat timing script on the
routed design.

The first full pass reached 1,014 ps of insertion and 264 ps of skew (run
flat-3). About 530 ps were spent between the ``core_clk`` pin and the slice
clock pins, at about 0.5 ps/um with LVT repeaters every 150 um on M4 and M5,
and 400 to 540 ps inside a slice, where each unit's gate sat below the slice
gate at the root of a tree that spanned the slice. The budget below replaces
that tree. It holds at the slow corner over every register and SRAM clock
pin.

========================================================  ===============  =========
Part                                                      Insertion        Spread
========================================================  ===============  =========
``core_clk`` pin to every slice clock pin                 at most 290 ps   30 ps
slice clock pin to every register and SRAM clock pin      at most 290 ps   45 ps
spine registers, north and south strips included          slice pin plus   inside the
                                                          slice insertion  flat spread
flat design                                               at most 580 ps   100 ps
========================================================  ===============  =========

The north slice row lies about 765 um from the clock pin, so the top half of
the budget needs about 0.33 ps/um over the trunk. Routed by the router's own
choice, on minimum-width M5 vertically and M4 horizontally among the spine's
wires, the trunk took about 0.5 ps/um and reached the slice pins at 457 to
479 ps (run cluster-r8). Holding the trunk nets to M6 and M7 through global
routing, or widening them there, overflowed it, because the spine's M5 and
M7 carry the collection's wires.

The trunk therefore runs in a lane of its own. Over the spine the M7 supply
straps stand in VDD/VSS pairs 5.4 um apart, so the gap between the pair west
of the spine's middle and the pair east of it, 3.77 um wide, runs the whole
core height with no supply in it. The H-tree's buffers stand on the centre
line of that gap, and the south strip's trunk rungs on the centre line of
the next gap west. Global routing gives no net M7 in the two gaps; once it
has run, each lane net's guide is set to M7 in a gcell column of its gap
where no other lane net's span overlaps it, with a stack at each pin, and
the detailed router routes it there with a rule of 0.16 um width and double
spacing on M7. A column is 0.57 um wide and holds two such wires at most:
with every H-tree net in one column and only 0.8 um of the gap reserved,
three nets overlapped between 240 and 343 um, two signal nets took M7
there too, and the router moved 42% of ``south_2``'s wire and 26% of
``trunk_1``'s to M4 to M6 in dozens of jogs (run cluster-r9). The supply grid is
unchanged, so the grid's drop is as before. The extraction rules hold one
width for M7, so sign-off's extraction gives the wide wire the resistance of
a minimum-width one; what the lane gains in sign-off's eyes comes from M7
and from the free space around it. The H-tree alone, routed in its lane,
reached the slice pins at 318 to 324 ps (lane probe), and each row leaf now
takes its branch net directly instead of through a repeater beside it.
Routed in the whole cluster, the slice pins read 360 to 376 ps (run
cluster-r9), about 100 ps earlier than before. The lanes keep other M7 wires
away, but M6 wires cross under them, and each row leaf, now 104 um from its
branch buffer on a net that also drives two ladder rungs, takes about 30 ps
where it took 19 in the probe. With a column for each lane net the lane nets keep 89 to 99% of their wire
on M7, and the slice pins read 341.3 to 353.4 ps (run cluster-r11); the
north path passes seven buffers, 208 ps of cells and 136 ps of wire, and
the top half of the budget is missed by 63 ps.

Inside a slice the clock pin drives an SLVT buffer at the pin and a tree of
SLVT buffers. Each gate is copied once for every region of about 21 x 32 um
that holds at least 32 of its registers, and the copies sit at the centre of
their registers, so every gated tree is one or two buffer levels deep. Each
SRAM clock pin has an ICGx4 copy of its own gate beside it, which the tree
builder balances with the other gates. Hung on the nearest leaf net of
their gate, four SRAMs sat 46 to 73 um from its buffer and arrived last (run
slice-r9), and an ICGx2 alone on the 25 fF clock pin gave 70 ps of slew at
TT (run slice-r10). Registers that the
builder leaves on a net that also drives buffers get a leaf buffer of their
own. The tree builder balances the ungated branch and the shallow gated
ones with chains of delay buffers. These chains are then shortened until
every branch sits at the mean register arrival, and the ungated branch 10 ps
before it, because it holds the port registers and their input hold. A
chain is often shared by gates whose trees differ in depth, so a load of a
delay buffer whose own registers arrive later than the target by more than
half the buffer's delay is then moved to the buffer's input. Before that
step the column pass's registers sat behind two delay buffers, 26 ps after
the mean, and were the slice's latest (run slice-r11). The
spine's register groups are balanced to the slice pin arrival plus the
slice's own insertion, so that spine-to-slice paths and the port budgets see
no offset.

Each spine gate has a tap of its own on the ladder of its nearest row, with a
repeater beside the gate once the tree builder has placed it, and a copy of a
gate that the builder makes for registers far from the rest becomes a group
of its own. Every rung drives the taps on it, so a rung with more
than four taps is an SLVT BUFx8 and one with more than eight a BUFx16f. Left
as LVT BUFx4, the first rung of the north row once carried 29 taps and took
109 ps where a rung takes about 26, and its groups could sit only 45 ps late
or 70 ps early. The south strip, which holds the link segment registers, has a
ladder started at the root buffer, since the first row's leaf arrives too
late for it. The north strip's groups hang on the last row's ladder.

Cell delay shrinks more from the slow to the fast corner than wire delay
does. A row's ladder starts from the H-tree, whose buffers sit 150 um apart
with about half their stage delay in the wire, and the mean register's arrival keeps about 0.70 of its slow
value at the fast corner. A strip ladder of LVT rungs side by side keeps only
0.51, and the link segment registers then came 60 ps earlier against the
mean at the fast corner than at the slow one (run cluster-s6). The strip's
ladder therefore starts with five rungs of the H-tree's own cell, which stand
in for the H-tree up to a row leaf's input, and goes on with rungs like a
row's. Those five rungs first stood 75 um either side of the spine's middle
in the strip, and their 150 um horizontal hops, on minimum-width M4 and M6
among the strip's wires, took 80 ps more wire delay than the tree stage
estimated, which made every strip group about 70 ps late and failed hold at
the fast corner (runs cluster-r8, cluster-s9). They now run up and down the
spine in their own lane, in vertical hops like the H-tree's. Each group that holds port registers then takes
the rung and tap size that keep its middle nearest the mean register arrival
at both the slow and the fast corner, since sign-off holds port registers
within 5% of the period of that mean at every corner.

The tree stage sets the groups from estimated wires. It estimates every
clock net with the fitted M5 values, lane nets included, which puts every
arrival below the lanes about 100 ps later than routed; since every group
and slice pin hangs below a lane, most of the error is shared. The routed
repair then moves each group
back towards the mean by threshold flavours of its clock cells, from the
extracted parasitics, and keeps only moves that cost no path its slack.
With the lanes the routed groups moved by -122 to -83 ps from the tree
stage's estimate, a spread of 39 ps against 94 ps before (runs cluster-r9,
cluster-r8). The tree stage aimed the spine's groups at the slice pin plus
the middle of the slice model's clock tree path, 191 to 245 ps, which is
the slice registers' mean only for an ideal edge at the pin; flat timing's
reference register, a slice register chosen at both corners, then sat
26 ps after the cluster's own reference register, a spine register (run
flat-9). The tree stage now aims at each
slice pin's arrival plus the routed slice's mean register arrival at that
pin's slew, from a table that the slice flow writes (217.6 ps for an ideal
edge, 222.3 ps for 20 ps, 233.7 ps for 120 ps; slice-e5), which moves the
aim 4.4 ps later (run cluster-c17). The routed flat design of release 1.2 reads 85.4 ps of skew at the slow
corner and 638.0 ps of insertion (run flat-9). With the columns and the
lifted slice loads it reads 82.0 ps and 609.8 ps (run flat-11): the skew
target is met and the insertion target is missed by 9.8 ps.

8. Power grid
=============

8.1 Layers
----------

Slices route signals and supplies on M1 to M5. The slice grid has M1 and M2
rails and M5 straps, which cross the SRAMs' M4 supply pins and form the
slice's supply pins. The cluster routes signals up to M7 and drops M6 straps
onto the slice and spine M5 straps, under an M8 and M9 mesh that carries power
only.

Each slice's current enters at its M5 supply pins, and the drop analysis takes
it at the middle row of the slice. The M6 and M8 pitches therefore divide the
207.36 um between slice rows, so that a VDD and a VSS strap of each layer pass
beside the middle row of every slice. The cluster's straps are listed below,
with the pitch at which each net repeats.

======  ============================  ===========  ============================
Layer   Width (um)                    Pitch (um)   Placement
======  ============================  ===========  ============================
M6      0.576, two more pairs at      4.32         one pair at every slice's
        each middle row                            middle row
M7      0.544                         2.16         over the slices
M7      0.544                         5.4          over the spine and strips
M8      2.0                           5.76         one pair at every slice's
                                                   middle row
M9      1.76, five under each bump    50 a column  under the bump columns
======  ============================  ===========  ============================

M7 is half supply over the slices, where the cluster's own signals use under
1% of its tracks. Over the spine and the strips it keeps a fifth of the layer
for routing.

8.2 Bumps
---------

The cluster is fed at microbumps on the M9 straps beneath them. Each rail has
its own bump grid at a 50 um pitch, and the VDD grid is offset from the VSS
grid by 25 um in x and in y. Relative to the lower-left corner of a cluster
of width W and height H (um), the bump centres are

   n_x = floor((W - 45) / 50) + 1,   x_0 = (W - 50 * (n_x - 1) - 25) / 2

   n_y = floor((H - 45) / 50) + 1,   y_0 = (H - 50 * (n_y - 1) - 25) / 2

   VSS(i, j) = (x_0 + 50i, y_0 + 50j)

   VDD(i, j) = (x_0 + 25 + 50i, y_0 + 25 + 50j)

for i = 0 to n_x - 1 and j = 0 to n_y - 1, rounded to the 0.08 um M9 track
grid. The constant 45 keeps every bump centre at least 10 um inside the die.
On the first outline of 230 x 640 um this gives n_x = 4, n_y = 12,
x_0 = 27.5 um and y_0 = 32.5 um, so 48 bumps on each rail. Each M9 strap of a
rail runs under a column of its bumps. The drop analysis feeds each bump at
ten points along each M9 strap beneath it, over the bump's 16 um footprint.

8.3 IR drop and SRAM power
--------------------------

The static drop limit of 2.5% per rail is shared between the levels, since
their drops add. At the typical supply of 0.7 V used by the power analysis the
shares are listed below.

==========  =========  ========  ===============================================
Level       Share      mV        Path
==========  =========  ========  ===============================================
slice       0.5%       3.5       M5 strap pins down to the cell rails
cluster     2.0%       14.0      bumps through M9, M8 and M6 to the slice pins
                                 and spine cells
total       2.5%       17.5
==========  =========  ========  ===============================================

Each SRAM is taken at 3 mW. Its Liberty charges 1.345 pJ on each clock edge,
so a macro clocked every cycle at 1.1 GHz draws 2 * 1.345 pJ * 1.1 GHz =
2.96 mW. The power report of the workload run confirms this figure, and any
shortfall is added per macro through the power settings. The 88 macros then
draw 264 mW, about 1.8 W/mm2 over the 0.147 mm2 of the cluster. Alternating
VDD and VSS bumps on one 50 um grid would put each rail's bumps 100 um apart,
for an estimated top drop near 2.9%. The drop of a
point-fed mesh scales with the square of the feed spacing, so the 50 um grid
of each rail brings it to about a quarter. The M8 and M9 straps are wide, and
an early drop analysis with cell power checks the grid on the placed cluster.

9. Implementation
=================

Synthesis uses OpenROAD-flow-scripts. Floorplan, macro and pin placement,
power grid, scan insertion, placement, clock tree, routing and ECO are the
project's own Tcl stages, which find objects by query. The threshold voltages
are assigned as listed below.

==========  ======================================================  =================
Threshold   Use                                                     Limit
==========  ======================================================  =================
LVT         primary: flops, clock buffers and clock gates           none
RVT         paths with slack                                        none
SLVT        only paths that need it                                 28% of cells
==========  ======================================================  =================

Each level's routed repair times the routed layout from its own extraction.
It first changes threshold flavours only, which keep every footprint and
wire. The cluster's repair then resizes and buffers what flavours cannot
mend: paths short of setup, and nets whose sinks see too much slew once
detailed routing has detoured them. The new and resized cells are legalised
with every other cell locked, and only their nets are routed again, with
every other routed net held as fixed special wiring, so that the rest of the
layout keeps its wires and the stage stays short.

Hold-fix buffers stay within 10% of the standard-cell area. The slice's
hand-off views (a LEF abstract, a Liberty timing model for each corner written
in its own session from constraints without a driving cell, and GDS) feed the
cluster run. A project script times the flat design with both levels'
netlists and parasitics. Figures that rest on the typical-only SRAM views are
estimates.

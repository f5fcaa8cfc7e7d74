===============================================
Weight Decompression Cluster: Interface
===============================================

1. Cluster ports
================

The cluster takes descriptors, sign vectors and bitstreams on a 256-bit
AXI4-Stream input and delivers BF16 weights on a 1,024-bit valid and credit
link. Control is an APB3 slave on its own clock. Every input goes straight to a
register near its pin, and every output leaves from one. The ports are listed
below.

=========================  =====  =========  ==========  =================================================
Port                       Dir    Edge       Clock       Function
=========================  =====  =========  ==========  =================================================
``core_clk``               in     south                  core clock, 400 MHz to 1.1 GHz in mode ``func``
``core_rst_n``             in     south      async       core reset, active low
``s_axis_tdata[255:0]``    in     north      core_clk    stream data
``s_axis_tdest[2:0]``      in     north      core_clk    target slice of the beat
``s_axis_tvalid``          in     north      core_clk    beat valid
``s_axis_tlast``           in     north      core_clk    last beat of a packet
``s_axis_tready``          out    north      core_clk    stream ready
``wl_valid``               out    south      core_clk    link beat valid
``wl_seg_valid[7:0]``      out    south      core_clk    segment k of the beat is valid
``wl_seg_last[7:0]``       out    south      core_clk    segment k is the last of its block
``wl_data[1023:0]``        out    south      core_clk    eight segments of 128 bits
``wl_credit``              in     south      core_clk    one credit returned per cycle high
``apb_pclk``               in     north                  APB clock, 200 MHz
``apb_presetn``            in     north      async       APB reset, active low
``apb_psel``               in     north      apb_pclk    select
``apb_penable``            in     north      apb_pclk    access phase
``apb_pwrite``             in     north      apb_pclk    write
``apb_paddr[7:0]``         in     north      apb_pclk    byte address
``apb_pwdata[31:0]``       in     north      apb_pclk    write data
``apb_prdata[31:0]``       out    north      apb_pclk    read data
``apb_pready``             out    north      apb_pclk    transfer complete
``apb_pslverr``            out    north      apb_pclk    transfer error
``scan_en``                in     north      both        scan shift enable, opens every clock gate
``scan_in[16:0]``          in     north      both        chains 0 to 15 on core_clk, 16 on apb_pclk
``scan_out[16:0]``         out    north      both        chain outputs, 0 before scan insertion
=========================  =====  =========  ==========  =================================================

A stream beat is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The stream has no byte qualifiers, and every
beat carries a full 256 bits.

2. Slice ports
==============

A slice has the ports below, all on its spine-facing edge, and registers each of
them. The spine drives every slice input from a register and captures every
slice output in a register.

=====================  =====  ====================================================
Port                   Dir    Function
=====================  =====  ====================================================
``clk``                in     core clock, clock ``core_clk`` in both levels
``rst_n``              in     synchronous reset from the spine, active low
``in_valid``           in     a word is on ``in_kind`` and ``in_data``
``in_kind[1:0]``       in     word kind (section 5)
``in_data[63:0]``      in     word data
``in_credit``          out    one pulse for every FIFO entry freed
``out_release``        in     one pulse for every segment the spine will take
``out_avail``          out    at least one segment is ready to leave
``out_valid``          out    answer to a release carries a segment
``out_last``           out    the segment is the last of its block
``out_data[127:0]``    out    eight BF16 values
``idle``               out    nothing queued or in flight
``scan_en``            in     scan shift enable
``scan_in[1:0]``       in     two scan chains
``scan_out[1:0]``      out    chain outputs, 0 before scan insertion
=====================  =====  ====================================================

The spine sends a word only while it holds a word credit. It has 8 credits
after reset, one for each entry of the slice FIFO, and each ``in_credit`` pulse
returns one. A release registered at the slice port in cycle n is answered at
the slice pins in cycle n + 2, so ``out_release`` high at the pins in cycle
n - 1 gives the answer at the pins in cycle n + 2. The answer has
``out_valid`` high with the next segment, or ``out_valid`` low when the output
FIFO was empty. ``idle`` is high when the FIFO, the banks, the block queue,
the datapath and the output FIFO are all empty.

3. Stream packets
=================

3.1 Steering
------------

``s_axis_tdest`` names the slice of every beat. A packet is the sequence of
beats with one ``tdest`` up to and including the beat with ``s_axis_tlast``.
Beats of packets for different slices may interleave beat by beat, while the
beats of one slice form one packet at a time, in order. The first beat of a
packet is its header, and ``tdata[3:0]`` of the header gives its type.
An ERRORS bit is set when the spine finds the error, which for an invalid or
overlong packet is before its last beat.

============  ============  ==========================================================
Type          Packet        Handling
============  ============  ==========================================================
1             block         header and exactly 32 data beats
2             sign          header and at least one data beat
other         invalid       the whole packet is dropped and ERRORS[8] alone is set
============  ============  ==========================================================

3.2 Header fields
-----------------

The header fields are listed below. Reserved bits of ``tdata[63:0]`` must be 0
and are ignored, and ``tdata[255:64]`` of a header is ignored.

============  ============  ======================================================
Bits          Packet        Field
============  ============  ======================================================
[3:0]         both          type
[15:8]        block         e, signed exponent (-128 to 127)
[22:16]       block         index of the row sign vector (D_r)
[30:24]       block         index of the column sign vector (D_c)
[22:16]       sign          index v0 of the first vector loaded
============  ============  ======================================================

3.3 Block packet
----------------

A block packet is a header and 32 data beats, with ``s_axis_tlast`` on the
32nd data beat. Data beat b (0 to 31) carries bank words 4b to 4b + 3, word
4b + n in ``tdata[64n + 63 : 64n]``. Word w = 64h + k holds codes 4k to 4k + 3
of set h for every lane, and byte j holds those of lane j, code 4k + c in bits
[8j + 2c + 1 : 8j + 2c]. The decoding of these codes is defined in the
specification, section 2.

The spine keeps the header, sends the 128 bitstream words to the slice, and at
``s_axis_tlast`` sends the header's ``tdata[63:0]`` as a descriptor word. A
packet with fewer than 32 data beats sends its words and then a descriptor
with type 0. A packet with more than 32 data beats sends the words of the
first 32, drops the rest and sends a descriptor with type 0. In both cases
ERRORS[k] is set for slice k and the block gives no output. An ERRORS bit is
set when the spine finds the error, which for an invalid or overlong packet is
before its last beat.

3.4 Sign packet
---------------

A sign packet is a header and N >= 1 data beats, with ``s_axis_tlast`` on the
last. Data beat b carries four vectors, ``tdata[64n + 63 : 64n]`` to index
(v0 + 4b + n) mod 128. A sign vector is 64 bits, and bit i = 1 gives the sign
-1 at row or column i. The spine sends one sign index word with v0, then one
sign vector word for every vector. A packet of a header alone must not be
sent.

3.5 Beat order for full rate
----------------------------

The cluster needs 131 bits of input per cycle at full rate (the specification,
section 4.1), about 55% of the beat rate. The stream waits whenever the beat
at the head of the skid register is for a slice whose holding buffer is full,
and then every slice waits. A slice fed alone takes at least two beats per
holding-buffer credit loop on average over a packet, 14 cycles for the
southmost row (the specification, section 4.1). A slice with one block
decoding and one committed takes no further bitstream words until a bank
frees, so about five beats of a third block fill its FIFO, serializer and
holding buffer, and its next beat holds the stream.

Full rate is sustained by rounds of eight block packets, one for each slice,
whose beats are sent in turn (``tdest`` 0, 1, ..., 7, 0, ...), each slice's
sign packet placed in the same round ahead of its block packet. A slice then
receives one beat in every eight cycles. A round of 35 beats per slice takes
about 280 cycles against the 512 in which the slices decode the previous round,
so the stream runs ahead and waits only at the start of a round. A source that
sends one slice more than one block ahead of the others holds the stream for
all of them.

4. APB registers
================

The register file follows APB3. ``apb_paddr`` is a byte address of 32-bit
registers, and the whole address is decoded. The slave registers its inputs,
so a register of the APB domain completes with one wait state. A register of
the core domain completes after the clock-domain crossing, whose request and
acknowledge each pass a two-flop synchronizer. ``apb_prdata`` and
``apb_pslverr`` are 0 after ``apb_presetn``, and between transfers they hold
the values of the last completed transfer. The map is listed below.

========  ==========  ======  ======  ============  ==============================================
Offset    Name        Access  Domain  Reset         Fields
========  ==========  ======  ======  ============  ==============================================
0x00      ID          RO      APB     0x57444301    identification
0x04      SCRATCH     RW      APB     0x00000000    free for software
0x08      STATUS      RO      core    0x000110FF    [7:0] slice k idle, [15:8] link credits in
                                                    hand, [16] stream ready (``s_axis_tready``)
0x0C      BLOCKS      RO      core    0x00000000    blocks delivered on the link (segments with
                                                    last, all slices), wraps at 2^32
0x10      ERRORS      RW1C    core    0x00000000    [7:0] packet error of slice k, [8] invalid
                                                    header type
0x14      RESET       RO      APB     see text      [0] core domain in reset, as synchronized
                                                    into the APB domain
========  ==========  ======  ======  ============  ==============================================

The STATUS reset value is the one read after the core reset has ended with
nothing queued and LINK_CREDITS = 16. BLOCKS counts a block three core_clk
cycles after its last segment is on ``wl_data``. RESET[0] is 1 while the core reset is
seen in the APB domain and 0 otherwise. An access to any other offset completes
with ``apb_pslverr`` and reads 0. A write to ID, STATUS, BLOCKS or RESET is
ignored and completes without error. Writing 1 to an ERRORS bit clears it.
Unused bits read 0, and a write returns 0 on ``apb_prdata``.

While RESET[0] is 1, an access to STATUS, BLOCKS or ERRORS completes with one
wait state and ``apb_pslverr``, reads 0 and has no effect. A core-domain access
that is waiting for the crossing when the core reset starts completes the same
way. Accesses to ID, SCRATCH and RESET work as usual during a core reset.

5. Slice words
==============

The serializer turns beats into 64-bit words, one per cycle, and ``in_kind``
names each word's kind. The kinds are listed below.

=======  ===================  ====================================================
Kind     Word                 Effect in the slice
=======  ===================  ====================================================
0        bitstream            written to the fill bank at the next fill address
                              (0 to 127), dropped beyond 128
1        sign vector          sign store[pointer] = data, pointer = pointer + 1
                              (mod 128)
2        sign index           pointer = ``in_data[6:0]``
3        descriptor           commit or abort of the fill bank
=======  ===================  ====================================================

A descriptor word holds the block header's ``tdata[63:0]``. It commits the
block when its type is 1 and the fill bank holds 128 words. The block is then
queued with its exponent, and its two sign vectors are read from the sign store
and copied into the queue entry before the next word is handled. Any other
descriptor (type 0 from the spine, or a block of fewer than 128 words) aborts
the block and empties the fill bank, with no output. Either way the next
bitstream word starts a new block in a free bank. A descriptor whose vector
index names a vector not written since power-up gives undefined signs.

6. Weight link
==============

6.1 Beat
--------

A link beat carries the answers of one release, segment k from slice k. Its
fields are listed below.

============================  ====================================================
Field                         Meaning
============================  ====================================================
``wl_valid``                  at least one segment of the beat is valid
``wl_seg_valid[k]``           slice k answered with a segment
``wl_seg_last[k]``            that segment is segment 511 of its block, 0 when
                              ``wl_seg_valid[k]`` is 0
``wl_data[128k+127:128k]``    segment of slice k, undefined when not valid
============================  ====================================================

``wl_valid`` is high exactly when some ``wl_seg_valid`` bit is high, and a beat
with no valid segment is not sent. The segments of one beat may belong to
different blocks and different segment indices. Per slice, the valid segments
arrive in the order of its blocks and within a block in segment order.

6.2 Credits and releases
------------------------

The link control holds LINK_CREDITS = 16 credits after a core reset, a
parameter of ``wdec_cluster`` that equals the receiver's depth. While it holds a
credit and some slice reports ``out_avail``, it sends one release to every
slice in the same cycle and takes one credit. A beat sent on the link keeps its
credit until the receiver returns it. The receiver returns a credit by holding
``wl_credit`` high for one cycle for each beat that it has removed, and may
return credits in consecutive cycles. A release that every slice answers empty
sends no beat, and its credit returns inside the cluster. Credits in hand plus
releases in flight never exceed LINK_CREDITS.

6.3 Segment order
-----------------

A block gives 512 segments. Segment k holds eight values of one column of W,
with k = 64m' + 32g + 16p + 2t' + q (each of m' and t' from 0 to 7, and each of
g, p and q 0 or 1). Its column and rows are

   column c = 8(4g + 2p + q) + m',   rows 8t' to 8t' + 7

and the value of row 8t' + a is in bits [16a + 15 : 16a]. Segment 0 holds
rows 0 to 7 of column 0, segment 1 rows 0 to 7 of column 8, segment 2 rows 8 to
15 of column 0, segment 16 rows 0 to 7 of column 16, segment 64 rows 0 to 7 of
column 1, and segment 511 rows 56 to 63 of column 63.

7. Conflicts and ordering
=========================

The places where two requests can meet on one address or resource are listed
below with their outcome.

================================================  ==============================================================
Case                                              Outcome
================================================  ==============================================================
sign vector written while a descriptor reads it   Stream order. Words of a slice are handled in order, and a
                                                  descriptor copies its vectors before the next word, so a sign
                                                  word before the descriptor counts and one after it does not.
sign words for different slices                   Independent, since each slice has its own sign store.
bank filled while it is decoded                   Cannot occur. Only a free bank is filled, and a bank being
                                                  decoded is not free until its last read.
bitstream word with no free bank                  Waits at the FIFO head with every word behind it. Credits
                                                  stop, the holding buffer fills and the stream waits. No word
                                                  is lost.
descriptor before its bank is full                Abort. The fill bank is emptied and the block gives no output.
tail read against a streaming read                Cannot occur. The two tail reads take the two cycles after a
                                                  block start, while the stream waits for its word buffer.
transpose write against a read                    Cannot occur. The writer and the reader use different SRAM
                                                  sets, and each touches one SRAM at most once per cycle.
credit returned as the last one is used           The count is taken at the start of the cycle. A release in
                                                  that cycle uses the last credit and the returned one is added,
                                                  so the count stays the same. A credit returned while the count
                                                  is 0 allows a release from the next cycle. Link, word and
                                                  holding-buffer credits behave alike.
``wl_credit`` with an empty answer                Both credits are added in the same cycle.
release answered empty                            No beat is sent and the credit returns inside the cluster. A
                                                  release that only some slices answer gives a beat with those
                                                  segments.
segment pushed as a release samples the FIFO      Order free. The segment goes out with this release or a later
                                                  one, never twice and never lost.
APB access during a core reset                    Core-domain registers complete with one wait state and
                                                  ``apb_pslverr``, and the access is dropped. APB-domain registers work as usual.
APB access just after a core reset                ``apb_pslverr`` until RESET[0] reads 0, about two ``apb_pclk``
                                                  cycles after ``core_rst_n`` rises.
core-domain access during an APB reset            Carried out at most once, and before ``apb_presetn`` rises.
ERRORS cleared as an error sets the bit           The bit stays set.
BLOCKS or STATUS read while it changes            Order free. The value before or after the change is read.
packet cut by a core reset                        Lost. The source restarts with a header after the reset.
================================================  ==============================================================

8. Reset behaviour at the ports
===============================

The port values during and after each reset are listed below. The minimum
reset lengths and the internal effect are given in the specification,
section 5.2.

==================================================  ====================================  ====================================
Port                                                During core reset                     After core reset
==================================================  ====================================  ====================================
``s_axis_tready``                                   0                                     1 once every slice reset has ended
``wl_valid``, ``wl_seg_valid``                      0                                     0 until the first block is released
``wl_credit``                                       ignored                               counted, with 16 credits in hand
``apb_pready``, ``apb_pslverr``                     core registers complete with one      as usual once RESET[0] reads 0
                                                    wait state and an error, APB
                                                    registers as usual
slice ``in_credit``, ``out_valid``, ``out_avail``   0                                     0 until words or segments arrive
slice ``idle``                                      0                                     1 with nothing queued
==================================================  ====================================  ====================================

The values during a core reset hold from at most six core_clk cycles after
``core_rst_n`` falls at the cluster's own ports (synchronizer 2 + 1, reset
pipeline 2, ``s_axis_tready`` register 1) and from at most eight at the slice
ports (synchronizer 2 + 1, reset pipeline 3, slice reset register 1, port
register 1). Core-domain accesses complete with an error from the fifth
apb_pclk cycle after the fall (synchronizer 2 + 1, ready register 1).

From the fifth apb_pclk cycle after ``apb_presetn`` falls no APB transfer
completes (synchronizer 2 + 1, ready register 1), and the core domain runs on.
After the APB reset, SCRATCH reads 0 and the first access in the first cycle
after ``apb_presetn`` rises is handled normally. An access whose setup phase
falls within two apb_pclk cycles after ``apb_presetn`` rises can take one more
wait state. ``scan_out`` is 0 in the RTL, before scan insertion.

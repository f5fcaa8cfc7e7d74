===========================================
Weight Decompression Cluster: Design Review
===========================================

1. Findings
===========

The findings R1 to R8 come from the review of the architecture before design
work, and a later reading of the design added three cases, S1 to S3. C1 to C3
come from the review of the clock budget that replaced the first one after the
first full pass. Each finding below was worked as a concrete failing case, and
the design was changed where the case held. Testbench runs are named by their
``+test`` argument. A run or script marked planned is not yet written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single 256-to-64-bit serializer gives one slice word per cycle, while
       eight slices need 1,048 words per 512 cycles (131 bits per cycle). The
       cluster reached about 31 weights per cycle. Serializers per slice alone
       did not help, because an in-order packet of 33 beats held the stream for
       132 cycles while it drained into one slice.
     - serious
     - ``s_axis_tdest`` steers each beat, beats for different slices
       interleave, and each slice has a two-beat holding buffer and serializer
       on a 256-bit dispatch bus.
     - ``workload`` (FIGURE weights_per_cycle of at least 64);
       ``backpressure`` (one slice's buffer held full, the stream waits and no
       beat is lost)
   * - R2
     - Port register, FIFO, decode, three serial reads of the single-port bank,
       word register, state, hash and byte sum took 9 cycles from the
       descriptor at the slice pins to the first value, against 8.
     - serious
     - Word 0 and the seeds of set 0 are captured from the write stream while
       the bank fills. The seed words of set 1 are read in free cycles, with
       streaming reads first. The bound counts from the slice pins and
       includes the gate wake-up. As built, the two tail reads take the two
       cycles after a block start, in which the stream always waits for its
       word buffer, so a tail read cannot meet a streaming read.
     - slice assertion at every block start in every run (7 cycles measured);
       slice assertion that set 1's seeds are read before step 256;
       a k-induction proof, run outside the repository, that no tail read is
       due with a streaming read; the tail-read check bound into every
       slice in ``make bench`` and its negative test (``make
       tail_check_selftest``); ``back_to_back`` (idle and busy slices)
   * - R3
     - With the whole slice tree gated at its root, a word arriving at an idle
       slice was never captured and its credit never returned, so dispatch to
       that slice stopped. A gate closing with ``out_valid`` or ``in_credit``
       high froze it, and a synchronous reset could not act behind a closed
       gate.
     - serious
     - An ungated branch clocks the port registers, the FIFO write side, the
       release register, the output valid and credit registers, the reset
       stage and the gate-enable logic. The slice gate opens on a registered
       word or release, a non-empty FIFO, busy or reset. Spine credit counters
       are ungated.
     - ``back_to_back`` (a block one cycle after the slice goes idle);
       ``idle``; four-state reset simulation (``scripts/xcheck.sh``)
   * - R4
     - One release per credit while no slice had data spent every credit on
       empty beats after reset, none returned, and the first block was never
       released.
     - serious
     - Releases go out only while a slice reports ``out_avail``, an answer
       with no segment returns its credit, and ``wl_valid`` is set only on a
       beat with a valid segment.
     - ``backpressure`` (credits withheld at first, slow and bursty return);
       bench check that beats held never exceed the grant
   * - R5
     - Alternating VDD and VSS bumps at 50 um put each rail's bumps 100 um
       apart. With 264 mW of SRAM power (about 1.8 W/mm2) the top alone was
       estimated at 2.9% drop, above its share and the 2.5% total.
     - serious
     - Each rail has its own 50 um bump grid, offset by 25 um. The split is
       0.5% in the slice and 2.0% at the top, with wide M8 and M9 straps.
     - sign-off ``ir`` at both levels, feeding each rail at its bumps alone
       (``signoff/wdec_cluster.sources.toml``): cluster-s6 reads 1.82% on VDD
       and 1.86% on VSS, slice-s8 0.366%; early analysis of the placed
       cluster (``make cluster_ir``, 1.82% and 1.86% on cluster-r6) and its
       negative test (``make cluster_ir_selftest``)
   * - R6
     - An APB access to a core register during a core-only reset waited for an
       acknowledge held in reset, so ``apb_pready`` stayed low and the bus
       hung. Completing it at once left a request that ran after the reset.
     - minor
     - The core reset is synchronized into the APB domain. While it is seen
       there, core-domain accesses complete with one wait state and
       ``apb_pslverr`` and are dropped, and the core side ignores a request until it has seen the
       request low after its reset.
     - ``resets`` (core reset in mid-traffic, accesses during it and in the
       first cycle after it); ``apb``
   * - R7
     - With each top-level chain ending on a slice's last flop, ``scan_out``
       was driven from up to 600 um away, far from the port registers' clock
       arrival.
     - minor
     - Every top-level chain starts and ends on a register in the north strip
       on the port registers' clock branch.
     - scan shift simulation through every chain (``make scan_shift``; both
       slice chains pass on the final slice, the cluster chains on a stitched
       but unplaced database); sign-off timing in mode ``shift``
   * - R8
     - Sign-off's utilization counts the macros and reads about 75% on an
       outline that is 52% on the specified measure, so a check built on the
       wrong figure would grow the slice by 43%.
     - minor
     - The specification names its measure (cell area over core area less
       macros) and both figures are reported.
     - floorplan check in CI (``scripts/check_floorplan.tcl``), shown to
       fail once on an outline 40 um too tall
   * - S1
     - With the signs inside the transforms (W = H * D_r * C * D_c * H), a
       block of equal weights a maps to one coefficient of 4,096a, 64 times
       the block RMS, which no lane value (at most 510) can represent. The
       model used the same formula, so every test passed.
     - serious
     - W = 2^(e-6) * D_r * H * C * H * D_c. The row pass applies the column
       signs after its transform and the column pass the row signs after its
       own.
     - model self-check against an independent forward rotation
       (``make model-test``); ``workload`` and ``smoke``
   * - S2
     - A sign packet reloading vector 5 for a later block reached the sign
       store at once, while a committed block that names vector 5 had not
       started. That block then decoded with the new signs and no error.
     - serious
     - Words are handled in stream order, and a descriptor copies its two
       vectors into its queue entry at commit, before any later word.
     - ``sign_reuse``
   * - S3
     - The initial link credits and their recovery after a core reset were
       undefined. Restarting at the full count overruns a receiver still
       holding beats, restarting at zero loses the credits of beats already
       drained, and grants sent while the cluster is still in reset are lost.
     - serious
     - The counter resets to LINK_CREDITS, the receiver's depth. The receiver
       is emptied in the same reset, has no credit pulse in flight when
       ``core_rst_n`` rises, and returns credits only for beats removed.
     - every bench run: the bench's receiver returns a credit on each of
       the first 16 edges of every core reset, power-up included, and the
       runs' STATUS reads of the idle cluster (link credits 16),
       ``backpressure``'s link beats with credits withheld (exactly 16) and
       ``resets``' STATUS reads in traffic (at most 16) follow it. An input
       credit register without its reset fails all 12 runs on these checks
       (``make credit_reset_selftest``, ``runs/credit_reset.rst``)
   * - C1
     - The spine registers were balanced into the same window as the slice
       clock pins (at most 320 ps). The slice registers then arrive a whole
       slice insertion later (525 to 560 ps), so the flat skew is at least
       260 ps against 100, and the 560 spine-to-slice inputs arrive about
       180 ps early, each needing about 190 ps of hold delay at SS.
     - serious
     - The top tree's window covers the slice clock pins alone (at most
       290 ps, spread at most 30 ps). Spine registers, the north and south
       strips included, are balanced to the slice pin arrival plus the
       slice's own insertion from its timing model.
     - flat-9 (skew over every core_clk register and SRAM clock pin at most
       100 ps, hold at FF on every spine-to-slice input, and the clock
       arrival report): 85.4 ps at SS and 83.0 ps at FF, met; hold met
       (+3.1 ps at FF); flat-6 read 120.0 ps; flat-10 in the release run
       repeated it; cluster-s11 and cluster-s12 (port registers within
       45.45 ps of the mean register at every corner)
   * - C2
     - A slice tree of 260 ps has no margin in LVT. The trunk from the west
       pin to the far corner takes 115 to 127 ps, branch buffers 35 to 40 ps,
       a gate 50 to 55 ps and leaf buffers 40 ps, 240 to 262 ps in all, or
       252 to 275 ps with OCV. A slice gate and a unit gate in series add
       about 50 ps.
     - serious
     - The slice's clock buffers and gates are SLVT. Every unit gate is
       clocked from the slice clock pin and takes the slice enable combined
       with its own, so no two gates stand in series. The budget is 290 ps
       from the core_clk pin to the slice clock pins and 290 ps inside the
       slice.
     - slice-r11 (insertion inside the slice, at most 290 ps to every
       register and SRAM clock pin: 225.2 to 273.1 ps, met; slice-r9 read
       201.2 to 296.7 ps); flat-9 and flat-10 (insertion at most 600 ps:
       638.0 ps, still missed; flat-6 read 723.4 ps)
   * - C3
     - The north strip is about 850 um from the clock pin. At 0.32 ps/um and
       a leaf stage it arrived at 312 ps (328 ps with OCV), beyond the
       320 ps window that it shared with the slice clock pins.
     - minor
     - Covered by the fix of C1. The north strip is balanced with the slice
       registers and arrives near 540 ps.
     - flat-9 and flat-10 (flat skew and the clock arrival report: 85.4 ps
       at SS)

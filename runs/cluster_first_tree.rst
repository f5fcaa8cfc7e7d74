============================================
Cluster first clock tree: not converged
============================================

The cluster scan chains were rebuilt first. Every core chain now starts and
ends on an ungated flop in the north strip beside the scan pins, with one
slice chain in the middle, and the apb_pclk flops form chain 16. A trace of the
placed database found all 17 chains whole. The scan-port paths went from
-326 ps to +338 ps (``scan_out[7]`` the worst). With the routed slice views the
placed cluster read WNS -204 ps, TNS -6,168 ps and hold -20 ps before any
repair, the worst path being the block counter in ``u_core_regs``.

Three clock-tree attempts followed, all at the slow corner with placement
parasitics and the slice's internal latency from its timing model (224.6 to
345.3 ps). None wrote a database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spine flops (ps)
     - Slice clock pins (ps)
     - Spread with slice flops (ps)
   * - tree builder, slices as macro sinks
     - 713 to 1,228
     - 559 to 685
     - 515
   * - H-tree of 20 BUFx16f for the slices, builder tree for the spine
     - 507 to 889
     - 640
     - 478
   * - as the second, with the 70 spine clock gates moved up the tree
     - 521 to 831
     - 488
     - 314

In the first attempt the tree builder put the 70 spine clock gates on one
macro tree with the slices, and hold repair found 8,236 violations of up to
505 ps. In the third, setup after repair was -395 ps, on ``core_rst_n`` into
the first stage of its synchronizer: the reset's bound ignores clock latency
while its input delay counts from the mean arrival, about 500 to 600 ps here.
Hold repair then found 9,658 violations of up to 281 ps, added 8,858 buffers
and stopped at its buffer limit (RSZ-0060).

The cause is the spread inside the spine tree itself (gated branches 300 ps
apart), not the slice pins, which the H-tree held within 0.4 ps of each other.
The next attempt has to retap the gated branches so that the spread is well
under 100 ps before any hold repair, hang the spine register groups on the
H-tree branches near them, and give the reset input's bound the clock latency
it ignores now. The slice's own spread of 121 ps in its model is also over the
100 ps target.

Two RTL changes followed from the placed paths. The block count now crosses
the spine through two more registers, and the core registers and the APB
crossing's core side take the pipelined north reset. The re-placed cluster
(cluster-p3, before any ``repair_timing``) still reads -297.8 ps, now from the
``north_reset`` register to the core registers, a depth-16 buffer tree:

::

   slack   depth  startpoint                                 endpoint
   -297.8  16     u_spine/u_reset_control/north_reset/QN     u_spine/u_core_regs/blocks[27]/D
   -275.0  16     u_spine/u_reset_control/north_reset/QN     u_spine/u_core_regs/errors[8]/D

The north reset is a single register that the placer keeps near its source,
so it makes the same south-to-north hop. It needs a stage of its own in the
north strip, or the repair that the placed flow does not run yet (a trial
``repair_timing`` on cluster-p2 took that stage from -204 ps to -52 ps).

=========================================================
Sixth cluster pass: grid over the slice rows, tree groups
=========================================================

1. Supply grid
==============

Sign-off's drop analysis takes each slice's current at the middle row of its
M5 supply pins, and in cluster-s4 the 2 um of pin between that row and the
nearest M6 strap cost 20.3 of 34.35 mV (``clock_budget.rst``, section 3). The
grid that read 1.88% there had M7 at half of the layer everywhere, and
global placement on it diverged (cluster-p5). The cluster's own signals use
little of M6 and M7 over the slices. Read from the DEF of cluster-r5:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire over the slices
     - Elsewhere
   * - M6
     - 4.8 mm
     - 27.5 mm
   * - M7
     - 17.0 mm
     - 69.9 mm

That is under 1% of the M7 tracks over the eight slices. The new grid keeps
the spine's M7 at a fifth of the layer and puts M7 every 2.16 um on each net
over the slices only, in a grid of the slice instances that also blocks the
spine's M5 and M7 1 um short of each slice. M6 and M8 divide the row pitch so
that a pair of each passes every slice's middle row, with two more M6 pairs
there, and the bumps follow the specification's formula with five M9 straps
under each and ten feed points along each strap.

Sign-off's ``ir`` check on cluster-r5's routed database, with only the grid
replaced by this one with M8 at 1.6 um (run ir-swap-1):

::

   drop/VSS  1.9669 % (at most 2), 13.8 mV at u_slice7 (224.02, 744.12)
   drop/VDD  1.9177 % (at most 2), 13.4 mV at u_slice0 (65.228, 122.04)

That left 0.03% of margin, so M8 was widened to 2.0 um, which costs nothing
since M8 carries no signal. Global placement on the new grid converged
without a change of settings, and global routing ended with no overflow.

2. Tree groups
==============

The tree stage was run again on cluster-r5's placed database (cluster-c9,
scratch), which showed three causes of the late and scattered groups.

The copy of the capture group 6 gate is made by the tree builder, not by
the resizer in global placement as recorded before. It is absent from the
detailed-placement database and from the stage's own database right up to
``clock_tree_synthesis``, whose log then reports 127 sinks for that gate's
net against 129 for every other capture gate. The copy drives the two
registers of the group that lie in the south strip and hangs on the
original's tap net 530 um away. Each copy now gets a group of its own, with
a tap on the ladder of its nearest row and a repeater beside it.

The builder also moves gates towards their registers. The gate of link
segment 0 moved from (113.7, 21.6) to (61.1, 16.7) um while its repeater
stayed where it had been placed for the old location, so 90 um of wire ran
from the repeater to the gate. Repeaters of gated groups are now moved
beside the gate after the tree is built, and a gate that has moved more than
60 um from its tap gets one.

The link segments and the stream input sit in the south strip, 120 um below
the first slice row. On that row's ladder they could start no earlier than
the row's leaf, and segment 0's registers stayed 65 ps after the target even
from the first rung. The strip now has a ladder of its own from the root
buffer beside it.

Estimated arrivals at the slow corner on cluster-r5's placed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - tree of cluster-r5
     - copies as groups
     - all three changes
   * - spine registers
     - 644.6 to 809.8 ps
     - 625.9 to 750.8 ps
     - 626.3 to 728.6 ps
   * - slice clock pins
     - 453.2 to 476.1 ps
     - 453.9 to 476.8 ps
     - 454.3 to 459.7 ps
   * - port registers (1,562)
     - --
     - 665.5 to 743.8 ps
     - 660.2 to 705.0 ps, mean 672.6

3. Slice sign-off again (slice-s8)
==================================

The slice was not changed. Its whole sign-off run under the sign-off command
of this pass (1.6d) passes as slice-s7 did, with the same figures:

::

   SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   setup/func/SS   0.033578 ns, scan_in[0] to u_egress/fifo_data[3][39]/SI
   hold/func/FF    0.000246 ns, u_transpose/read_count[5] to u_transpose/g_sram[...]
   drop/VSS        0.36614 % (at most 0.5)
   total           82.16 mW on the run test=workload, mode func, corner TT

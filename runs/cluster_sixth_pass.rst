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

The link segments' registers sit in the south strip, 120 um below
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

4. Cluster run cluster-r6
=========================

The whole cluster flow from the supply grid onwards, on slice-e3, with the
changes above, 6 threads. Global placement converged at the same settings
as before. The tree stage made the same gate copy, which now took its own
tap on the south strip's ladder, moved 29 gate repeaters and added 8. Its
estimated arrivals at SS:

::

   spine flops (11279)              625.8     724.4      98.6
   slice clock pins (8)             454.3     458.4       4.1
   flat estimate, spine and slice   625.1     725.9     100.8

Global routing ended
with no overflow (1,071,886 um of wire), at +4.3 ps of setup and +8.6 ps of
hold on its estimates after repair. Detailed routing took 54 minutes (peak
24.1 GB) and ended with 0 violations. From the extracted parasitics the
routed repair (the eco stage) read -54.8 ps of setup and -26.6 ps of hold
before its swaps and +5.8 ps and -25.5 ps after them: 32 clock buffers and
68 path cells to SLVT, 12 hold-path buffers to RVT. At global routing the
spine held 5,560 hold buffers (7.81% of its cell area) and 15.63% SLVT
cells (``scripts/cell_shares.tcl``).

The early drop check on the placed cluster (``make cluster_ir``) read
1.82% on VDD and 1.86% on VSS, and its self-test (``make
cluster_ir_selftest``, each rail fed at one bump) read 301% and failed, as
it must.

5. Cluster sign-off (cluster-s6)
================================

The whole sign-off run of cluster-r6 after its routed repair (cluster-e2),
on slice-e3:

::

   SIGNOFF FAIL wdec_cluster (not signed off): 25 passed; failed: ir,
   electrical, record; open: slack, clocks

``ir`` and ``electrical`` failed only on their pending rows, which no longer
cover a miss and are removed, and ``record`` because the figures moved; the
figures are renewed by an ``--only slack,power,placement,routing --record``
run. The results against cluster-s5:

.. list-table::
   :header-rows: 1

   * - Item
     - cluster-s5
     - cluster-s6
   * - setup, SS
     - -9.0 ps (``wl_credit``)
     - +5.8 ps
   * - hold, FF
     - -60.1 ps (scan hops into the gate copy's group)
     - -32.8 ps (229 endpoints, ``s_axis_*`` into the stream ingress)
   * - hold, TT
     - passed
     - -10.6 ps (41 endpoints, the same inputs)
   * - port-register skew, SS / TT / FF
     - 84.4 ps / failed / passed
     - 38.9 ps (passes) / 63.4 ps / 85.8 ps
   * - slew, SS
     - 352.6 ps on 3 pins
     - 313.9 ps worst, passes
   * - static drop, VDD / VSS
     - 5.09% / 4.58%
     - 1.82% / 1.86%, passes
   * - DRC, LVS, routing
     - passed
     - passed

The port registers now sit within 39 ps of their mean at SS, as the tree
stage aimed, but the groups spread at the faster corners:

::

   port_skew/func/TT/core_clk: 0.063434 ns (at most 0.04545),
     u_spine/u_link_control/gen_segment[4].data[117]/CLK at 0.4325, mean 0.4959
   port_skew/func/FF/core_clk: 0.085818 ns (at most 0.04545),
     u_spine/u_link_control/gen_segment[4].data[117]/CLK at 0.3435, mean 0.4293

The stream input's registers lie in the north strip and hang on the
H-tree's north row, and the link segments' registers lie in the south
strip and hang on its ladder, 15 LVT rungs from the root. Traced from the
extracted parasitics, the segment 4 register's clock reaches its tap at
469.7 ps at SS and 237.0 ps at FF (ratio 0.50), and the stream register's
tap at 433.3 and 296.6 ps (ratio 0.68), since half of the H-tree's delay is
wire, which does not speed up with the cells. The same cause leaves the
stream registers 90 ps after sign-off's reference register at FF, where the
stream inputs miss hold, while the flow's own repair, which picks its
reference with both corners loaded, saw them 22 ps better.

6. Port groups by flavour (cluster-e3, not kept)
================================================

A routed repair step moved each port-register group, one level of its own
clock cells at a time, by one flavour step towards the mean of the port
registers at SS and FF. In the flow's timing of cluster-r6 the stream
groups ran out of steps (all SLVT) at 59 to 64 ps after the mean at FF,
the segment groups stopped where they were early at one corner and late at
the other, and the single ``s_axis_tready`` register reached 43 ps before
the mean at SS:

.. list-table::
   :header-rows: 1

   * - Figure (flow's timing, 1,562 port registers)
     - cluster-e2
     - cluster-e3
   * - largest distance from the mean, SS
     - 42.1 ps
     - 43.0 ps
   * - largest distance from the mean, FF
     - 71.3 ps
     - 64.0 ps

That would not pass at FF and put SS at risk, so the step was dropped and
cluster-e2 stays the layout of record.

7. Flat timing (flat-5)
=======================

``make flat_timing`` on slice-e3 and cluster-e2 with their extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-4
     - flat-5
   * - func setup at SS
     - -33.4 ps
     - +5.8 ps
   * - func hold at FF
     - -60.1 ps
     - -35.2 ps (``wl_data`` outputs of link segment 0)
   * - shift setup at SS, hold at FF
     - +104.2 ps, -60.1 ps
     - +90.6 ps, -31.5 ps
   * - slice clock pins at SS
     - 397.4 to 441.3 ps
     - 449.9 to 456.1 ps (spread 6.2)
   * - SRAM clock pins at SS
     - 645.6 to 726.4 ps
     - 698.3 to 740.5 ps
   * - slice port registers at SS
     - 613.0 to 681.6 ps
     - 665.6 to 695.7 ps (24.0 within each slice)
   * - all sinks at SS
     - 302.7 ps skew, 860.9 ps insertion
     - 613.8 to 740.5 ps: 126.7 ps skew, 740.5 ps insertion
   * - all sinks at FF
     - --
     - 193.1 ps skew

The latest sink is now an SRAM clock pin of slice 6 and the earliest a
stream ingress register. The trunk's SLVT repeaters bring ``core_clk`` to
the slice pins in about 450 ps against the budget's 290, and the slice
adds 201 to 297 ps of its own, so insertion stays over 600 ps; at FF the
wire-heavy trunk and the cell-heavy ladders and slice trees spread the
sinks by 193 ps. The worst slack into each collection stage is in
``runs/collection_stages.txt`` and in the specification, section 4.2.

8. Not checked
==============

The supply grid's straps over the slices were judged by sign-off's drop,
DRC and LVS only, not by an electromigration check (the kit has no current
limits). The ladder of the south strip was not built from cells and wires
that scale like the trunk, which is the fix that the FF spread points to.
``make signoff`` was not run as one command in this pass; its steps were
run one by one (the builds, both sign-off runs, the floorplan checks, the
cell shares, the scan shift, the bench and flat timing).

9. Analyses on the layouts of record
====================================

Idle against full-load standard-cell power of the whole cluster at gate
level (``make cluster_idle_power``, cluster-e2 and slice-e3 with their
extracted parasitics, TT). The script first failed to build, because it had
a model only for the gate ``ICGx1_ASAP7_75t_L`` and the slice's tree now uses
``ICGx2_ASAP7_75t_SL``; it now gives every clock gate cell found in the
netlists the same behaviour under its own name.

::

   part             idle mW        full load mW    ratio
   spine              3.655              34.266   10.67%
   u_slice0           2.138              47.280    4.52%
   cluster           20.754             412.439    5.03%
   idle_power: pass, idle standard-cell power of the cluster is 5.03% of
   full load (limit 15%)

Its self-test (``make cluster_idle_power_selftest``) failed on each bad
input as it must, the case of a slice that the cluster lacks included.
``make handoff`` built the 26 views from these layouts and its check
passed, and failed on a missing slice abstract in ``make handoff_selftest``; ``make cluster_scan_shift`` shifted all 17 chains through the slices
(91,844 scan flops); ``scripts/xcheck.sh`` passed. CI (``bash .ci/run``)
passed 12 of 12 steps in a fresh clone of commit 18905c9 with an empty
HOME, including the new bench and tail-read self-test steps.

The tree stage was run once more after a comment in its script changed,
and gave the same tap moves and sizes. The later stages' results were kept
and their stamps renewed by hand, since only that comment had changed.

10. A ladder that scales like the trunk (cluster-c10, scratch)
==============================================================

The tree stage of cluster-r6 already shows the split at FF in its own
estimate of the port registers' arrivals, so the fix can be judged there.
In a scratch copy of the stage the south strip's ladder was built from the
trunk's cell, an SLVT BUFx16f, with each rung 150 um from the last (rungs
alternate 75 um west and east of the spine's middle), in place of BUFx4 LVT
rungs side by side. Estimated distance of each group's mean from the mean of
the port registers:

.. list-table::
   :header-rows: 1

   * - Group
     - cluster-r6, SS / FF
     - cluster-c10, SS / FF
   * - link segments (1,024)
     - -2.9 / -28.1 ps
     - +12.6 / +13.2 ps
   * - stream entries 0 and 1 (512)
     - +5.8 to +6.7 / +56.3 ps
     - -24.4 to -25.3 / -26.8 ps
   * - largest, all port registers
     - 34.9 / 57.4 ps
     - 90.5 / 69.9 ps

The groups now keep their offsets from one corner to the other, which is
the point of the change. The offsets themselves grew, because a rung of the
new ladder is about 55 ps against 26 ps, and the spine registers spread to
815.6 ps. The next tree should take the trunk-like rungs for the bulk of the
strip's delay and a few fine rungs at the end. It was not routed.

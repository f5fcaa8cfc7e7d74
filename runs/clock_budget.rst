=====================================================
Clock budget: slice and cluster trees rebuilt
=====================================================

1. Slice insertion before the change (slice-r8)
===============================================

The flat run flat-3 read 1,013.6 ps of insertion and 263.9 ps of skew against
600 and 100. The slice's own part was taken from the routed slice-r8 (after
its repair slice-e2) with sign-off's extracted parasitics of slice-s5, at the
slow corner, in a session of its own. Its registers and SRAM clock pins
arrived 377.2 to 483.6 ps after the clock pin:

::

   domain                 sinks   earliest   latest  (ps)
   u_col_gate               3961     377.2    452.4
   u_row_gate               1928     411.2    432.3
   u_lane_gate               920     414.3    442.3
   u_slice_gate (SRAMs)     2649     413.0    483.6
   ungated                   607     419.7    440.1

The earliest register (``u_col_pass/seg_data[36]``) and the latest SRAM clock
pin (``u_transpose/g_sram[6]``) split as below. Wire is the time from a
driver's output to the next input, with the routed length of each net by
layer read from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Part
     - Earliest register (ps)
     - Latest SRAM pin (ps)
   * - Pin to the first buffer (56 um M4, 17 um M5, driven by the port)
     - 45.5
     - 45.5
   * - Buffers
     - 245.5 (7, LVT)
     - 329.3 (10, LVT but the leaf, two of them delay buffers)
   * - Clock gates
     - 70.8 (slice gate 45.6, column gate 25.2, LVT, in series)
     - 45.6 (slice gate)
   * - Other wires
     - 15.4 (longest net 50 um M5 and 20 um M4)
     - 63.1 (the leaf to the SRAM 42.5 ps, 58 um M3 and 13 um M2)
   * - Total
     - 377.2
     - 483.6

Every gate sat at the root of a tree that spanned the slice, the unit gates
below the slice gate, so a unit's registers passed two gates and six to
eight buffer levels. The tree builder then padded the shallow branches with
delay buffers up to the deepest one. The root buffer stood 60 um from the
pin, and the SRAM clock pins hung on leaf nets up to 58 um away on M2 and M3.

2. Slice tree rebuilt (slice-r9)
================================

The RTL now clocks every unit gate from the slice clock pin, with the slice
gate's enable combined into the unit's own (a change after freeze, with its
reason from flat-3 and the budget). The tree stage, on the placed slice:

- copies every gate once for each region of about 21 x 32 um (a 6 x 6 grid)
  that holds at least 32 of its registers, at the centre of its registers,
  and makes every gate ICGx2 SLVT (4 gates, 35 copies in all);
- puts an SLVT BUFx16f at the clock pin, since the builder's root buffer
  stood 60 um away and the pin reached it in 73 ps with 150 ps of slew;
- builds the tree with SLVT buffers (BUFx4 to BUFx16f);
- shortens the builder's delay chains until each branch sits at the mean
  register arrival and the ungated branch, which holds the port registers,
  10 ps before it (7 delay buffers removed);
- hangs each SRAM on the leaf net of its own gate whose buffer is nearest
  the SRAM's clock pin.

Without the shortened chains the port registers sat 21 ps after the mean at
FF, and global routing left the input registers 10.8 ps short of hold. Hold
repair then stopped on them with RSZ-0064, so the route stage now gives each
endpoint that repair leaves within its margin a hold buffer of its own
(40 HB1xp67 at global route).

.. list-table::
   :header-rows: 1

   * - Slice clock, SS (ps)
     - slice-r8 (routed, extracted)
     - slice-r9 tree stage (placement estimate)
     - slice-r9 (routed, extracted)
   * - Earliest register
     - 377.2
     - 209.6
     - 201.2
   * - Mean
     - 429.6
     - 248.6
     - 245.8
   * - Latest register
     - 452.4
     - --
     - 278.8
   * - Latest SRAM clock pin
     - 483.6
     - 283.8
     - 296.7
   * - Spread, all pins
     - 106.4
     - 74.2
     - 95.5
   * - Spread, 1st to 99th percentile
     - 36.7
     - --
     - 44.0

Routing took 0 violations after the seventh pass. The routed repair found
nothing to change: setup +27.9 ps and hold +0.25 ps from the extracted
parasitics, with inputs 8 ps early, and the port registers 4.1 ps before the
mean register arrival.

The insertion (296.7 ps against 290) and the spread (95.5 ps against 45) miss
the slice's share of the budget. Four SRAMs set the latest arrivals: the
nearest leaf buffer of their gate stood 46 to 73 um from their clock pins,
so the leaf was split and its copy driven from a net 70 um away with 81 ps
of slew. The earliest register is the slice gate's enable register on the
ungated branch, 35 um from its buffer one level above the leaves.

A third tree, tried at the tree stage only in a scratch folder, gives each
SRAM a gate copy of its own beside its clock pin, which the builder balances
with the other gates. There the SRAMs were no longer the latest (latest
273.5 ps, a register) and the spread was 48.7 ps before the chains were
shortened and 60.4 ps after, the ungated branch again the earliest. It was
not routed.

The whole sign-off run slice-s6 passed every check of the layout (setup
+33.6 ps, hold +0.25 ps at FF, power 82.2 mW at TT) and failed only on the
pending hold row, under which nothing failed any more, and on the record of
figures, which had moved by more than 2%. With the row removed, slice-s7
(``--record``) ended:

::

   SIGNOFF PASS wdec_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

3. Cluster supply grid
======================

Sign-off's drop analysis takes each slice's whole current (113 mA a rail) at
one node on each of its 30 M5 supply pins, all on the slice's middle row.
With M6 on a 5.4 um pitch against 207.36 um between slice rows, the middle
row of slices 2 and 3 lay 2 um from the nearest VDD strap, and that stretch
of 0.12 um pin cost 20.3 of the 34.35 mV read at ``u_slice2`` (cluster-s4).
The drop was broken down by solving the network that sign-off writes, which
repeats its slice voltages to 0.01%:

.. list-table::
   :header-rows: 1

   * - Rail, slice (mV)
     - M9
     - M8
     - M7
     - M6
     - V5
     - M5
     - Total
   * - VDD s2, cluster-s4
     - 4.70
     - 2.05
     - 4.52
     - 1.22
     - 1.16
     - 20.30
     - 34.35 (4.91%)
   * - VDD s0, new grid
     - 2.60
     - 1.52
     - 2.47
     - 1.23
     - 1.57
     - 3.54
     - 13.12 (1.87%)
   * - VSS s7, cluster-s4
     - 4.15
     - 1.67
     - 3.68
     - 1.35
     - 1.23
     - 18.41
     - 30.89 (4.41%)
   * - VSS s7, new grid
     - 2.53
     - 1.62
     - 2.50
     - 1.31
     - 1.60
     - 3.53
     - 13.28 (1.90%)

The new grid puts M6 on 4.32 um and M8 on 5.76 um, both dividing the row
pitch, so that a strap pair of each passes every slice's middle row, runs M7
every 2.16 um on each net, places the bumps by the specification's formula
and feeds every M9 strap under a bump at ten points. Sign-off's ``ir`` check
on cluster-s4's routed database with only the grid replaced read 1.88% on
VDD and 1.90% on VSS. The grid was not adopted in this pass: global
placement on it diverged (GPL-0305, cluster-p5), and placed without the
routability mode it overflowed in global routing for more than 25 extra
passes (cluster-g1, stopped), where the present grid routes without
overflow. M7 is half supply on the new grid (a fifth before). The cluster
was therefore built on the present grid, and its drop stays open.

4. Cluster tree
===============

The H-tree keeps its topology: a trunk up the spine's middle to the centre
of the slice rows, two north-south splits, and a leaf buffer on each row for
the west and east slice pins. Its repeaters are now SLVT BUFx16f every
150 um. By the fitted wire values a 150 um stage takes about 0.45 ps/um in a
minimum-width M7 wire and 0.25 ps/um in a 0.16 um wire, the next width that
the layer allows, so the trunk nets take a wide rule on M7. Set before
global routing, the rule made global routing overflow without end, with
0.16 um and with 0.064 um wires (two probes on cluster-r4's tree, stopped),
so it is set before detailed routing only. Holding every clock net to M6
and M7 in global routing, so that the trunk would run there, held the
spine's leaf nets too, because the router takes its clock nets from the
timer, and routing overflowed (cluster-c8, stopped); the router now chooses
the trunk's layers.

The cluster stages now take layer capacitance and resistance fitted to
sign-off's extraction of cluster-r4: over 14,823 signal nets of 10 um and
more, M7 read 0.200 fF/um against the platform's 0.147, M5 0.200 against
0.172, and the summed estimate moved from 0.907 to 1.005 of the extraction.

The spine's register groups are still balanced to the slice pin arrival
plus the middle of the slice model's clock path. Taps are SLVT BUFx12f, and
the 54 groups more than 60 um from their tap get a BUFx8 repeater beside
them: a BUFx4 tap had driven up to 150 um to its gate with 250 ps of slew in
cluster-r4. In cluster-c7 one capture group of the collection arrived 330 ps
after the others: the builder had made a tree of four levels across 300 um
for its tap net, whose only sink is the gate. Tap nets with a single sink
are no longer given to the builder. The same group has a copy of its gate
130 um to the south, made by the resizer in global placement, and that copy
still sits on a long wire (809.8 ps against 750 for the next latest group at
the tree stage).

5. Cluster rebuilt on slice-r9 (cluster-r5)
===========================================

Global routing ended with no overflow, setup +9.3 ps and hold +5.8 ps on its
estimates, and detailed routing with 0 violations after the last pass, the
wide rule on the 12 trunk nets. From the extracted parasitics of the route
stage, setup read -104.3 ps and hold -17.2 ps. The routed repair (cluster-e1)
took 30 clock buffers and 59 path cells to SLVT and 9 buffers on hold paths
to RVT. Its timing after the swaps read -2,822.6 ps of setup in the same
session, after it had searched paths to single endpoints across the
``core_clk`` and ``apb_pclk`` domains (STA-1010, no common period); this
figure was not explained and the sign-off run below is the judge.

The chains had their longest hop at 269 um in a dry run; the cluster's
floorplan check passed all 9 items, the spine holds 5,065 hold buffers
(7.26% of its cell area) and 16.23% SLVT cells.

6. Flat timing (flat-4)
=======================

``make flat_timing`` on slice-e3 and cluster-e1 with their extracted
parasitics, shift mode now timed behind the gates (0 of 91,799 sinks
without a clock):

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-3
     - flat-4
   * - func setup at SS
     - -148.4 ps
     - -33.4 ps (3 endpoints, ``wl_credit`` into ``credit_in``)
   * - func hold at FF
     - -37.5 ps
     - -60.1 ps (53 endpoints)
   * - shift setup at SS
     - +17.6 ps
     - +104.2 ps
   * - shift hold at FF
     - -42.1 ps
     - -60.1 ps (52 endpoints)
   * - slice clock pins at SS
     - about 530 ps
     - 397.4 to 441.3 ps (spread 43.9)
   * - SRAM clock pins at SS
     - up to 1,013.6 ps
     - 645.6 to 726.4 ps
   * - slice port registers at SS
     - --
     - 613.0 to 681.6 ps (24.0 within each slice)
   * - all sinks at SS
     - 263.9 ps skew, 1,013.6 ps insertion
     - 558.2 to 860.9 ps: 302.7 ps skew, 860.9 ps insertion

The latest sinks and the worst hold both belong to one collection capture
group, ``gen_collect[6].u_capture``. The resizer made a copy of its clock
gate during the timing-driven global placement and put it 530 um south of
the original, and the copy's clock runs from the original's tap through a
repeater beside the original and three wire buffers over that distance
(248 ps of slew at SS, 300 ps after the other groups). Its scan input then
misses hold by 60.1 ps at FF. Without that group the latest sink is an SRAM
clock pin at 726.4 ps.

The trunk did not reach the budget's 0.33 ps/um: the slice clock pins
arrive 397 to 441 ps after ``core_clk`` against 290, and the north row is the
earliest. The router chose the trunk's layers, the wide rule applies only to
its M7 parts, and at FF the 150 um segments took about 25 ps of wire each.
With the slice's own 201 to 297 ps and the spine groups, the flat insertion
and skew stay over 600 and 100 ps. Two trees have missed the budget in flat
timing (flat-3 and flat-4), and a third slice tree was tried at the tree
stage only (slice-c4); the best flat figures are those of flat-4.

7. Not checked
==============

The new supply grid was not placed and routed through, the third slice tree
was not routed, the trunk's layers after routing were not read out net by
net, and the resizer's gate copy was not traced to the step that made it.

8. Cluster sign-off (cluster-s5)
================================

The whole sign-off run of cluster-e1 on slice-e3:

::

   SIGNOFF FAIL wdec_cluster (not signed off): 24 passed; failed: levels,
   record; open: ir, slack, clocks, electrical

Against cluster-s4, setup went from -73.5 to -9.0 ps (3 endpoints, the input
``wl_credit`` into ``credit_in``), the clock-pin slew now passes, and slew
went from 407 ps on 10 pins to 352.6 ps on 3. Hold at FF went from -28.0 to
-60.1 ps, all on scan hops into the capture group ``gen_collect[6]`` whose
gate copy hangs 530 um from its tap. The port registers now spread by
84.4 ps against 45.5 (266 of 1,598, the link registers of segment 0 the
latest), and the static drop on the unchanged grid reads 5.09% on VDD and
4.58% on VSS. Levels failed only because its pending row named the slice,
which now passes, and record because the hold and power figures moved; the
row is removed and the figures are renewed with ``--only slack,power
--record``.

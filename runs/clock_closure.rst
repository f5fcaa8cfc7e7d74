=====================================================================
Clock closure pass: trunk layers, spine ladders and SRAM gates
=====================================================================

flat-6 read 120.0 ps of skew and 723.4 ps of insertion at SS against 100
and 600. This pass reads where the trunk is routed, tries to hold it to
wide wire on the upper layers, rebuilds the slice tree with a gate copy
beside each SRAM, sizes the spine's ladder rungs for their taps, and
rebuilds both levels. Every figure below is at SS unless a corner is
named. The scratch runs (scratch in the table) ran the flow's scripts on a
copy of the database and were not kept.

1. Where the trunk is routed (cluster-g3)
=========================================

The trunk nets are the twelve nets of the slice H-tree from the root
buffer to the row leaves. Global routing of the placed cluster with the
wide rule set on M7 (the flow of ccb880b set it only before detailed
routing) and the usual clock layers, M4 to M7, ended with no overflow after
four extra iterations. The guides of every trunk net, summed by layer
(um):

::

   net                          M4     M5
   slice_clk_root_clk           83    162
   slice_clk_trunk_1_clk         3    149
   slice_clk_trunk_2_clk         3    149
   slice_clk_trunk_3_clk         7    209
   slice_clk_south_1_clk         5    105
   slice_clk_south_2_clk         3    209
   slice_clk_north_1_clk         5    105
   slice_clk_north_2_clk        14    209
   row leaf inputs (4)        6-11      1

The router puts the vertical trunk on M5 and its horizontal parts on M4,
at minimum width. The wide rule names M7 only, which no trunk guide uses,
so in cluster-r7 the rule changed nothing and the trunk ran at the thin
M5 wire's 0.5 ps/um. That is the cause of the 414.5 to 438.9 ps at the
slice pins. The routed read-out, stage by stage, is in section 5.

2. Holding the trunk to wide wire (cluster-g2, cluster-g4 to cluster-g8)
========================================================================

Each probe is a global route of a placed cluster with its tree, in a
scratch session, four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Trunk setting
     - Result
   * - cluster-g2
     - cluster-c12
     - wide rule on M7, clock layers M6 to M7, every other clock net set
       to signal for the pass
     - GRT-0229 (edge usage beyond its limit) at once: the router takes
       its clock nets from the timing graph (1,518 nets), not from their
       signal type
   * - cluster-g4
     - cluster-c13
     - wide rule on M7, clock layers M6 to M7, the clock stopped at the
       spine's taps and rungs for the pass (17 clock nets)
     - GRT-0229 at the same gcell
   * - cluster-g5
     - cluster-c13
     - as cluster-g4 without the wide rule
     - overflow left after 30 extra iterations and the router's own NDR
       relaxation; stopped
   * - cluster-g6
     - cluster-c13
     - wide rule on M4 and M5 (0.12 um at 0.072 um spacing) and on M6 and
       M7 (0.16 um), usual layers
     - overflow 9 (M4 8, M6 1) after 30 extra iterations
   * - cluster-g7
     - cluster-c13
     - wide rule on M5 and M7 only
     - overflow 9 (M4 8, M6 1) after 30 extra iterations
   * - cluster-g8
     - cluster-c13
     - wide rule on M7 only, usual layers (control)
     - no overflow after 4 extra iterations; trunk on M5 and M4 as in
       cluster-g3

A wide or upper-layer trunk does not fit in the spine as placed: the
vertical trunk runs over the middle of the spine, where M5 carries the
collection's wires, and the router cannot hold 17 nets to M6 and M7 there.
Room for it needs a channel reserved in the supply grid or a wider spine,
which changes the floorplan and needs its own review. That was not done in
this pass. The flow keeps the wide rule on M7 from global routing on
(``flow/scripts/cluster_route.tcl``), and the trunk stays on thin M5.

3. Spine ladders (cluster-c12, cluster-c13)
===========================================

cluster-c12 was a tree stage with the trunk estimated as wide M7, on the
views of slice-r10. The slice pins came to 262.0 to 263.5 ps, and the
spine's groups to 404.0 to 537.5 ps (133.4 ps) against a target of
479.4 ps. The groups with the deepest trees could not reach the target
from their row leaf, so they crowded onto the first rung of the north
row's ladder: 29 taps, 60 fF on one LVT BUFx4, which then took 109 ps where
a rung takes about 26. Its groups came 45 ps late, and the one group on the
rung before it 70 ps early.

Each rung is now sized for the taps that it drives: an SLVT BUFx8 for more
than four and a BUFx16f for more than eight (``size_rungs`` in
``flow/scripts/cluster_cts.tcl``). On the same tree and views (cluster-c13)
the spine's groups came to 453.0 to 491.6 ps (38.6 ps) and the flat
estimate to 452.8 to 506.0 ps (53.2 ps), with every port group within 7 ps
of the mean at SS and FF.

4. Slice tree (slice-c5 to slice-e5)
====================================

Each SRAM clock pin is taken off its gate before the tree is built and gets
a copy of that gate beside the pin, which the builder balances with the
other gates. A register left by the builder on a net that also drives
buffers gets a leaf buffer of its own (one net, the slice gate's enable
register). Routed and extracted, one corner a session, with the flow
constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r9
     - slice-r10
     - slice-r11
   * - SRAM gate copies
     - none (SRAMs on leaf nets)
     - ICGx2
     - ICGx4
   * - pin to registers and SRAMs, SS
     - 201.2 to 296.7 ps
     - 224.9 to 272.0 ps
     - 225.2 to 273.1 ps
   * - spread (1st to 99th percentile)
     - 95.5 ps (44.0 ps)
     - 47.1 ps (42.9 ps)
     - 47.9 ps (39.5 ps)
   * - SRAM clock pins, SS
     - latest at 296.7 ps
     - 242.9 to 261.1 ps
     - 238.8 to 257.2 ps
   * - SRAM clock-pin slew
     - --
     - 68.4 to 70.4 ps at TT (limit 60)
     - 55.2 ps at SS
   * - hold after the routed repair, FF
     - +0.25 ps
     - -0.43 ps
     - +5.27 ps

The tree stage of slice-c5 read 231.9 to 269.0 ps (37.2 ps) after its
chains were trimmed. slice-r10 missed two targets. An ICGx2 driving the
25 fF SRAM clock pin alone gave 68 to 70 ps of slew at TT, against the
specification's 60 ps (sign-off's clock slew check counts the 10,054
register clock pins only, so it did not see these). And one scan
connection (``u_transpose/col_data[49]`` to the SI pin of
``u_col_pass/value_partial[83]``) missed hold by 0.43 ps at FF with no
buffer on it to slow (slice-e4), which sign-off's slack check failed in a
run of the timing group alone. The SRAM gate copies are now ICGx4, and
the routed repair gives the launching register of such a path the next
slower flavour where its setup allows (``slower_hold_launches`` in
``flow/scripts/eco_clock.tcl``). On slice-r10 that moved the one register
from LVT to RVT and the hold slack from -0.43 to +4.29 ps; on slice-r11 no
path needed it.

The insertion target (290 ps) is met; the spread misses 45 ps by 2.9 ps.
The earliest registers are the ingress FIFO's (225 ps), the latest those
of the transpose staging and the column pass (273 ps).

5. Cluster rebuilt on slice-e5 (cluster-c14, cluster-r8)
========================================================

The cluster flow from placement onwards (``make cluster_gds``, six
threads), on the abstract and views of slice-e5, with sized rungs and the
trunk rule set before global routing. The tree stage's estimate at SS:

::

   spine flops (11279)                  661.1     707.9      46.8
   slice clock pins (8)                 463.3     465.3       2.0
   flat estimate, spine and slice       654.3     710.3      56.0

The rung passes moved 89, 40, 13 and 1 taps and sized 5 and 4 rungs in the
first two. The tree stage ended at +11.3 ps of setup and +7.5 ps of hold on
its estimate. Global routing ended with no overflow after three extra
iterations, and after its repair at +8.5 ps of setup and +6.4 ps of hold
(7 hold buffers), though its incremental pass reported congestion at one
gcell (``net22947``, capacity 0 on a horizontal edge).

Detailed routing took about 95 minutes to 0 violations (peak 23.3 GB). Routed and
extracted, the flow's two-corner view read -105.4 ps of setup and -45.4 ps
of hold (TNS -2,687.7 ps of setup), against -101.1 ps and -15.1 ps on
cluster-r7.

Trunk, read stage by stage from the routed database and its extraction
at SS (``scripts/clock_trunk_report.tcl``, layers from the guides):

::

   net                            cell_ps  wire_ps  layers (um)
   slice_clk_root_clk                24.9     52.9  M4 82, M5 162
   slice_clk_trunk_1_clk             33.8     43.4  M5 149
   slice_clk_trunk_2_clk             32.0     31.6  M5 149
   slice_clk_trunk_3_clk             32.6     31.9  M5 209
   slice_clk_north_1_clk             30.0     39.7  M5 104
   slice_clk_north_2_clk             34.6     28.2  M5 209
   slice_clk_north_south_1_clk       29.5      0.8  M4 13
   slice_clk_north_south_leaf_clk    21.0      2.4  M4 31
   spine_clk_strip_trunk1_clk        27.8     64.1  M4 152
   spine_clk_strip_trunk2_clk        34.8     58.5  M4 154
   spine_clk_strip_trunk3_clk        36.1     48.5  M6 150
   spine_clk_strip_trunk4_clk        34.6     62.5  M6 145

To the north row the trunk takes 238 ps in eight BUFx16f stages and 231 ps
in minimum-width wire, and the slice pins read 457.3 to 479.2 ps (21.9 ps
apart). Even with no wire delay at all, the eight stages would leave 52 ps
of the 290 ps budget, so the budget needs both a wide wire and fewer,
longer stages on it. Every trunk net carries the wide rule, on M7, which
the router does not use.

Each spine group was read at SS at the tree stage (placement estimate) and
routed (extraction), with ``scripts/clock_groups_report.tcl``. The routed
arrival came 17.0 ps later than the estimate on average, from 17.8 ps
earlier to 75.9 ps later, a spread of 93.7 ps over 97 groups and slice
pins, where cluster-r7 moved its groups by up to 90 ps. The 21 groups that
came more than 40 ps late are the south strip's: link segments, the
collection's south and middle stages. The strip's ladder starts with five
trunk rungs set alternately 75 um either side of the spine's middle, so
each hop is a 150 um horizontal wire, which the router put on minimum-width
M4 or M6 and which takes 49 to 64 ps of wire delay, far above the M5
values of the estimate. So the estimate is no better than on cluster-r7,
and this time its error falls on the port registers of the link segments.

The routed repair (cluster-e7) moved 51 groups by 562 flavour swaps, put
28 clock buffers and 53 path cells on SLVT and 51 hold-path buffers on
RVT, and ended at +2.2 ps of setup and -35.4 ps of hold (hold TNS
-4,944.5 ps). The link segments' groups stayed 25 to 40 ps late against
the mean at SS and FF, and the ungated bands up to 24 ps early at FF.
cluster-e7 therefore misses hold, and it is not a layout of record.

6. Sign-off run cluster-s9 and flat timing flat-7
=================================================

``signoff run signoff/wdec_cluster.toml -j 8`` on cluster-e7 (not
recorded) failed slack and electrical, as far as it had run when this
record was written (lock to corners, 21 checks passed before them):

::

   fail hold/func/FF   -35.4 ps, gen_collect[0].u_middle/out_data[13] QN to
                       gen_collect[6].u_middle/out_data[108] SI; 229 of 23458 endpoints
   fail hold/func/TT   -12.4 ps, gen_collect[0].u_middle to gen_collect[0].u_south; 55 endpoints
   fail slew/func/SS   329.2 ps at place13328/A (at most 320), 3 pins

``make flat_timing`` on cluster-e7 and slice-e5 (flat-7), func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-6
     - flat-7
   * - setup (SS) / hold (FF)
     - +1.3 / +0.2 ps
     - +1.2 / -35.4 ps (229 endpoints)
   * - skew over every register and SRAM clock pin, SS / FF
     - 120.0 / 117.5 ps
     - 74.8 / 77.0 ps
   * - insertion, SS
     - 723.4 ps
     - 745.2 ps, at ``gen_collect[6].u_middle``

The skew target of 100 ps is met for the first time at both corners, from
the slice tree and the sized rungs, while the insertion grew with the late
south strip. The earliest sink is a slice's ingress FIFO register (670.4 ps
at SS), the latest a collection stage's register. The hold misses are the
same skew seen from the other side: registers of the collection's middle
and south stages clocked from the late south strip capture data from
earlier groups.

7. Not checked
==============

* cluster-r7's own database was not read: the machine it was built on was
  replaced, and the routed read-out above is of the rebuilt trunk, whose
  layers global routing chooses as it did for cluster-r7 (section 1).
* A clock channel reserved in the supply grid, or a wider spine, was not
  tried, so the wide trunk on M7 is still open.
* The tree stage still estimates every clock net with the M5 values; a fit
  for the clock nets' double spacing and for the strip's horizontal trunk
  hops was not made.
* The routed repair's hold misses on cluster-e7 were not read path by path.

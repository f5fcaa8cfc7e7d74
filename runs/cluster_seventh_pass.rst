=====================================================================
Seventh cluster pass: port registers at every corner, read order
=====================================================================

cluster-s6 left two items open at the cluster: the port registers' clock
against the mean register arrival (63.4 ps at TT and 85.8 ps at FF, against
5% of the period, 45.45 ps) and hold on the stream inputs (-32.8 ps at FF,
-10.6 ps at TT). This pass finds how far each register group sits from the
mean at each corner, why the flow's own view of the stream inputs' hold was
better than sign-off's, and rebuilds the cluster from the tree stage.

1. Port registers against the mean, per corner
==============================================

Sign-off holds every register on a port path within 5% of the period of the
mean register arrival, at each corner, where a register's arrival is the
middle of its early and late arrival and the mean is taken over the
``core_clk`` registers (macros aside). The same figures were read in a
scratch OpenROAD session (not committed) on cluster-e2's final database with
sign-off's own SPEF of each corner, one corner a session, and the port
registers found as in ``flow/scripts/eco_clock.tcl``. The session gives
sign-off's figures: mean 616.5 ps at SS and 429.3 ps at FF, and 85.8 ps as
the largest distance at FF. By register group (distance from the mean):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS (ps)
     - FF (ps)
   * - link segments 0 to 7, south strip
     - 1,024
     - -30.8 to +35.8
     - -85.8 to -44.0
   * - ungated band 0, south strip
     - 17
     - -20.2 to -15.0
     - -84.0 to -80.0
   * - stream entries 0 and 1, north strip
     - 520
     - +9.2 to +19.8
     - +26.4 to +35.0
   * - ungated band 16, north strip
     - 1
     - -34.1
     - +3.7

Every south strip group moves 55 to 65 ps earlier from SS to FF against the
mean, and the north strip's groups 15 to 38 ps later. The south strip hung
on a ladder of 18 LVT BUFx4 rungs side by side from the root buffer, which
is almost all cell delay: read at the tree stage of cluster-r6, its rungs
reach 581 ps at SS and 296 ps at FF (a ratio of 0.51). A row's ladder starts
from the H-tree, whose buffers sit 150 um apart on wide wire, and reaches
its leaves' input at 432 ps at SS and 295 ps at FF (0.68); the mean register
keeps a ratio of 0.70. The stream registers sit 100 um above the north row's
ladder, behind a repeater, and take still more wire.

2. The reference register and the order of reading
===================================================

The port budgets count from the register that ``at_mean_arrival`` chooses as
the SDC is read. Sign-off reads its SPEF first and the SDC after it. The
flow's stages read the SDC with the built tree before any parasitics of the
stage were in place (the tree stage before the new clock nets were
estimated, the global-route stage before routing), so they chose their
reference from arrivals without wire delay. Scratch sessions on cluster-e2's
final database with sign-off's SPEF, worst hold of the stream inputs:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Hold (ps)
   * - FF alone, SDC read before the SPEF
     - ``gen_feeder[7]...beat_count[3]``, 424.1 ps early arrival
     - -14.8
   * - FF alone, SPEF read first (as sign-off)
     - ``gen_row[2].u_dispatch/out_data[171]``, 401.4 ps
     - -32.8 (sign-off: -32.8)
   * - SS and FF, SPEF of each read first
     - ``gen_feeder[7]...slice_in_data[36]``, 409.8 ps
     - -24.4

So the flow saw these inputs 18 ps better than sign-off did, and its hold
repair (12 ps margin at global route) stopped short. The tree stage, the
global-route stage, the routed repair and the routed report now read the
constraints with the built tree only once the stage's parasitics are in
place. With both corners loaded the flow still chooses one register for
both, which read 8 ps better than sign-off's choice at FF on cluster-e2.

3. The tree (cluster-c11, scratch)
==================================

Two changes to the tree stage (``flow/scripts/cluster_cts.tcl``):

1. The south strip's ladder starts with five rungs of the H-tree's own cell
   (SLVT BUFx16f) 150 um apart, alternating 75 um west and east of the
   spine's middle, which stand in for the H-tree up to a row leaf's input
   (396 ps at SS and 274 ps at FF against the leaves' 432 and 295), and goes
   on with LVT BUFx4 rungs like a row's ladder. cluster-c10 had built the
   whole ladder from such rungs: the strips then kept their offsets across
   corners, but a rung of 75 ps was too coarse.
2. After the rung choice at SS, each group that holds port registers takes
   the rung of its row and the tap size (SLVT BUFx4 to BUFx16f) for which
   the larger of its middle's distances from the mean at SS and at FF is
   least. Both corners are loaded, so the late arrival is SS's and the early
   one FF's. Three passes, each followed by a new estimate.

Estimated at the tree stage, one corner a session, distance from the mean:

.. list-table::
   :header-rows: 1

   * - Group
     - cluster-r6, SS / FF (ps)
     - cluster-c11, SS (ps)
     - cluster-c11, FF (ps)
   * - link segments 0 to 7
     - -18.5 to +32.0 / -73.6 to -40.7
     - -20.8 to +19.3
     - -11.7 to +8.8
   * - ungated band 0
     - -19.1 to -17.0 / -74.6 to -73.4
     - +2.9 to +5.0
     - -1.3 to -0.2
   * - stream entries 0 and 1
     - +3.6 to +8.9 / +20.5 to +23.8
     - +3.9 to +9.1
     - +3.6 to +6.8
   * - ungated band 16
     - -6.1 / +17.8
     - -5.8
     - +0.8
   * - largest
     - 32.0 / 74.6
     - 20.8
     - 11.7

The tree stage's estimate read 74.6 ps at FF on cluster-r6, where sign-off
read 85.8 ps on the routed cluster, so the estimate was 11 ps short there.
The slice clock pins arrive 8.5 ps later (462.8 to 466.9 ps at SS), since
the root buffer now also drives the strip's first trunk rung, and every
spine group follows them. The stream groups sit on the north row's first
tap point with the smallest tap, so they cannot be set earlier.

4. cluster-r7: the cluster rebuilt from the tree stage
======================================================

The whole flow from the tree stage (``make cluster_gds``, six threads):
global routing without overflow, detailed routing to 0 violations. The
tree stage's own report was as in cluster-c11. Routed and extracted, the
flow's two-corner view read -101.1 ps of setup, -15.1 ps of hold and a TNS
of -3,307.5 ps. From the flow's own extraction, one corner a session:

* port registers against the mean: 53.2 ps at SS (the one port register of
  the north strip's ungated band, ``s_axis_tready``, early) and 38.7 ps at
  FF (link segment 2 and segment 0 late);
* setup -38.3 ps at SS into ``u_core_regs`` in the north strip, from
  ``north_reset`` on the third row; hold -10.3 ps at FF between register
  groups of one feeder and of one collection stage.

Every spine group had moved against its tree-stage estimate. One path,
read both ways at SS (early capture clock of ``u_core_regs/blocks[31]``):

.. list-table::
   :header-rows: 1

   * - Stage of the clock path
     - Tree stage, estimated (ps)
     - Routed, extracted (ps)
   * - pin to the north row's H-tree net
     - 387.6
     - 342.7
   * - tap (SLVT BUFx4)
     - 36.6 (16.9 fF)
     - 30.9 (10.7 fF)
   * - repeater beside the group
     - 46.0
     - 37.1
   * - first tree buffer (LVT, SLVT after the repair)
     - 73.9 (34.5 fF)
     - 53.0 (25.0 fF)
   * - leaf buffer
     - 42.9
     - 35.8
   * - at the register
     - 589.7
     - 502.8

The trunk runs in wide M7 wires once routed, which the estimate does not
know, and every clock net of the estimate carries the M5 values, where the
routed nets with their double spacing extract near 0.13 fF/um. A group with
long wires below its tap therefore comes out earlier than one with short
ones. The north strip's ungated band lost 92 ps from estimate to extraction
(the mean lost 44 ps); the south strip's trunk rungs, which do not get the
trunk's wide rule, lost less.

5. Routed repair of the register groups (cluster-e4 to cluster-e6)
==================================================================

The routed repair (``flow/scripts/cluster_eco.tcl``) now moves the register
groups back to the mean from the extracted parasitics, by threshold flavours
only, which keep each cell's footprint and pins, so no wire changes:

1. The clock cells below each tap are taken level by level (tap, repeater,
   gate, the tree builder's buffers). A whole level takes a faster or slower
   flavour while that brings the group's middle nearer the mean register
   arrival: at SS and FF together for a group that holds port registers, at
   SS for another group more than 18 ps from it. A slower flavour is not
   taken where a register's clock slew would pass 75 ps at SS. A group
   without port registers moves only while neither total negative slack,
   setup or hold, gets worse and no worst slack falls below zero.
2. The paths still short get their capture group moved by one level:
   later for setup, earlier for hold, kept only if the sum of both totals
   improves.
3. The earlier steps stay: clock buffers with slow sinks to SLVT first, the
   cells of failing paths to SLVT, hold path buffers to RVT.

The session reads the SPEF again after the SDC: with the SDC read after the
SPEF and not the SPEF again, the repair's own timing after its swaps read
-2,826 ps of setup (cluster-e4), where a fresh session on the database it
wrote read -38.3 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Port registers, SS / FF (ps)
   * - cluster-e4
     - swaps as before
     - -38.3 (SS alone)
     - -10.3 (FF alone)
     - 53.2 / 38.7
   * - cluster-e5
     - group balance without the slack guard
     - -34.1
     - -11.8
     - 25.8 / 33.5
   * - cluster-e6
     - group balance with the guard, skew repair
     - +1.3
     - +0.3
     - see sign-off

cluster-e5 moved the launch group of the north strip's reset path later
with the rest, which cost that path what its capture group gained. In
cluster-e6, 41 groups moved by 472 swaps, 64 path cells took SLVT, one
capture group moved later for setup (TNS -8.4 to 0) and two earlier for hold
(TNS -12.5 to 0).

6. Sign-off cluster-s7 and flat timing flat-6
=============================================

``signoff run signoff/wdec_cluster.toml`` (version 1.6d) on cluster-e6
passed every check: routing, DRC (258 rules, 0 markers), LVS, IR, grid,
electrical, slack, clocks and the rest. It ended SIGNOFF FAIL only on the
pending rows of slack and clocks, under which nothing failed any more, and
on the record's hold figure (-32.8 ps recorded from cluster-s6). The rows
were removed and the record renewed with ``--only slack --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-s6
     - cluster-s7
   * - setup, SS
     - +5.8 ps
     - +1.3 ps
   * - hold, FF and TT
     - -32.8 ps, -10.6 ps
     - +0.3 ps, +4.4 ps
   * - port registers from the mean, SS / TT / FF
     - 38.9 / 63.4 / 85.8 ps
     - 28.8 / 32.9 / 34.4 ps
   * - mean register arrival, SS / TT / FF
     - 616.5 / 495.9 / 429.3 ps
     - 597.6 / 487.0 / 427.0 ps
   * - slew, SS
     - 313.9 ps
     - 319.4 ps (limit 320)
   * - clock-pin slew, TT
     - 49.7 ps
     - 48.0 ps
   * - static drop, VDD / VSS
     - 1.82% / 1.86%
     - 1.82% / 1.86%
   * - placed cells
     - 42,721
     - 41,620
   * - power, workload at TT
     - 692.0 mW
     - 692.6 mW

The margins are thin: setup, hold and slew each pass by less than 2 ps.

``make flat_timing`` on cluster-e6 and slice-e3 (flat-6):

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-5
     - flat-6
   * - func setup (SS) / hold (FF)
     - +5.8 / -35.2 ps
     - +1.3 / +0.2 ps
   * - shift setup (SS) / hold (FF)
     - +90.6 / -31.5 ps
     - +17.6 / +0.2 ps
   * - skew over every register and SRAM clock pin, SS / FF
     - 126.7 / 193.1 ps
     - 120.0 / 117.5 ps
   * - insertion, SS
     - 740.5 ps
     - 723.4 ps
   * - slice clock pins, SS
     - 449.9 to 456.1 ps
     - 414.5 to 438.9 ps

The link segment registers no longer run early at FF, so the ``wl_data``
outputs meet hold flat. The skew at FF fell from 193.1 to 117.5 ps, since
the strips now keep their place against the mean across corners. The
budget of 100 ps and 600 ps is still missed: the trunk takes over 400 ps to
the slice pins against 290, and the slice adds 201 to 297 ps.

Other runs on cluster-e6: ``make cluster_scan_shift`` passed (17 chains,
91,844 flops); ``make cluster_idle_power`` read 5.06% of full load (spine
10.90%); ``make handoff`` wrote 26 views and its check passed;
``scripts/cell_shares.tcl`` read hold buffers at 7.23% of the spine's cell
area and SLVT at 17.08% of its cells; the floorplan check passed.

7. One ``make signoff`` on the layouts of record
================================================

With the pending rows removed and the record renewed, ``make signoff``
(``scripts/signoff.sh``, ``THREADS=8``) was run on slice-e3 and cluster-e6.
The build steps found every stage current and rebuilt nothing. The slice's
sign-off (slice-s9) ended SIGNOFF PASS with 29 checks (setup +33.6 ps, hold
+0.25 ps), the cluster's (cluster-s8) SIGNOFF PASS with 30 checks (setup
+1.3 ps, hold +0.3 ps, every figure within 2% of the record). The project's
own steps: floorplan checks, cell shares, scan shift, X-check, bench and
the slice's idle power passed; ``make flat_timing`` failed, as listed on the pending list, on its
clock targets alone (skew 120.0 ps and insertion 723.4 ps against 100 and
600), while its setup and hold passed in both modes.
The script ended ``signoff: 12 passed, 1 failed``.

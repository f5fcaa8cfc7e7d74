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

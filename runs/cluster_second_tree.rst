===========================================
Cluster second clock tree: converged, late
===========================================

The cluster was re-placed with the second reset stage and with
``repair_timing`` in its repair stage (cluster-p4). Before repair the worst
path ran from the core register counters' pipeline, -134.6 ps, and after it
the placed cluster read +2.2 ps at the slow corner:

::

   Iter | Removed | Resized | Inserted |    WNS   |   StTNS  | Viol | Worst
      0 |       0 |       0 |        0 | -134.582 |   -218.3 |   32 | u_spine/u_core_regs/last_count_north[2]/D
  final |       4 |      17 |        0 |    2.209 |      0.0 |    0 | u_spine/u_core_regs/blocks[9]/D

The tree was then rebuilt (cluster-c4) on that database, against slice
timing models written from the slice after its tree with the clock
propagated. A model written with an ideal clock left the slice's tree out of
its data arcs (clock to ``out_data`` 57 ps at the fast corner), and the
cluster then read a false hold miss of -165 ps on slice to spine paths.

The structure follows from where the slice flops settle, 400 to 540 ps after
their pin at the slow corner. An H-tree of BUFx12f repeaters every 150 um
runs from the south pin up the spine to the middle and splits twice to the
four rows, and one leaf per row drives its two slice pins, which arrive
within 1.2 ps of each other. Beside each row leaf a ladder of BUFx4 rungs,
about 26 ps apart, continues from the same net. The spine's registers form
87 groups (each of the 70 clock gates, and the ungated flops in 50 um bands),
each on a tap of its own with a builder tree below it. Each tap is moved to
the rung where the rung's arrival plus the group's depth meets the middle of
the slice flops' arrivals, and then resized one step at a time.

.. list-table::
   :header-rows: 1

   * - Group (slow corner, placement parasitics)
     - Min (ps)
     - Max (ps)
   * - spine flops (11,279)
     - 908.9
     - 987.1
   * - slice clock pins (8)
     - 476.5
     - 477.7
   * - slice flops, pin plus model
     - 875.7
     - 1,018.9
   * - flat estimate
     - 875.7
     - 1,018.9

Hold repair converged (+0.9 ps, 3,610 buffers, no RSZ-0060), and setup
after repair read -94.5 ps on 34 endpoints: the block counters from a
pipeline register that the placer left in the south band, 650 um away, and a
scan hop of about 800 um. Clock OCV on about 950 ps of latency costs these
long paths roughly 60 ps.

The reset inputs' delay was also moved to the clock's source edge, because
their bound ignores clock latency at the capture end. ``core_rst_n`` into its
synchronizer went from -401.9 ps to +387.4 ps.

Still open: insertion delay (1,019 ps against 600) and flat skew (143 ps
against 100). The trunk alone takes 477 ps for 750 um of M5 at the slow
corner, and the slice's own spread of 142 ps is over the skew target by
itself, so both need a shorter slice tree first. The estimate rests on the
slice model; the flat figures come from the routed run.

The same tree was then built in the make flow against the routed slice's
views (cluster-c5). The views give the slice 266 to 391 ps from its clock pin
to its registers at the slow corner, against 399 to 541 ps in the models
written after the slice's tree, so the taps settled earlier:

::

   group                                          min_ps    max_ps spread_ps
   spine flops (11279)                             763.5     831.1      67.6
   slice clock pins (8)                            463.7     464.8       1.1
   slice internal, model                           266.3     390.9     124.7
   flat estimate, spine and slice flops            730.0     855.8     125.8

After the tree, setup read -110.0 ps and hold +8.7 ps, with 5,384 hold
buffers. Global routing (cluster-r1) found no overflow on any layer, and its
repair took setup from -10.4 ps to +5.2 ps and hold from -10.0 ps to +0.2 ps.
Detailed routing went from 16,518 violations after its first pass to 2,057,
1,639, 73, 6, 6 and 0 after the seventh, in 69 minutes at 6 threads.
With extracted parasitics the routed cluster read setup +41.6 ps and hold
-78.9 ps; no hold repair follows routing yet. The final spine holds 40,601
cells (6,901 um2), of which hold buffers are 7.32% of the area and SLVT cells
15.46%, and the floorplan check passes all nine items, with 17 chains over
all 11,412 spine scan flops crossing 16 slice chains. The GDS merges the
slice's GDS into the cluster's.

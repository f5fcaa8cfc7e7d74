=====================================================================
Routed repair by incremental routing; both levels rebuilt again
=====================================================================

The cluster's routed repair held every routed net away from its change as
special wiring, routed the touched nets, and released the held ones. The
router does not judge the convex corners of special wires against its own
routes, so cluster-e17 kept 46 corner-spacing markers at the edge of the
held region after three marker rounds (cluster-s17,
``idle_rebuild.rst``, sections 10 and 11). This pass replaces the held
wires with the router's incremental mode, in which every routed net is the
router's own route, and rebuilds both levels, whose layouts were not on
the machine that ran it. Figures are at SS for setup and FF for hold
unless a corner is named.

1. The incremental route (commits 13b8d82 and ada0bca)
======================================================

``detailed_route -single_step_dr`` loads the routed database, finds pin
access and stops before its first iteration; each ``drt::step_dr`` then
runs one iteration with a given rip-up mode, and ``drt::step_end`` writes
every net back. The modes were read off by trial on the routed gcd design
of OpenROAD-flow-scripts (ASAP7, 441 nets), outside the flow: with no edit,
mode 1 routed every net again (6,707 DEF lines changed), modes 0 and 2 ran
no iteration, and mode 3 ran one over every tile and changed no wire
(the only DEF change in every mode, iterations or none, is the TAPER flag
on 34 pin vias of the clock nets). Mode 3 is the incremental mode, which
routes the nets without wire; mode 0 rips up and routes again the nets at
the router's markers.

The repair's route (``flow/scripts/eco_incremental.tcl``) runs one
incremental iteration and then violation iterations, the offsets and
costs as in the router's own schedule after its first three, until no
router marker is left (at most 40). The checker then runs over the region
of the nets whose wire changed, and its markers start up to three rounds
of the same route on the nets at them, each step in a session of its own
as before. The held-wire scripts are in ``flow/retired/held_wire_repair``,
outside the build; they run at commit 0b4e9f7.

Scratch trials, outside the flow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edits
     - Result
   * - incr-gcd (gcd, four threads)
     - 8 resizes and 5 inserted buffers, 26 nets without wire
     - 21 router markers after the incremental iteration, 0 after one
       violation iteration, 51 s; 35 nets changed, every other net kept
       its wire; the checker on a 4 um grid found nothing, and on the
       0.57 um grid of global routing found 9 (5 of them in the stock
       route too); a round on those 9 ended with 0 router markers
   * - incr-slice (the routed slice slice-r14, four threads, beside the
       cluster's stages)
     - 34 buffers one size up and 15 inserted buffers, 74 nets without
       wire
     - 813 router markers after the incremental iteration (39.7 minutes,
       2.5 CPU hours), 210, 4 and 0 after the three violation
       iterations; 108 minutes in all, peak 22.3 GB; 690 nets changed; the
       checker over the whole die found 26 markers, the same 26, to the
       letter, as on slice-r14 itself

The 26 markers of slice-r14 lie on the gcell lines of the checker's 4 um
grid (x or y = 32.004 um among them): end-of-line keep-out, spacing and
minimum-width markers of single nets, and two corner-spacing markers.
Sign-off's routing check passes slice-r14 (slice-s16). So each check of
the repair now runs on ``eco_swaps.odb`` too, whose wires are the
detailed route's, and only the markers that it does not have start a
round (commit ada0bca). With the two reports of incr-slice the filter
leaves 0 markers; with an empty baseline it leaves the 26.

The incremental iteration visits every tile of the die, so it costs about
one full routing iteration (the slice's first full iteration took 32
minutes at six threads, ``slice-r14`` below). On the cluster, whose first
full iteration took 47 minutes at twelve threads (cluster-r12), the
repair's route is expected to take over an hour; it has not run there.

2. Slice (slice-r14, slice-e8, slice-s16)
=========================================

``make -j2 slice_gds slice_views cluster_detail FLOW_THREADS=6`` (the
first step of ``scripts/signoff.sh``) on an empty build folder, at commit
0b4e9f7 for the slice, then ``make signoff`` at commit 13b8d82. Every
slice figure equals that of slice-r13, slice-e7 and slice-s15 on the
earlier machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - setup +12.85 ps, hold +6.03 ps
   * - detailed route (slice-r14)
     - 20,031, 2,822, 2,168, 60, 6, 6 and 0 violations; 2 hours 0
       minutes at six threads, peak 21.1 GB
   * - routed repair (slice-e8), extracted
     - setup +20.89 ps, hold +7.35 ps; no swap needed
   * - sign-off (slice-s16, the ``slice_signoff`` step)
     - SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, levels and
       faults not applicable); setup +27.641 ps, hold +7.349 ps; the
       gate-level bench runs (gatesim) 24 of 24 with the link receiver
       that returns credits in every core reset; 42.4 minutes
   * - project checks
     - floorplan (utilization 52.0%), cell shares (63,483 cells, hold
       buffers 2.71% of the area, SLVT 20.55%), scan shift (both chains,
       5,027 flops each), idle power (4.96% of full load), xcheck and
       bench: all pass

3. Cluster (cluster-c21, cluster-g15, cluster-r14, cluster-r15)
===============================================================

The cluster's stages up to global routing equal those of the earlier
machine: the tree (cluster-c21) reads setup +4.45 ps and hold +8.73 ps
(cluster-c20), global routing after its repair (cluster-g15) +9.87 ps and
+8.29 ps (cluster-g14).

The detailed route of the ``make signoff`` run (cluster-r14) was ended by
the kernel's out-of-memory killer 20 minutes into its first iteration
(25.5 GB), while the scratch trial incr-slice (22.3 GB at its peak) ran
beside it. That run ended with 8 of its 15 steps passed and the 7 cluster
steps failed or not run. The cluster was started again with
``make cluster_gds FLOW_THREADS=6`` (cluster-r15) and nothing else beside
it; its route, repair and sign-off are not part of this record.

4. Not run
==========

- The cluster's routed repair with the incremental route, and so the
  cluster's sign-off, flat timing, hand-off and release on the current
  RTL and flow.
- The flat insertion delay on new layouts.

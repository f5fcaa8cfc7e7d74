=====================================================================
Slice idle bit and flat checks: both levels rebuilt (slice-e7)
=====================================================================

A slice's ``idle`` output was registered from the terms of its clock-gate
enable, and those include the egress's pending release. The link control
sends each release to all eight slices in the same cycle, so while any one
slice streamed every slice read busy, and STATUS[7:0] read 0 for slices that
held nothing (0x00010500 with one slice fed). Commit 11a788e registers
``idle`` from the slice's own work terms alone; the gate enable keeps the
release, because the released segment is read from the gated output FIFO.
The bench's idle run (``+test=idle``) now goes on into an idle-bit
sequence that reads STATUS about 32 times while slice 0 alone streams: on
the slice RTL before the change every read during the stream failed
(0x00000200 and 0x00010200), and on the new RTL they read 0x000002FE and
0x000102FE and the whole bench passes, 12 of 12. The sequence first stood as
a thirteenth entry (commit 11a788e), which sign-off's design check refuses
(twelve runs at most), so commit f411fea moved it into the idle run.

Flat timing judged only hold at the fast corner and setup at the slow one,
and the 88 SRAMs took the 5% cell derate in it, since the cluster
constraints name no SRAM. Commit 23894df judges setup and hold at each
corner and sets the SRAMs' 10% derate in the flat script.

The change is in the slice RTL, so both levels were rebuilt from synthesis
by ``make`` on a new machine whose build folder was empty (commit 753c401
for the flow; the cluster's detailed route and routed repair now take
twelve threads, every other stage six). Figures are at SS unless a corner
is named.

1. Slice (slice-r13, slice-e7, slice-s14)
=========================================

The slice's stages are listed below, with the flow's own timing up to the
routed repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 61,054 cells (60,706 before the change, slice-s12)
   * - clock tree
     - setup +30.50 ps, hold -12.47 ps before hold repair; register and
       SRAM arrivals 229.0 to 264.1 ps estimated, mean 248.0 ps, spread
       35.1 ps
   * - global route (after repair)
     - setup +12.85 ps, hold +6.03 ps; no overflow, M3 51.2% used
   * - detailed route (slice-r13)
     - 12,889, 2,578 and 1,966 violations after the first three
       iterations, 0 at the end; 122 minutes at six threads, peak 21.2 GB
   * - routed repair (slice-e7), extracted
     - setup +20.89 ps, hold +7.35 ps; no swap needed
   * - mean register arrival at a 20 ps edge (``slice_clock.tcl``)
     - 221.35 ps (193.9 to 229.8 ps at an ideal edge)

The detailed route took twice the 64 minutes of slice-r12 on the earlier
machine; this one reports 15 cores of a 2.0 GHz Xeon.

Sign-off slice-s14 (``signoff run signoff/wdec_slice.toml -j 6 --record``,
with the bench of thirteen entries, before commit f411fea) ended SIGNOFF
PASS with 28 checks (frozen, antenna, rebuilt, levels and faults not
applicable, record written):

::

   setup/func/SS     0.027641 ns, scan_in[0] to u_egress/fifo_data[2][39]$_DFFE_PP_/SI
   hold/func/FF      0.007349 ns, u_ingress/bank_write_data[46]$_DFFE_PP_/QN to u_bitbuf/g_bank[1].u_sram/u_macro/wd_in[46]
   hold/func/SS      0.031604 ns
   port_skew/func/SS 0.022314 ns (at most 0.04545), mean register 0.2305 ns
   slew/func/TT      25.145 ps (at most 60) at the register clock pins
   ir drop           0.325% VSS, 0.316% VDD (at most 0.5)
   power total       81.72 mW on test=workload, TT
   SIGNOFF PASS wdec_slice: 28 passed

slice-s15 ran the same sign-off again on the bench of commit f411fea, with
the idle-bit sequence inside the idle run, and ended SIGNOFF PASS with 28
checks and the same figures.

The project's checks on slice-e7 passed: floorplan 11 of 11 (utilization
52.0%), cell shares (63,483 cells, hold buffers 2.71% of the area, SLVT
20.55% of the cells), scan shift (both chains, 5,027 flops each) and idle
power (slice 0 alone, 4.96% of full load).

2. Cluster (cluster-c20 to cluster-r12, stopped)
=================================================

The cluster was placed beside the slice's routing, from the slice's
abstract after its tree, and took the routed slice views from its tree
stage on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree (cluster-c20)
     - setup +4.45 ps, hold +8.73 ps (estimate)
   * - global route (cluster-g14)
     - setup +9.87 ps, hold +8.29 ps after repair (382 buffers in 355
       nets, 4 resizes, 1 hold buffer); the incremental route after the
       repair left 8 gcell edges one track over, 6 of them on edges with
       no capacity; 4 pins over the slew bound by the global-route
       estimate (680.1, 548.1, 541.4 and 331.4 ps against 320)
   * - detailed route (cluster-r12, stopped)
     - twelve threads; 12,563 violations after the first iteration (47
       minutes, 26.4 GB), 17,306 at 10% of the second; stopped by hand
       after 61 minutes

The estimate's slew misses are on nets that the routed repair handles
(detour buffers and ``repair_design`` on the extracted parasitics). At the
pace of the first iteration the route would have ended well past the time
left for this pass, so it was stopped to free the cores for the landing
checks (the slice's sign-off again on the final bench, and a clean-clone
run of ``.ci/run``). No routed cluster database exists, and the routed
repair, sign-off and flat timing of the rebuilt cluster were not run. The
next build starts again from the cluster's detailed route, on
``global_route.odb``.

3. Not run
==========

* Cluster sign-off, the cluster's project checks and ``make flat_timing``
  on the rebuilt layouts: the cluster's detailed route was stopped.
* ``make flat_timing`` on the layouts of record (release 1.2, slice-e5 and
  cluster-e9): they are not on this machine, and rebuilding them would
  take the cores of the rebuild above. The new script ran only in a Tcl
  mock of its slack and summary sections, where a hold miss of -1.25 ps
  failed it.
* ``make handoff`` and the pin orders: the rebuild moves no pin, and no
  release was made.

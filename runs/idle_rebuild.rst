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

2. Cluster (cluster-c20 to cluster-e13)
=======================================

The cluster was placed beside the slice's routing, from the slice's
abstract after its tree, and took the routed slice views from its tree
stage on. Figures are the flow's own, at SS for setup and FF for hold
unless named.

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
   * - detailed route (cluster-r13)
     - twelve threads, from the same ``global_route.odb``; 17,499, 2,380,
       1,438, 39, 5, 5 and 0 violations after its seven iterations;
       2 hours 25 minutes, peak 29.5 GB; extracted: setup -55.82 ps
       (TNS -1,085 ps), hold -0.45 ps; three pins over the slew bound
       (581.7, 573.3 and 530.5 ps against 320)
   * - routed repair, swaps (cluster-e13)
     - 33 clock buffers and 7 signal drivers to SLVT, 21 register groups
       moved by 233 swaps, 88 cells to SLVT for setup, 2 launching
       registers slower for hold; read again from the extraction in the
       repair's second session: setup -19.79 ps, hold +3.08 ps
   * - routed repair, resizing and routing (cluster-e13)
     - 6 detour buffers, 8 buffers from ``repair_design`` (3 for slew, 5
       for wire length), 27 resizes from ``repair_timing``, which counted
       +16.2 ps; 36 cells new, resized or moved and 73 nets routed again,
       4,441 nets free in 1,262 windows, 37,813 held; the detailed route
       ran all 64 iterations (1 hour 33 minutes, peak 26.3 GB) and ended
       with 6 violations (below); extracted: setup -42.21 ps (TNS -512.5
       ps), hold +0.16 ps

The worst path after the repair runs from ``north_reset`` in the reset
control to the core registers' ``blocks`` bits: ``repair_design`` had put
one of its wire-length buffers (``wire24011``, BUFx2) on that reset net
ahead of a BUFx3 with 40 sinks. Before the repair this path had +36.0 ps
(``blocks[27]``), after it -42.2 ps; ``blocks[0]`` went from +51.8 to
-26.7 ps. A new buffer's nets have no parasitics in the repair session
(EST-0027, wire load models), so the repair timed the split wire as free
and ``repair_timing`` counted +16.2 ps. Read in a scratch session on the
database before and after the repair with the two SPEFs
(``eco_swaps.odb`` with ``eco.spef``, ``eco.odb`` with
``eco_route.spef``).

The six router violations left after 64 iterations are one short on M2
at (132.44, 99.94) um, one M3 spacing at (156.04, 17.92) um next to the
clock net of slice 7's south collection stage, and one M2 spacing with
three end-of-line keep-outs at (156.76, 570.10) um in feeder 3. In each,
one net was free and the other held (the held net's shapes are in the
held-shape list of the run), so the router could not move the second.
The cluster's sign-off was not run on cluster-e13: its setup and these six
spots would fail it.

3. Flat timing (flat-13, on slice-e7 and cluster-e13)
=====================================================

The four sessions of ``make flat_timing`` (each mode at SS and FF) ran
side by side with the recipe's own variables, then
``scripts/clock_targets.py`` on the func SS summary, as the target does.
Setup and hold are judged at each corner and the SRAMs carry 10%:

::

   func  SS  setup -42.2 ps (42 endpoints, TNS -526.8 ps)  hold +3.2 ps
   func  FF  setup +196.6 ps                               hold +3.1 ps
   shift SS  setup +74.9 ps                                hold +3.2 ps
   shift FF  setup +337.6 ps                               hold +3.1 ps
   skew 86.5 ps SS, 75.9 ps FF; earliest 523.8 ps, latest 610.2 ps (SS)
   clock_targets: FAIL insertion 610.2 ps over 600

Hold at SS, judged for the first time, is met by 3.2 ps; its worst paths
run inside the spine, from the link control's segment registers to slice
3's south collection stage (``gen_segment[3].data[104]`` to
``gen_collect[3].u_south/out_data[88]``), and the worst at FF are the same
paths (+3.1 ps). Of the 42 setup misses, 40 start at ``north_reset``
(section 2, -42.2 to -1.3 ps); one runs from slice 6's ``out_valid`` to
the enable of ``clone_1_u_spine/gen_collect[6].u_capture/u_gate/u_icg``
(-13.7 ps), a copy of the clock gate of slice 6's collection capture
stage made by an earlier repair; and one from the input
``s_axis_tdata[123]`` (-0.6 ps). The flow's own sessions find neither
that gate's pins nor its gated clock net in their SPEF (STA-1648 and
STA-1650 warnings for ``clone_1_...`` and ``clonenet_1_...`` in the route
and routed-repair logs), so the flow times those nets without
parasitics, and the routed repair did not see the miss; flat timing in
``sta`` reads them.

Paths across the slice pins, from scratch sessions that load the design as
``flat_timing.tcl`` does (func mode) and report through the slices' input
and output pins:

::

                      SS setup   SS hold   FF setup   FF hold
   spine to slice     +49.4      +117.6    +397.1     +26.0
   slice to spine     -13.7      +49.8     +196.6     +28.5

Inside the slices the worst setup at SS is +39.6 ps (slice 0's row pass),
and from the SRAM clock pins +305.1 ps; the SRAM inputs were not reported
(the query named the macro cells, which ``report_checks -to`` refused).
The latest clock pin is now a spine register of slice 6's collection
capture stage (610.2 ps), where flat-12 read a slice register (609.8 ps).

4. The routed repair without a wire-length limit (cluster-e14, flat-14)
=======================================================================

Commit 54c1e1f takes the wire-length limit out of the routed repair's
``repair_design``; the slew and capacitance limits stay, read from the
extracted parasitics. ``make`` then built the cluster again from its
routed repair, on cluster-r13, as cluster-e14: its swaps were the same as
cluster-e13's, and ``repair_design`` added 3 buffers for slew and none for
wire length; ``repair_timing`` made the same 27 resizes; 31 cells new,
resized or moved, 63 nets routed again, 3,834 nets free in 1,134 windows,
38,415 held. The detailed route ran 49 iterations in 63 minutes (peak 25.2
GB) and ended with 4 violations, a spacing and three end-of-line keep-outs
on M2 at (156.77, 570.10) um between ``u_spine/gen_feeder[3].u_feeder/_0658_``
(free) and ``_1404_`` (held), the spot that cluster-e13 also left. Read
from its extraction: setup +13.38 ps at SS (``last_count_north[1]`` to
``blocks[9]`` in the core registers), hold +0.95 ps, no slew or
capacitance violation.

Flat timing on slice-e7 and cluster-e14 (flat-14, the same four sessions
and ``clock_targets.py``):

::

   func  SS  setup -13.7 ps (2 endpoints, TNS -14.5 ps)    hold +3.2 ps
   func  FF  setup +196.6 ps                               hold +3.1 ps
   shift SS  setup +79.8 ps                                hold +3.2 ps
   shift FF  setup +341.4 ps                               hold +3.1 ps
   skew 86.5 ps SS, 75.9 ps FF; latest 610.2 ps (SS)
   clock_targets: FAIL insertion 610.2 ps over 600

On cluster-e14 the project's floorplan check passed (9 of 9, ``make
cluster_check``) and the cell shares passed (``scripts/cell_shares.tcl``
on ``final.odb``: 41,457 standard cells, hold buffers 7.27% of the
standard-cell area, SLVT 16.70% of the cells).

The reset paths are met. The two misses are the path from slice 6's
``out_valid`` to the cloned clock gate (-13.7 ps), which the flow times
without parasitics (section 3), and the input ``s_axis_tdata[123]`` into
``u_spine/u_stream_ingress/gen_entry[1].data[123]`` (-0.8 ps). The
cluster's sign-off was not run on cluster-e14: the clone path and the four
router violations would fail it.

5. Names the SPEF reader does not find, and violations at held nets
===================================================================

Two changes to the routed repair follow from cluster-e13 and cluster-e14.
Neither has run in a build.

* Commit 10a2178: before the extraction, every cell and net whose name has
  an unescaped divider before a part that is no module instance is
  renamed, each divider, bracket and dot to an underscore. The SPEF reader
  resolves a name through the module instances along its path, and
  ``clone_1_u_spine`` is none. In a scratch session on cluster-e13's final
  database the proc renamed exactly the clone gate and its gated clock
  net. A first version, which also took escaped dividers (2,396 clock
  buffers and nets renamed), was followed by an extraction and the flow's
  timing: no SPEF warning, and the clone path read -9.2 ps at SS, where
  flat timing reads -13.7 ps.
* Commit 0a48cd9 (``flow/scripts/eco_markers.tcl``): after the first
  route, each net named at a violation loses its wire and is routed again,
  globally and in detail, with the nets near the markers and the new
  guides free and every other net held, for up to two rounds; the nets
  freed in a round get back the guides that they had before the first
  route held them. Tried in a scratch session on cluster-e13's repaired
  database and router report, with the held nets' guides taken from
  cluster-r13's ``route.odb``: 6 violations, 6 nets routed again, 180
  windows, 41,136 nets held, 871 free nets given their guides back; the
  router went 356, 336, 336, 37, 7, 6, 6 and 0 violations and the round
  ended with no marker (four threads, about an hour).

6. Not run
==========

* Cluster sign-off, and the cluster's scan shift and idle power checks,
  on cluster-e13 and cluster-e14 (the floorplan and cell-share checks ran
  on cluster-e14 only): the
  misses of sections 2 and 4 would fail sign-off, and the routed repair
  with the changes of section 5 (cluster-e15) could not end in this pass.
* ``make flat_timing`` on the layouts of record (release 1.2, slice-e5 and
  cluster-e9): they are not on this machine, and rebuilding them would
  take the cores of the rebuild above. Before flat-13 the new script had
  run only in a Tcl mock of its slack and summary sections, where a hold
  miss of -1.25 ps failed it; flat-13 failed it on a real setup miss.
* The input path from ``s_axis_tdata[123]`` (-0.8 ps in flat-14, met in
  the flow's own timing): not looked into.
* ``make handoff`` and the pin orders: the rebuild moves no pin, and no
  release was made.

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
Both ran in cluster-e15 (section 6).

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

6. The routed repair with both mends (cluster-e15)
==================================================

``make cluster_gds build/wdec_cluster/final.spef FLOW_THREADS=6`` on
commit a05b3eb ran the routed repair again on cluster-r13. Its first
session renamed the cloned clock gate and its gated clock net
(``eco: 2 cells and nets renamed``), and no session of the repair warned
of a name missing from its SPEF (no STA-1648 or STA-1650). The swaps and
the resizing were those of cluster-e14 (233 swaps in 21 register groups,
33 clock buffers and 7 signal drivers to SLVT; 6 detour buffers, 3 slew
buffers, 27 resizes; 31 cells new, resized or moved, 63 nets routed
again, 1,134 windows, 38,415 nets held). Its first detailed route ran 49
iterations in 51 minutes 53 seconds (peak 25.9 GB) and ended with the four
violations of cluster-e14, between ``_0658_`` (free) and ``_1404_`` (held)
in feeder 3.

The first round on them then stopped the stage: the router refused three
feeder nets near the spot with DRT-0218 ("guide is not connected to
design") after DRT-0215 warnings that their pins had no guide, and
``_1404_``, held in the first route, came out of the round's incremental
global route with neither guides nor wire. The database that the round
wrote before its detailed route (``eco_round1.odb``) showed the state:
the 3,793 nets that the first route left free still had their guides, the
38,415 held ones had none, since holding a net clears its guides, and the
incremental global route had started from that database. A scratch
session on ``eco_round1.odb`` that gave every held net the guides that it
had in the database before the edits (``eco_swaps.odb``) and held the
round's nets as the round does reached the router's first iteration with
no DRT-0215 or DRT-0218 (stopped there).

Commit 27cf082 therefore reads the guides of every net from the database
before the edits (``routed_guides.py``), drops them for the nets of the
changed cells, which keep their own, and gives every free net without
guides its guides back after each route, before the next round reads the
database; a routed net with two pins or more and no guides to restore
stops the run.

The make run had already spent its first route, so the stage was finished
from ``eco_round1.odb`` in a session of its own at twelve threads with the
procs of commit 27cf082 (``load_guides``, the guides of the 54 nets of the
changed cells dropped as ``forget_guides`` does, ``restore_all_guides``,
then the remainder of ``cluster_eco_route.tcl`` from the marker rounds on):
38,415 nets got their guides back, the round routed ``_0658_`` and
``_1404_`` again in 65 windows with 42,068 nets held, and the router went
30, 17, 17 and 0 violations in 4 minutes 57 seconds (peak 9.3 GB):
``eco_route: 0 router violations left``, and no net without wire. That
session read the SDC without ``::clock_tree_built``, which the resumed
part does not set, so its own timing (-373.2 ps) had no port budgets and
no clock latency; the extracted-timing section was run again on the
written database with it set. Read from its extraction (cluster-e15): setup
+13.38 ps at SS, hold +0.95 ps at FF, TNS 0, no slew or capacitance
violation. ``make`` then wrote ``final.odb``, the GDS and ``final.spef``
from it, with the stage's stamp written for commit 27cf082 first. A make
run of the whole routed repair with commit 27cf082 has not been made; the
stamp says that its inputs are those of commit 27cf082, and the result
stands on the resumed session above.

The floorplan check passed (9 of 9) and the cell shares passed
(``scripts/cell_shares.tcl`` on ``final.odb``: 41,457 standard cells, hold
buffers 7.27% of the standard-cell area, SLVT 16.71% of the cells).

7. Flat timing on slice-e7 and cluster-e15 (flat-15)
=====================================================

The four sessions of ``make flat_timing`` ran two at a time with the
recipe's variables, then ``scripts/clock_targets.py`` on the func SS
summary:

::

   func  SS  setup -0.8 ps (1 endpoint, TNS -0.8 ps)      hold +3.2 ps
   func  FF  setup +211.9 ps                              hold +3.1 ps
   shift SS  setup +79.8 ps                               hold +3.2 ps
   shift FF  setup +341.4 ps                              hold +3.1 ps
   skew 86.5 ps SS, 75.9 ps FF; earliest 523.8 ps, latest 610.2 ps (SS)
   clock_targets: FAIL insertion 610.2 ps over 600

The path into the cloned clock gate, -13.7 ps in flat-14, no longer misses.
The one setup miss is the input ``s_axis_tdata[123]`` into
``u_spine/u_stream_ingress/gen_entry[1].data[123]`` (-0.8 ps, as in
flat-14). Its input budget starts 365 ps after the clock at the flat
design's mean register, a slice register (578.8 ps), so later than in the
cluster's own timing, where the path meets setup; and the data passes
three hold buffers (``hold17734``, ``hold17551``, ``hold17552``, each an
RVT ``HB4xp67``, 105.0, 108.3 and 151.9 ps at SS) and an input buffer. In
a scratch ``sta`` session that loads the design as ``flat_timing.tcl``
does (func), the same endpoint has +234.8 ps of hold at SS and +103.3 ps
at FF; with ``hold17552`` swapped to the SLVT ``HB4xp67`` of the same
footprint (``replace_cell``) it reads +61.1 ps of setup at SS and +88.3 ps
of hold at FF. That swap has not been made in the layout: its hold at the
cluster's own sign-off was not read, and it would need the cluster's
sign-off again.

8. Sign-off and project checks on cluster-e15 (cluster-s16)
===========================================================

``signoff run signoff/wdec_cluster.toml -j 8 --record --out
/var/cache/wdec/runs/cluster-s16`` on cluster-e15, with the pending rows of
cluster-s15 (routing, drc) taken out. Its first start was ended by the
kernel's out-of-memory killer about 13 minutes in, while the four flat
timing sessions, the scan shift and the idle power ran beside it; it was
started again with the others at the kernel's first choice for a kill,
and that run is cluster-s16. Rows for its clocks and routing failures
were added to ``signoff/pending`` while it ran, after each check had
failed; the drc row after its end. It ended SIGNOFF FAIL in 151 minutes:

::

   setup/SS +13.38 ps (func), hold/FF +0.98 ps, hold/TT +3.18 ps, hold/SS +3.17 ps
   mean register (port budgets) 519.7 ps SS, 416.2 ps TT, 360.1 ps FF
   port skew 30.5 ps; signal slew 286.5 ps worst (SS); clock skew 83.2 ps
   ir drop 1.81% VDD (u_slice0), 1.85% VSS (u_slice7); power 687.9 mW (TT)
   mutants 28 of 30, control 18 of 20; lines 99.9%, branches 99.5%
   FAIL clocks: slew/func/TT and slew/shift/TT 66.043 ps (at most 60), 19 of 11412 pins over
   FAIL routing: Corner_Spacing M2 1, M3 48, M4 6
   FAIL drc: M2.S.6 1, M3.S.6 47 (the deck ran on 505 of the die's 2,523 windows)
   SIGNOFF FAIL wdec_cluster (not signed off): 26 passed; failed: routing, drc, clocks

The routing check's 55 markers each lie between a net that the routed
repair's first route left free (3,834 nets) and one that it held as
special wiring (38,415, listed in ``eco_wires.txt``), to which the router
does not keep the LEF58 corner spacing; the router's own count saw none.
They sit mostly in the north and south strips and beside the spine's
collection stages. cluster-e11, with only the touched nets free, left
three such spots (cluster-s15); freeing the nets near the change widened
the edge between free and held wires. A run of the router's own checker
(``drt::check_drc``) on the whole of cluster-e15's ``eco.odb`` in a
scratch session grew past 35 GB and was ended by the kernel (it had been
set as the first choice for a kill). With ``-box {150000 65000 165000
80000}`` (a 15 um square, eight threads) it ended in about two minutes and
wrote three ``Corner Spacing`` markers on M3, in the report format that
``drc_markers`` reads: the three spots of the routing check in that
square, (156.63, 66.85), (157.02, 71.37) and (157.60, 75.50) um.

The one failing check is ``clocks``: the clock-pin slew at TT is 66.043 ps
against 60 at ``u_spine/gen_feeder[6].u_feeder/beat_count[1]``, 19 of
11,412 pins over, in modes func and shift. All 19 hang on one leaf net,
``clknet_3_5_0_spine_clk_tap_ungated_16_near_clk``: its BUFx12f (SLVT
since the repair's swaps) stands at (131.44, 842.13) um and its 21 sinks
at y = 804.9 to 815.4 um, with 60.5 um of wire. The tree stage put it
there (the same place in ``cts.odb``, ``global_route.odb``, ``route.odb``
and ``eco_swaps.odb``). In scratch sessions on the final database and
SPEF with one corner loaded, its sinks see 68.6 ps at SS and 66.0 ps at
TT, and it is the only clock net over 60 ps at TT; the next at SS (66.4
ps, a leaf of slice 6's collection capture stage) reads 53.1 ps at TT.
Among the 1,003 clock nets with register sinks its driver is also the
farthest from its sinks' bounding box (30.1 um; the next 23.5 um). The
routed repair judges only the signal slew bound, not the clock-pin bound
at TT. The row ``wdec_cluster:clocks:slew/*`` in ``signoff/pending``
names it.

A trial in a scratch session on cluster-e15's ``eco.odb`` (four threads)
moved that BUFx12f to its sinks' centroid, legalised it with every other
cell locked (to (137.81, 810.54) um), and routed its input and output nets
again by the routed repair's marker round (a made-up marker on each of
the two nets; 129 windows, 41,953 nets held): the router ended with no
violation. Extracted and timed with the routed repair's SDC, the 21 sinks
see 23.5 to 24.0 ps at SS (68.1 to 68.6 ps before) and read at least
+15.9 ps of hold at their D and QN pins in that session, and a fresh session on the trial's database and SPEF
reads the block's worst hold at +1.09 ps at FF (``s_axis_tvalid`` to
``s_axis_tready``; +0.95 ps on cluster-e15). The trial session, which read
the SDC twice, printed +12.38 ps of setup and -0.09 ps of hold; a fresh
session read the hold as above, and the setup was not read again. The
trial is not in the flow or the layout.

On cluster-e15 the project's checks ran as below; each passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``scripts/check_floorplan.tcl``)
     - 9 of 9 passed
   * - cell shares (``scripts/cell_shares.tcl``)
     - 41,457 standard cells; hold buffers 7.27% of the standard-cell
       area; SLVT 16.71% of the cells
   * - ``make cluster_scan_shift``
     - all 17 chains shift through the slices, 91,844 flops (lengths 133
       to 6,571), 2,434 s
   * - ``make cluster_idle_power``
     - idle standard-cell power 5.41% of full load (22.087 mW against
       408.016 mW): spine 10.48%, each slice 4.95 to 4.97%; 3,145 s
   * - ``make handoff``
     - 26 views written from the present final databases; the pin orders
       equal the committed ``doc/pin_order_cluster.txt`` and
       ``doc/pin_order_slice.txt``

9. The router's checker, marker rounds and a stopped repair (cluster-e16)
=========================================================================

Commit 61ec870 adds three steps to the routed repair, and commit 5f5a864
changes two of them after the runs below. Neither has yet produced a
layout: cluster-e15 (section 6) is still the cluster in the build folder,
and its sign-off is cluster-s16.

*The router's checker.* Scratch sessions ran ``drt::check_drc -box`` on
cluster-e15's ``eco.odb`` at six or twelve threads (scratch scripts, not
in the repository):

=============================  ==============  =======  ========  =========================================
Box (um)                       gcell grid      time     peak      markers
=============================  ==============  =======  ========  =========================================
147-167 x 61-81                as routed       14 s     --        5 corner spacing (two on M2 that
                                                                  sign-off does not list)
120-160 x 90-130               as routed       19 s     --        25: 9 corner spacing, end-of-line
                                                                  keep-out, end-of-line and metal spacing
120-170 x 0-900                as routed       283 s    42.0 GB   503 (296 end-of-line keep-out)
120-160 x 90-130               1.87 um         17 s     --        9 corner spacing
120-170 x 0-300                1.87 um         58 s     9.8 GB    24 corner spacing, 4 keep-out, 1 end-of-line
120-160 x 90-130               4 um            23 s     --        9 corner spacing
120-170 x 0-300                4 um            61 s     7.5 GB    25 corner spacing
=============================  ==============  =======  ========  =========================================

The routed grid is 0.57 um. Sign-off's routing check lists 9 spots in the
40 um box and 24 in the 50 x 300 um strip (cluster-s16), so the repair's
check (``eco_check.tcl``) sets a 4 um grid in a session of its own, where
the grid is not written back. ``check_free_region`` covers the guides of
the free nets with 50 um tiles joined into boxes of at most 150 um a side:
over the 3,793 nets that cluster-e15's first route left free (those not in
its ``eco_wires.txt``) that gave 13 boxes of 111,369 um2, checked in 305 s
at twelve threads and 416 s at four, with 58 markers, against sign-off's
55 on the whole die.

*Marker rounds.* From those markers, scratch rounds of
``route_markers_again`` on the same database:

* with the windows of commit 61ec870 (the new guides of the 108 nets at
  the markers, and each marker widened by a micron on three layers) the
  round freed 10,685 nets; at four threads beside another run it had 1,129
  violations at 40% of its first iteration after 11.6 minutes and 23.4 GB,
  and was stopped;
* with the markers widened by 0.1 um and no guide windows (commit 5f5a864)
  a round from 48 markers (a check over 1,462 nets, since that session read
  a held-net list that the run below had rewritten) routed 91 nets again,
  freed 350, and its router went from 565 violations after the first
  iteration to 2 from the seventh to the last (48th); the round's report
  holds one marker, metal spacing on M3 between ``net564`` and the clock
  root net of ``gen_collect[1].u_south``, and the session counted 2. Its
  second round routed 4 nets again and stopped with DRT-0218 (guides not connected) on four nets whose guides
  that session had read from cluster-e15's ``eco.odb``, where the flow
  reads them from the swapped database before its edits; whether the flow
  meets it is not known. No check ran after the first round.

*cluster-e16, stopped.* A make run of commit 61ec870 (the first route
freeing only the nets near the changed cells) made 18 SLVT swaps of delay
cells on input paths under 30 ps (``s_axis_tdata[123]`` from +28.2 to
+90.1 ps at this level, hold +60.3 ps), moved the leaf buffer of section 8
by 38.0 um to the centroid of its 21 registers (68.6 ps of slew at SS),
changed 16 cells and routed 33 nets again, with 40,741 nets held. Its
first route had 1,012 violations after the first iteration and was then
ended by the kernel's out-of-memory killer (24.1 GB), with the two scratch
rounds above running beside it. A make run of commit 5f5a864 was started
and stopped at once, for want of time in the session.

10. Marker rounds in sessions of their own (cluster-e17)
=======================================================

``make cluster_gds build/wdec_cluster/final.spef FLOW_THREADS=6`` on
commit 5f5a864 (cluster-e17) ran the routed repair on cluster-r13 again.
Its swaps were those of cluster-e16 (18 SLVT delay cells on input paths
under 30 ps, ``s_axis_tdata[123]`` from +28.2 to +90.1 ps at this level
with +60.3 ps of hold); its resizing buffered six detoured nets, moved the
leaf buffer ``clkbuf_3_5_0_spine_clk_tap_ungated_16_near_clk`` 38.0 um to
the centroid of its 21 registers (68.6 ps of slew at SS), changed 16 cells
and routed 33 nets again, with 941 windows and 39,079 nets held. Its first
route, run alone on the machine, took 56 minutes 39 seconds (peak
26.5 GB) from 1,436 violations after the first iteration to 4 after the
last, between ``_0658_`` and ``_1404_`` in feeder 3, as on cluster-e15.
About 3,130 nets were free in it.

Round 1 on those four then stopped the stage with DRT-0218 ("guide is not
connected to design") on ``_1291_``, ``_1391_`` and ``_1404_``, after
DRT-0215 warnings for pins of ``_2346_``, ``_2347_``, ``_2403_`` and
``_1497_``. The cells had not moved since ``route.odb``, and in the
round's database (``eco_round1.odb``) the three nets' guides were those of
``route.odb`` and covered those pins' gcells. The scratch round 2 of
section 9 had stopped in the same way, and it too was the second
``detailed_route`` of its session, while its round 1, the first, had run.

Commit e582820 therefore ends the first session after the first route,
which writes the database and its free nets (``eco_free.txt``), and runs
each check, each round and the final extraction and timing in a session
of its own (``eco_rounds.tcl``, ``eco_round.tcl``). The stopped run had
left ``eco_round1.odb``, so the repair was carried on from it, outside
``make``, with the environment of the stage:

* ``eco_rounds.tcl`` with ``ECO_OUT`` set to a copy of ``eco_round1.odb``:
  round 1 in its own session routed ``_0658_`` and ``_1404_`` again
  (12 windows, 42,202 nets held) and the router went 1 and 0 violations.
  Its check then covered only the round's six free nets and read six
  corner-spacing markers in its 50 um box. That run was stopped in its
  round 2, before it wrote anything: the first route had ended with
  router markers, so no check had covered its ~3,130 free nets.
* The check now covers every net that any route has left free (commit
  e582820; ``eco_free.txt`` gains each round's nets). Built for this run
  by a scratch script from the nets with a wire in ``eco_round1.odb``
  that are not in the first route's ``eco_wires.txt``, and round 1's six:
  3,134 nets. ``eco_rounds.tcl`` with ``ECO_ROUNDS_FROM=1`` on round 1's
  database:

  =====================  =========================================  ==========
  Step                   Result                                     Time (min)
  =====================  =========================================  ==========
  check after round 1    3,134 nets, 11 boxes of 114,924 um2:       about 5
                         54 markers (52 corner spacing, 45 on M3)
  round 2                103 nets routed again, 162 windows,        35
                         392 nets free; router 602 after the first
                         iteration, 2 at its last (the 24th)
  round 3                4 nets routed again, 16 free; router 30,   7
                         16, 13 and 0
  check after round 3    3,420 nets, 13 boxes of 117,424 um2:       about 8
                         50 markers (46 corner spacing)
  round 4                80 nets routed again; stopped in its first
                         iteration (below)
  =====================  =========================================  ==========

None of the 50 spots of the last check is one of the 54 of the first.
45 lie between a net that round 2 held and one that it routed; in 22 of
the 23 such corner-spacing markers read by a scratch script, a shape of
the held net has its convex corner at the marker (the free net's as well
in three). So the router does not judge the convex corners of held
(special) wires against its own routes, and a round leaves about as many
corner-spacing markers as it clears, at new places along the nets that it
frees. Round 4 was stopped, and commit e582820 keeps three rounds; with
that bound the flow ends where this run did, with the check after round 3.
The database after round 3 is ``eco.odb``; the stage's stamp was written
for commit e582820 before it was last touched. The final extraction and
timing (``eco_round.tcl finish``) first ran without ``::clock_tree_built``
(-373.21 ps, no clock latency in the constraints) and was run again with
it set, now in the script: setup +14.28 ps at SS, hold +3.08 ps at FF, TNS
0, no slew or capacitance violation, no net without wire. ``make`` then
wrote ``final.odb``, the GDS and ``final.spef`` without running the repair
again.

A make run of the whole routed repair with commit e582820 has not been
made; cluster-e17 stands on the stopped run's first route and the
sessions above.

11. Sign-off, flat timing and project checks on cluster-e17 (cluster-s17, flat-16)
=================================================================================

``signoff run signoff/wdec_cluster.toml -j 8 --record --out
/var/cache/wdec/runs/cluster-s17`` on cluster-e17, with the pending rows of
cluster-s16 in place, ran beside the four flat timing sessions (two at a
time), then the scan shift, the idle power run, ``make handoff`` and a
clean-clone CI run of commit e582820.
It ended SIGNOFF FAIL in about 124 minutes:

::

   setup/SS +14.28 ps (func), hold/FF +3.08 ps, hold/TT +3.17 ps, hold/SS +3.17 ps
   mean register (port budgets) 519.7 ps SS, 416.2 ps TT, 360.1 ps FF
   port skew 30.6 ps; signal slew 286.5 ps worst (SS); clock skew 83.3 ps
   clock-pin slew at TT 53.081 ps (at most 60), 0 of 11412 pins over
   ir drop 1.81% VDD (u_slice0), 1.85% VSS (u_slice7); power 687.9 mW (TT)
   mutants 28 of 30, control 18 of 20; lines 99.9%, branches 99.5%
   FAIL clocks: nothing fails under the pending row wdec_cluster:clocks:slew/*: remove the row
   OPEN routing: Corner_Spacing M2 5, M3 40, M4 1
   OPEN drc: M2.S.6 5, M3.S.6 40 (the deck ran on 505 of the die's 2,523 windows)
   SIGNOFF FAIL wdec_cluster (not signed off): 26 passed; failed: clocks; open: routing, drc

The leaf buffer's move cleared the clock-pin slew of cluster-s16 (66.0 ps
at TT): the worst clock pin now reads 53.081 ps, at a register of slice 6's
collection capture stage. ``clocks`` failed only on its stale pending row,
which was then taken out; ``signoff run signoff/wdec_cluster.toml --only
clocks -j 8 --out /var/cache/wdec/runs/cluster-s17-clocks`` without it
ended ``PASS clocks 16 of 16 items passed`` (SIGNOFF PARTIAL, as any
``--only`` run).
Each of the 46 spots of the routing check lies within 0.5 um of a marker
of the repair's check after round 3 (section 10); the DRC deck marks 45
corner-to-corner spots on the same layers.

Flat timing (flat-16) ran as ``make flat_timing`` does, its four sessions
two at a time (scratch wrapper, logs copied to
``/var/cache/wdec/runs/flat-16``):

=============  ==========  ==========  ======================
Mode, corner   Setup (ps)  Hold (ps)   Result
=============  ==========  ==========  ======================
func, SS       +2.1        +3.2        pass
func, FF       +211.9      +3.1        pass
shift, SS      +80.2       +3.2        pass
shift, FF      +341.7      +3.1        pass
=============  ==========  ==========  ======================

``s_axis_tdata[123]`` no longer misses (-0.8 ps in flat-15). Skew is
86.6 ps at SS (75.9 ps at FF) and passes; insertion is 610.4 ps at SS
against 600 at ``u_spine/gen_collect[6].u_capture/out_data[1]`` and fails
(``clock_targets.py``); the slice pins read 339.5 to 348.5 ps, as in
flat-15.

The project's checks on cluster-e17 (logs in
``/var/cache/wdec/runs/cluster-e17-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``scripts/check_floorplan.tcl``)
     - 9 of 9 passed
   * - cell shares (``scripts/cell_shares.tcl``)
     - 41,457 standard cells, 7,128.9 um2; hold buffers 7.27% of the
       standard-cell area; SLVT 16.72% of the cells; passed
   * - ``make cluster_scan_shift``
     - all 17 chains shift through the slices, 91,844 flops, 2,461 s;
       passed
   * - ``make cluster_idle_power``
     - idle standard-cell power 5.41% of full load (22.085 mW against
       408.014 mW): spine 10.47%, each slice 4.95 to 4.97%; 3,013 s;
       passed
   * - ``make handoff``
     - 26 views written from the present final databases, passed; the
       pin orders equal the committed ``doc/pin_order_cluster.txt`` and
       ``doc/pin_order_slice.txt`` but for their instance counts (50,740
       and 66,577 against 50,670 and 66,091 in the committed files)

12. Not run
===========

* Cluster sign-off, and the cluster's scan shift and idle power checks,
  on cluster-e13 and cluster-e14 (the floorplan and cell-share checks ran
  on cluster-e14 only): the misses of sections 2 and 4 would have failed
  sign-off.
* ``make flat_timing`` on the layouts of record (release 1.2, slice-e5 and
  cluster-e9): they are not on this machine, and rebuilding them would
  take the cores of the rebuild above. Before flat-13 the new script had
  run only in a Tcl mock of its slack and summary sections, where a hold
  miss of -1.25 ps failed it; flat-13 failed it on a real setup miss.
* A whole make run of the routed repair with commit 27cf082 (section 6)
  or with commit e582820 (section 10), and a ``make signoff`` from a clean
  checkout of the current flow.
* No release was made: the cluster of the current RTL does not sign off.

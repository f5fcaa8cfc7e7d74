=====================================================================
Lifted slice loads, the credit register at its pin, the columns routed
=====================================================================

Release 1.2 (slice-e5, cluster-e9) missed three targets: flat insertion
638.0 ps against 600, flat setup -3.2 ps on the ``wl_credit`` input path, and
the slice's clock spread, 47.9 ps against 45 (flat-9, flat-10, slice-r11).
This pass moves the slice's latest gate above a delay buffer, holds the
credit register at its pin, and routes the cluster with each clock lane net
in a gcell column of its own (``clock_columns.rst``). Both levels were
rebuilt by ``make`` from the stage that changed, in a build folder of their
own, with the flow's six threads. Every figure is at SS unless a corner is
named.

1. The slice's latest registers (slice-c7 to slice-s12)
=======================================================

Read per gate from slice-e5's extraction with a 40 ps edge at the slice pin,
the latest registers were those of the column pass's gate copy
``u_col_gate/u_icg_r2_2`` (257.6 to 266.1 ps). Its clock passed two delay
buffers of the tree builder, 50 ps between them, while the earliest gated
branches passed none. The chain trim of the tree stage looks only at a
chain's last buffer and the mean of every register below it, and that
buffer also drove a gate whose registers sat near the mean, so it stayed.

``lift_late_loads`` (``flow/scripts/clock_gates.tcl``) now follows the trim:
each load of a delay buffer whose own registers arrive later than their
target by more than half the buffer's delay moves to the buffer's input
net. On the slice's tree stage it moved one load:

::

   cts: u_col_gate/u_icg_r2_2 lifted above delaybuf_18_core_clk, 175 sinks 18.3 ps after their target, buffer 22.4 ps

The slice was rebuilt from its tree stage on:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-c6 to slice-s11
     - slice-c7 to slice-s12
   * - tree stage, registers and SRAMs (estimate)
     - 231.9 to 272.9 ps, spread 41.0 ps
     - 231.9 to 268.5 ps, spread 36.7 ps
   * - global route, setup / hold after repair
     - +14.92 / -1.14 ps
     - +15.21 / -3.58 ps (49 hold buffers)
   * - routed repair, setup / hold
     - +32.0 / +5.3 ps
     - +30.20 / +5.53 ps
   * - extracted, pin to registers and SRAMs
     - 225.2 to 273.1 ps, spread 47.9 ps
     - 225.0 to 267.5 ps, spread 42.5 ps
   * - spread, 1st to 99th percentile
     - 39.5 ps
     - 38.3 ps
   * - mean
     - 249.9 ps
     - 248.8 ps
   * - SRAM clock pins
     - 238.8 to 257.2 ps, slew up to 55.2 ps
     - 237.8 to 256.3 ps, slew up to 55.1 ps
   * - mean register arrival at a 20 ps edge (``slice_clock.tcl``)
     - 222.30 ps (max 243.45)
     - 221.26 ps (max 239.15)
   * - sign-off
     - SIGNOFF PASS, 29 checks (slice-s11)
     - SIGNOFF PASS, 29 checks (slice-s12), setup +31.3 ps, hold +5.5 ps

The extracted figures come from a scratch reading of each routed slice with
its slow extraction and the flow constraints (the same script for both; the
old one repeated slice-r11's figures exactly). The detailed route took 64
minutes at six threads with a peak of 20.9 GB and ended with no violation.
The slice's spread target of 45 ps is met. The latest register is now
``u_row_pass/row_dr[20]``, below the row pass's own gate, whose clock also
passes a delay buffer (``delaybuf_28_core_clk``, 27 ps). On the tree stage's
estimate the registers below that buffer's leaf arrived less than half its
delay after the target, so the rule leaves it.

On the routed slice the project's own steps passed as for slice-e5: the
floorplan check (11 items), hold buffers at 3.03% of the standard-cell area
and SLVT at 21.57% of the cells, the scan shift through both chains (10,054
flops), and idle standard-cell power at 5.09% of full load. A second
sign-off with ``--record`` (slice-s13) renewed the slice's lines of
``signoff.csv``.

2. The credit register at its pin (cluster-p6)
==============================================

On cluster-e9 the credit register ``u_spine/u_link_control/credit_in`` stood
at (141.2, 383.1) um, beside the credit counter, while ``wl_credit`` enters
at (145.1, 0.0) um on the south edge. Its input path took 335 ps through
five buffers that repair had strung along the spine, and flat timing,
which counts the input budget from a later reference register than the
cluster does, missed by 3.2 ps there. ``flow/scripts/cluster_place.tcl`` now
finds the register and the gate ahead of it from the port, holds them
beside the pin through global placement, and frees them for legalisation.
After detailed placement they stand at (145.1, 2.2) and (145.1, 2.4) um.
The counter keeps a whole cycle from the register.

3. The columns routed (cluster-c19 to cluster-e10)
==================================================

The cluster was rebuilt from its scan stage on the new slice's abstract and
from its tree stage on the new slice's views. A detailed route of
cluster-g11 (cluster-r10, the columns alone) had been started first and was
stopped in its first iteration to make room for this build, so the columns
were routed here together with the two changes above.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-c17 to cluster-r9 (lanes, one column)
     - cluster-c19 to cluster-e10 (a column for each lane net)
   * - tree stage, setup / hold (estimate)
     - +9.95 / +8.66 ps (cluster-c17)
     - +9.63 / +9.18 ps
   * - spine target
     - 676.8 ps
     - 676.1 ps
   * - global route, overflow, setup / hold after repair
     - 0, +14.9 / +10.1 ps (cluster-r9)
     - 0, +9.33 / +10.63 ps, 3 hold buffers
   * - detailed route
     - 0 violations
     - 0 violations, 124.7 minutes at six threads, peak 26.1 GB
   * - routed, before the routed repair
     - -95.44 / -16.64 ps (cluster-e9's log)
     - -99.67 / +1.87 ps
   * - after the routed repair
     - +7.07 / +3.15 ps
     - -68.4 ps setup, hold +4.27 ps, slew 532 ps against 320 (section 4)
   * - slice pins from ``core_clk``, extracted
     - 360.4 to 375.7 ps
     - 341.3 to 353.4 ps

The lane nets stayed on M7 (``scripts/lane_wires.py`` on the final DEF):

::

   net                                  M7_um M7_share  vias  other layers (um)
   slice_clk_root_clk                   160.1    96.0%    14  M4 0.8 M6 5.2
   slice_clk_trunk_1_clk                148.4    98.4%    12  M5 0.8 M6 1.1
   slice_clk_trunk_2_clk                147.8    99.0%     8  M6 0.6
   slice_clk_trunk_3_clk                207.0    99.0%    12  M4 0.5 M6 1.4
   slice_clk_south_1_clk                 98.5    94.0%    16  M5 4.9 M6 1.0
   slice_clk_south_2_clk                207.2    91.5%    28  M3 2.1 M4 0.5 M5 1.0 M6 15.6
   slice_clk_north_1_clk                103.4    98.2%     8  M6 1.2
   slice_clk_north_2_clk                207.4    89.4%    43  M2 2.2 M3 1.8 M4 0.9 M5 1.1 M6 18.4
   spine_clk_strip_trunk1_clk           150.0    99.1%     8  M4 0.6 M6 0.6
   spine_clk_strip_trunk2_clk           150.4    99.3%     8  M6 0.9
   spine_clk_strip_trunk3_clk           149.5    99.5%     8  M6 0.7
   spine_clk_strip_trunk4_clk            75.5    97.8%     8  M4 0.6 M6 0.6
   spine_clk_strip_trunk5_clk            75.4    97.6%     8  M6 1.3

against 58.2% for ``south_2`` and 73.9% for ``trunk_1`` on cluster-r9. The
trunk report on the routed database (``scripts/clock_trunk_report.tcl``,
slow extraction), against cluster-r9:

::

   net                          cell_ps  wire_ps   cluster-r9 wire_ps
   slice_clk_root_clk              24.5     32.2   34.9
   slice_clk_trunk_1_clk           32.3     23.0   29.4
   slice_clk_trunk_2_clk           30.4     22.1   26.6
   slice_clk_trunk_3_clk           33.8     16.6   18.6
   slice_clk_south_1_clk           27.2     13.6   14.9
   slice_clk_south_2_clk           30.6     18.7   34.8
   slice_clk_north_1_clk           28.5     13.8   13.9
   slice_clk_north_2_clk           31.3     24.2   26.8
   row leaves                 27.8-29.3  2.4-3.0   2.2-2.6

The south pins (slices 0 to 3) now read 341.3 to 342.7 ps and the north
pins (slices 4 to 7) 349.4 to 353.4 ps, against 360.4 to 375.7 ps. The north
path is the longer one: the core_clk pin to a north slice pin passes seven
buffers, 208 ps of cells and 136 ps of wire. The budget's 290 ps is still
missed by 63 ps. The lane probe, with no other net routed, read 318 to
324 ps (``clock_lanes.rst``).

4. The routed repair misses (cluster-e10)
=========================================

The routed repair (``flow/scripts/cluster_eco.tcl``) swapped 34 clock
buffers and 17 path cells to SLVT and moved 33 register groups by 308
flavour swaps, as on cluster-e9, but two misses remain that swaps cannot
mend. Timed again on its database with its own extraction (scratch, slow
corner), and in flat timing:

* Setup -68.4 ps on the gate enable of the collection's middle stage of
  slice 7 (``u_spine/gen_collect[7].u_capture/out_valid`` to
  ``u_spine/gen_collect[7].u_middle/u_gate/u_icg/ENA``). The capture stage
  sits by slice 7's row (y = 644 um) and the middle stage's gate near the
  south strip (y = 69 um); the enable runs 500 um through five SLVT BUFx3,
  four of whose nets were routed on M3 (104 um each), at 75 to 127 ps a
  stage. The gate's clock pin sees the edge 200 ps before the launching
  register does, since the gate stands ahead of its own tree.
* Slew of 532 ps against 320 on ``net23372``, a net of 372 um with 70 vias
  over M2 to M7 (198.5 um of M7) that a BUFx24 at (207.8, 22.4) um drives
  to two buffers at (158, 125 to 133) um.

The same gate enable had +57.2 ps on cluster-e9 (its final database and
extraction, the same reading): its enable took 569 ps from the launching
clock pin through five BUFx3 of 54 to 102 ps, against 695 ps here, while
the two clock arrivals differ by 9 and 16 ps between the builds. The 126 ps
lost are in the enable's wires.

The eco stage's own report after its swaps (read with the parasitics from
before them, both corners loaded) gave -1342.2 ps, which its database and
extraction do not repeat; the cause of that figure was not read. Both
misses fail cluster sign-off (section 6). How far each follows from the
columns, which reserve 7.5 um of the spine's M7 for the lanes in global
routing, was not determined: the placement, the slice views and the tree
changed in the same build.

5. Flat timing (flat-11)
========================

``make flat_timing`` on slice-e6 and cluster-e10:

::

   flat_timing: worst_slack_ps         -68.4
   flat_timing: clock_sinks            91799
   flat_timing: earliest_ps            527.8 u_spine/gen_collect[6].u_capture/out_data[27]$_DFF_P_/CLK
   flat_timing: latest_ps              609.8 u_slice6/u_row_pass/row_dr[20]$_DFFE_PP_/CLK
   flat_timing: skew_ps                82.0

Insertion fell from 638.0 to 609.8 ps (600 wanted) and skew from 85.4 to
82.0 ps at SS (76.3 ps at FF). Hold at FF is +3.1 ps in both modes, and
setup in shift mode +36.6 ps at SS. The latest sink is the slice's latest register behind the
latest slice pin. The ``wl_credit`` input path no longer appears among the
misses; the one miss at SS in func mode is the gate enable of section 4.

6. Cluster sign-off (cluster-s13)
=================================

``signoff run signoff/wdec_cluster.toml -j 8 --record`` on cluster-e10 fails
two checks, the two misses of section 4 (90 minutes for the whole run, beside flat timing and a routed ECO probe):

::

   FAIL  electrical   7 of 13 items passed, 1227 s
         fail slew/func/SS: 3 pins over; worst place14285/A 0.5322 ns (at most 0.32), wire17250/A 0.5305 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 1229 s
         fail setup/func/SS: -0.068385 ns (at least 0), u_spine/gen_collect[7].u_capture/out_valid$_SDFF_PP0_/QN to u_spine/gen_collect[7].u_middle/u_gate/u_icg/ENA; 1 of 23463 endpoints miss, by 0.06839 ns in all

It ended ``SIGNOFF FAIL wdec_cluster (not signed off): 27 passed; failed:
slack, electrical``. Hold (the slack check's other 29 items), the clocks
(port registers and clock slew), routing, LVS, DRC, the static drop, the
grid, placement, the parasitics, equivalence, the crossings, gate-level
simulation, the bench, coverage and mutants passed. The run wrote its
figures to ``signoff.csv``; the cluster's lines there were put back to
those of cluster-s11, the last cluster that signed off.

7. The tree stage's estimate against routing
============================================

The spine groups and slice pins of cluster-c19 were read with the tree
stage's own placement estimate (``scripts/clock_groups_report.tcl`` with
``SPEF=estimate``), once with the flow's clock wire values (M5) and once with
every clock net at the lane nets' extracted M7 values (12.35 ohm/um,
0.155 fF/um, a scratch copy of the report), and compared with the same
report on cluster-r11's routed database and extraction:

.. list-table::
   :header-rows: 1

   * - Estimate less routed
     - clock wires at M5 (the flow)
     - clock wires at the lanes' M7 values
   * - 87 spine groups
     - +106.9 to +145.3 ps (spread 38.4 ps)
     - -24.4 to +6.4 ps (spread 30.8 ps)
   * - 8 slice pins
     - +113.1 to +118.1 ps
     - -6.1 to +0.9 ps

With the M7 values the slice pins land within a few ps of routing, and the
groups' error narrows by 7.6 ps; the local clock nets, which route on M4
and M5, are then underestimated. The flow was not changed.

8. Not run or not read
======================

* A scratch routed ECO on cluster-e10's repaired database (``repair_design``
  and ``repair_timing`` with its extraction, then legalisation and an
  incremental global and detailed route of the touched nets) inserted 5
  buffers for the slew and resized 20 cells, after which its own timing
  read +7.6 ps of setup before routing. Its first detailed route was ended
  by the kernel for memory beside the sign-off run; the second had not
  finished when this record was written, so it is not known whether the
  ECO closes the two misses once routed.
* Whether the reserved M7 gaps pushed the enable's wires to M3 was not
  determined; the columns, the slice views and the placement changed
  together.
* ``make handoff``, the cluster's idle power, scan shift and cell shares,
  and the pin orders were not run on cluster-e10.

=====================================================
Fourth pass: RTL fixes, channel blockages, new grid
=====================================================

This pass took the findings of slice-s2 and cluster-s1 into the RTL and
both flows, and rebuilt both levels.

1. RTL changes
==============

The gate-level runs of both levels stopped at cycle 0 on RTL assertions that
were checked before the first reset had reached them. Each module's checks
now start once its reset has been held for four cycles. With the netlists of
slice-r3 and cluster-r1, the sign-off gate runs then passed 22 of 22 at both
levels (``signoff run ... --only gatesim``).

The register comparison of slice-s2 (830 of 9,914 registers unlike the RTL)
had two causes, both in synthesis and neither functional. Yosys turns short
unpacked arrays into memories and ``memory_share`` merges them into wide
words, which renames their flops (RTL ``magnitude[1][0]`` became
``magnitude[0][21]``). The lane's partial sums also had constant bits without
a reset, which synthesis removed. The arrays are now packed, and the lane
registers only the bits that change. A simulation of the synthesized column
pass against its RTL over 5,800 cycles found no difference, and found 1,004
with one input bit flipped into the netlist.

The clock gate wrapper now takes the LVT ICG. In a tree trial on the slice
with the RVT gate, the ungated port registers sat 44 ps before the mean
register arrival at the slow corner and 60 ps after it at the fast one.

2. Slice runs
=============

The table gives the global-routing result of each slice run of this pass.
Runs r4 to r6 were stopped at detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed wire (mm)
     - GR overflow
     - GR setup / hold (ps)
   * - slice-r4
     - leaf splitting, M5 every 4.32 um, 6% growth, old RTL
     - --
     - 178
     - +5.2 / -32.5
   * - slice-r5
     - packed arrays, outline frozen
     - --
     - 2,225
     - --
   * - slice-r6
     - west channels 35.4 um, east 25.7 um
     - 438
     - 542
     - --
   * - trial
     - soft blockages over the channels
     - 363
     - 0
     - +40.9 / -31.5
   * - slice-r7
     - as the trial, in the flow
     - 363
     - 0
     - +40.9 / -31.5

Hold is read with the flow constraints, which time the inputs 30 ps early,
so -31.5 ps stands for about -1.5 ps against sign-off's budget. The
congestion of r5 and r6 sat at the mouths of the north channels, where the
wires of both facing SRAMs leave the channel. With logic in the channels the
placer needed 20% more wire, and global routing used gcells over the SRAMs.

The tree repair could not close the input-port registers' hold at the fast
corner. Adding the delay there costs about 2.5 times as much at the slow
corner, where setup on the same paths has about 100 ps. A routed hold repair
against sign-off's own budget was tried on the slice-r3 database. Its
incremental detailed route ran with another router in the machine, and was
stopped by the out-of-memory killer at 24.7 GB, so the flow has no routed
repair stage.

Detailed routing of slice-r7 took 34 minutes on 6 threads (peak 21.9 GB)
and ended with no violation, so the router's second pass on nets left in
violation did not run:

::

   iterations  0-7   19604  2570  2079  58  10  7  7  0

3. Slice sign-off run slice-s3
==============================

The whole sign-off run of slice-r7 (``signoff run signoff/wdec_slice.toml
-j 6 --record``, 15 minutes, with the cluster's detailed routing beside it)
passed every check on its own items except the three below. Gate-level
simulation (22 of 22 runs), the register comparison with the RTL, routing,
LVS and static IR drop now pass, and their pending rows were removed.

.. list-table::
   :header-rows: 1

   * - Item
     - slice-s2
     - slice-s3
   * - Setup at SS
     - -23.7 ps (4 endpoints)
     - +27.1 ps
   * - Hold at FF
     - -29.0 ps (69)
     - -10.0 ps (65, input-port registers)
   * - Clock-pin slew at TT (limit 60 ps)
     - 327 ps (60 pins)
     - 63.6 ps (3 pins)
   * - Slew (limit 320 ps)
     - 336 ps at SS (4 clock pins)
     - 326 ps at FF (9 transpose pins)
   * - Router markers, LVS shorts
     - 22, 1
     - 0, 0
   * - Static drop
     - 0.548% (VSS)
     - 0.279% (VSS)
   * - Registers unlike the RTL
     - 830
     - 0
   * - Clock latency, skew, port skew
     - --
     - 397 ps, 69 ps, 25.7 ps
   * - Power, workload at TT
     - 80.5 mW
     - 79.1 mW
   * - Cells, cell area
     - 64,483, 9,258 um2
     - 64,616, 9,263 um2

The project's own checks on the final slice: utilization 52.2% on the plan's
measure (floorplan check, 11 of 11), hold buffers 3.79% of cell area, SLVT
19.71% of cells, both scan chains shift (5,027 flops each), and idle
standard-cell power 3.69% of full load. No routed repair ran, so the three
misses stand in the pending list.

4. Cluster
==========

The whole sign-off run of the previous layout (cluster-s2, the finished
version of cluster-s1 on cluster-r1) took 47 minutes at 8 cores, most of it
in DRC. Besides the misses already listed from cluster-s1, it found six DRC
markers in three rules (M4.AUX.3, M4.S.1 and M5.S.1, two each) in the 499
windows that the deck ran on, and five LVS shorts while the router had
reported none. Four of the shorts join three or four of the cluster's nets
each, and one reaches inside slice 4. The likely path is slice metal in the
strip that the slice abstract's bloated obstruction left open along the
slice edge, where the cluster's router did not see it. The abstract's
obstructions now cover the whole slice.

For this pass the cluster's grid was rebuilt. The early drop analysis
(``scripts/ir_early.tcl`` on the power-grid stage, slice power from its
placed report) read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - M8 in bundles under the bump rows, five M9 straps a bundle (cluster-r1)
     - 6.56% (first pass)
   * - M8 every 10.8 um per rail
     - 4.52%
   * - and M6 at 0.576 um, M7 every 5.4 um
     - 3.55%
   * - and M8 every 5.4 um, nine M9 straps a bundle
     - 2.96%

Each core chain's spine segment is now cut around its slice (705 spine flops
a chain), so that the slice's scan_out feeds a flop beside it. The clock
trees take the long-leaf split of the slice (six leaves split).

Two cluster runs on earlier slice abstracts were stopped once the slice
changed again. cluster-c6 (on slice-r4's abstract) showed a capture group
with flops up to 1,023 ps against 962 ps for the rest of the group, and a
scan hop from the north strip into slice 1 at -817 ps after the tree, which
global-route repair buffered to +5.2 ps. The run of record, cluster-r3, was
built on slice-r7's abstract, which is the same file as its routed views'
LEF. After the tree the spine flops arrive from 775 to 922 ps at the slow
corner, and the slice clock pins at 483 to 486 ps. Global routing had no
overflow, and repair left setup +5.7 ps and hold +10.2 ps. Detailed routing
took 61 minutes on 6 threads (peak 22.8 GB) and ended clean:

::

   iterations  0-7   17805  2614  1806  71  5  3  3  0

The final spine has 41,055 cells (7,022 um2), hold buffers are 8.03% of the
cell area and SLVT cells 16.11%, and the floorplan check passes 9 of 9.

5. Flat timing flat-2
=====================

``make flat_timing`` on slice-r7 and cluster-r3 (both netlists, each slice's
parasitics by instance path) gave the figures below against flat-1.

.. list-table::
   :header-rows: 1

   * - Item
     - flat-1
     - flat-2
   * - func setup at SS
     - -270.0 ps (466 endpoints)
     - -109.7 ps (43)
   * - func hold at FF
     - -38.2 ps (537)
     - -19.3 ps (248)
   * - shift setup / hold
     - +82.7 / -53.2 ps
     - +17.9 / +1.7 ps
   * - skew over registers and SRAM clock pins (SS)
     - 326.7 ps
     - 170.1 ps
   * - insertion delay (SS)
     - 1,130.1 ps
     - 1,005.6 ps

The worst setup path is a scan hop, timed in func mode, from a collection
stage into a core register's scan input. The hold misses are collection
capture-to-middle hops. The clock-arrival report of flat-2 is in
``runs/clock_arrival_func_slow.txt``; the slice clock ports see 514.5 to 551.6 ps.

6. Cluster sign-off run cluster-s3
==================================

The whole sign-off run of cluster-r3 (``signoff run signoff/wdec_cluster.toml
-j 8 --record``, 49 minutes, 40 of them in DRC) passes lock, design, size,
structure, bench, coverage, placement, power, grid, parasitics, corners,
mutants, exceptions, constrained, sdc, routing and DRC (no judged marker in
505 of 2,523 windows), and on their own items crossings, gate-level
simulation (24 of 24 runs), LVS (no short), the slice LEF comparison and the
goals. Its equivalence and RTL checks stopped on a configuration entry that
named the slices' scan_in pins as top ports; a rerun of those two checks
alone, with the pins held at 0 instead, passed. The misses:

.. list-table::
   :header-rows: 1

   * - Item
     - cluster-s1/s2
     - cluster-s3
   * - Setup at SS
     - -124.6 ps (46)
     - -109.7 ps (43, a scan hop timed in func mode)
   * - Hold
     - -34.3 ps at FF (316)
     - -93.6 ps at SS, -54.2 ps at FF (820 to 1,148)
   * - Port-register skew at SS
     - 73.1 ps
     - 82.5 ps (limit 45.5)
   * - Clock-pin slew at TT
     - 85.4 ps (7 pins)
     - 182.0 ps (10 pins, one capture group)
   * - Slew at SS
     - 460 ps (149 pins)
     - 364 ps (7 pins)
   * - Static drop (VDD, VSS)
     - 9.88%, 7.84%
     - 4.91%, 4.41%
   * - LVS shorts
     - 5
     - 0

The hold misses run from the slices' outputs and scan_out into spine
registers. The cluster's tree allowed for the slice abstract taken after the
slice's tree, whose model put the slice's flops 315 to 429 ps after its clock
pin; the routed views put them 212 to 324 ps after it. A rebuild of the
cluster from its tree on the routed views (cluster-r4) read setup -49.6 ps
and hold +8.7 ps after the tree, and +16.2 ps and +12.0 ps after
global-route repair. It is recorded below as cluster-r4.

The project's own checks on cluster-r3: the floorplan check passes 9 of 9,
hold buffers are 8.03% of the spine's cell area and SLVT cells 16.11%, and
the scan shift simulation passes on all 17 chains through the slices
(91,844 scan flops, ``make cluster_scan_shift``, 24 minutes).

7. Cluster rebuild from the tree on the routed views (cluster-r4)
===================================================================

The flow's tree and later stages now read the routed slice views, as before
this pass; placement keeps the early abstract, whose LEF is the routed one.
cluster-r4 took cluster-r3's placement: after the tree the spine flops
arrive from 705 to 914 ps at the slow corner and the slice pins at 468 to
472 ps, global routing had no overflow with setup +16.2 ps and hold +12.0 ps
after repair, and detailed routing ended clean. The spine has 41,415 cells
(7,058 um2), hold buffers 8.19% of the area and SLVT cells 15.94%.

Its whole sign-off run (cluster-s4, ``-j 14 --record``, 29 minutes) ends
SIGNOFF OPEN: 24 checks pass, including DRC, LVS, equivalence, the RTL
comparison, crossings, gate-level simulation and routing.

.. list-table::
   :header-rows: 1

   * - Item
     - cluster-s3
     - cluster-s4
   * - Setup at SS
     - -109.7 ps (43)
     - -73.5 ps (31, the same scan hop)
   * - Hold
     - -93.6 ps at SS (820), -54.2 ps at FF (1,148)
     - -6.8 ps at SS (8), -28.0 ps at FF (85), scan hops
   * - Port-register skew at SS
     - 82.5 ps (458 registers)
     - 52.6 ps (21)
   * - Clock-pin slew at TT
     - 182.0 ps (10 pins)
     - 189.6 ps (10 pins, the same capture group)
   * - Slew at SS
     - 364 ps (7 pins)
     - 407 ps (10 pins)
   * - Static drop (VDD)
     - 4.91%
     - 4.91%

Flat timing on slice-r7 and cluster-r4 (flat-3) reads worse than flat-2 at
the cluster's ports and across the slice boundary: func setup -148.4 ps (347
endpoints, worst slice 1's idle output into the core registers, then the
wl_credit and stream inputs), func hold -37.5 ps (290, spine feeder into
slice input-port registers), shift hold -42.1 ps (36), skew 263.9 ps and
insertion 1,013.6 ps. The clock-arrival report in
``runs/clock_arrival_func_slow.txt`` is flat-3's. The cluster's scan shift
simulation ran on cluster-r3, not on cluster-r4; the chains were stitched at
placement, which both share.

=====================================
Weight Decompression Cluster: Runs
=====================================

1. Run table
============

Every implementation run that decided something is listed below, failed ones
too. WNS, TNS and hold are the worst figures at the stage reached, from the
flow's own timing unless the stage is a sign-off run. A dash means the figure
was not produced by that run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 9 9 9 9 9 14 15

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Area (um2, cells)
     - Record
   * - slice-p1
     - detailed placement
     - +23.5
     - 0
     - --
     - 0
     - --
     - 8,843 (59,747 cells)
     - ideal clocks; netlist from RTL older than the committed back half
   * - cluster-p1
     - detailed placement
     - -326.1
     - -395.1
     - --
     - 0
     - --
     - 6,354 spine (33,221 cells)
     - scan ports on interim chains; -5.3 ps on the block counter
   * - slice-c1
     - clock tree
     - -106.1
     - -4,893.6
     - +14.9
     - --
     - --
     - --
     - ``slice_cts_hold.rst``
   * - slice-c2
     - clock tree
     - +15.1
     - 0
     - -9.6
     - --
     - --
     - --
     - ``slice_cts_hold.rst``
   * - slice-r1
     - detailed routing
     - +2.4 (global route)
     - 0
     - -6.8
     - 0
     - 2
     - 8,880 (64,380 nets)
     - ``slice_first_route.rst``
   * - slice-s1
     - sign-off (stopped)
     - -7.3
     - -7.3
     - -13.5
     - --
     - --
     - --
     - ``slice_first_route.rst``
   * - cluster-p2
     - detailed placement
     - -204
     - -6,168
     - -20
     - --
     - --
     - spine, routed slice views
     - ``cluster_first_tree.rst`` (scan chains rebuilt)
   * - cluster-c1 to c3
     - clock tree (failed)
     - -395 (c3)
     - --
     - -281 (c3)
     - --
     - --
     - --
     - ``cluster_first_tree.rst``
   * - slice-r2
     - global routing (stopped)
     - +16.8 (tree)
     - 0
     - -12.9
     - 5,811
     - --
     - 63,711 cells
     - ``slice_second_route.rst``
   * - cluster-p3
     - detailed placement
     - -297.8
     - -11,055.7
     - --
     - --
     - --
     - spine 6,359 (33,406 cells)
     - ``cluster_first_tree.rst`` (block count pipelined, north reset)
   * - cluster-p4
     - detailed placement
     - +2.2
     - 0
     - --
     - --
     - --
     - spine (27,819 cells after synthesis)
     - ``cluster_second_tree.rst`` (second reset stage, placed repair)
   * - cluster-c4
     - clock tree
     - -94.5
     - -1,123
     - +0.9
     - --
     - --
     - 3,610 hold buffers
     - ``cluster_second_tree.rst`` (H-tree and spine ladders)
   * - slice-c3
     - clock tree
     - +15.8
     - 0
     - -20.5
     - --
     - --
     - 64,086 cells, 3,041 hold buffers
     - ``slice_third_route.rst`` (transpose SRAMs paired by set)
   * - slice-r3
     - detailed routing
     - +58.5 (extracted)
     - 0
     - -73.8
     - 25
     - 20
     - 64,556 cells
     - ``slice_third_route.rst`` (routed on the committed RTL; ECO stopped)
   * - slice-s2
     - sign-off (whole run)
     - -23.7
     - -80.4
     - -29.0
     - --
     - 0 judged
     - 24,732 die, 9,258 cells (um2)
     - ``slice_third_route.rst`` (SIGNOFF FAIL; misses in the pending list)
   * - cluster-c5
     - clock tree
     - -110.0
     - --
     - +8.7
     - --
     - --
     - 5,384 hold buffers
     - ``cluster_second_tree.rst`` (routed slice views)
   * - cluster-r1
     - GDS
     - +41.6 (extracted)
     - 0
     - -78.9
     - 0
     - 0
     - 6,901 spine (40,601 cells)
     - ``cluster_second_tree.rst``
   * - flat-1
     - flat timing
     - -270.0
     - -21,876.9
     - -38.2
     - --
     - --
     - --
     - ``flat_first.rst`` (skew 326.7 ps, insertion 1,130.1 ps)
   * - cluster-s1
     - sign-off (not finished)
     - -124.6
     - --
     - -34.3
     - --
     - 0 router markers
     - --
     - misses in ``signoff/pending``; routing and grid pass
   * - cluster-ir1
     - sign-off ir alone
     - --
     - --
     - --
     - --
     - --
     - --
     - 9.88% VDD, 7.84% VSS at the slice feeds, against 2.0%
   * - cluster-s2
     - sign-off (whole run)
     - -124.6
     - --
     - -34.3
     - --
     - 6 markers (499 of 2,494 windows)
     - --
     - ``slice_fourth_pass.rst``; the finished run of the cluster-r1 layout
   * - slice-r4 to r6
     - detailed routing (stopped)
     - +5.2 (r4, GR)
     - --
     - -32.5 (flow)
     - 178, 2,225, 542
     - --
     - --
     - ``slice_fourth_pass.rst``
   * - slice-r7
     - GDS
     - +40.9 (GR)
     - 0
     - -31.5 (flow)
     - 0
     - 0
     - 9,263 (64,616 cells)
     - ``slice_fourth_pass.rst`` (frozen RTL, channel blockages)
   * - slice-s3
     - sign-off (whole run)
     - +27.1
     - 0
     - -10.0
     - --
     - 0 judged
     - 25,368 die, 9,263 cells (um2)
     - ``slice_fourth_pass.rst`` (misses: input hold, two slews)
   * - cluster-r3
     - GDS
     - +5.7 (GR)
     - 0
     - +10.2 (GR)
     - 0
     - 0
     - 7,022 spine (41,055 cells)
     - ``slice_fourth_pass.rst`` (tree on the slice's early abstract)
   * - cluster-s3
     - sign-off (whole run)
     - -109.7
     - -1,394
     - -93.6 (SS)
     - --
     - 0 judged (505 of 2,523 windows)
     - 250,700 die (um2)
     - ``slice_fourth_pass.rst`` (LVS and DRC pass; timing, skew, slews, IR open)
   * - flat-2
     - flat timing
     - -109.7
     - -1,407.0
     - -19.3
     - --
     - --
     - --
     - ``slice_fourth_pass.rst`` (skew 170.1 ps, insertion 1,005.6 ps)
   * - cluster-r4
     - GDS
     - +16.2 (GR)
     - 0
     - +12.0 (GR)
     - 0
     - 0
     - 7,058 spine (41,415 cells)
     - ``slice_fourth_pass.rst`` (tree on the routed slice views)
   * - cluster-s4
     - sign-off (whole run)
     - -73.5
     - -1,126
     - -28.0 (FF)
     - --
     - 0 judged
     - 250,700 die (um2)
     - ``slice_fourth_pass.rst`` (SIGNOFF OPEN; recorded in ``signoff.csv``)
   * - flat-3
     - flat timing
     - -148.4
     - --
     - -42.1 (shift, FF)
     - --
     - --
     - --
     - ``slice_fourth_pass.rst`` (skew 263.9 ps, insertion 1,013.6 ps)
   * - slice-r8
     - GDS
     - +8.5 (GR)
     - 0
     - -26.1 (flow)
     - 0
     - 0
     - --
     - ``slice_fifth_pass.rst`` (netlist of 954873a)
   * - slice-e1
     - routed repair
     - +10.9
     - 0
     - -8.5 (repair)
     - --
     - --
     - --
     - ``slice_fifth_pass.rst`` (flavour swaps; wrote the extracted database)
   * - slice-s4
     - sign-off (stopped)
     - met
     - 0
     - -5.0 (FF)
     - --
     - 21,463 router markers
     - --
     - ``slice_fifth_pass.rst`` (router patches lost by the repair; stopped)
   * - slice-e2
     - routed repair
     - +10.9
     - 0
     - -6.2 (repair)
     - --
     - --
     - --
     - ``slice_fifth_pass.rst`` (extraction in its own session)
   * - slice-s5
     - sign-off (whole run)
     - +10.9
     - 0
     - -2.7 (FF)
     - --
     - 0 judged
     - 25,368 die, 9,309 cells (um2)
     - ``slice_fifth_pass.rst`` (only hold open; FAIL on two stale pending rows, since removed)
   * - slice-r9
     - detailed route
     - +15.3 (global route)
     - 0
     - +6.3 (global route)
     - 0
     - 0
     - --
     - ``clock_budget.rst`` (gates clocked from the pin and copied by region, SLVT tree)
   * - slice-c4
     - clock tree (scratch)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock_budget.rst`` (a gate copy for each SRAM; not routed)
   * - slice-e3
     - routed repair
     - +27.9
     - 0
     - +0.25
     - --
     - --
     - --
     - ``clock_budget.rst`` (nothing to swap)
   * - slice-s6
     - sign-off (whole run)
     - +33.6
     - 0
     - +0.25 (FF)
     - --
     - 0 judged
     - 25,368 die, 9,156 cells (um2)
     - ``clock_budget.rst`` (FAIL only on the stale hold row and the record of figures)
   * - slice-s7
     - sign-off (whole run, ``--record``)
     - +33.6
     - 0
     - +0.25 (FF)
     - --
     - 0 judged
     - 25,368 die, 9,156 cells (um2)
     - ``clock_budget.rst`` (SIGNOFF PASS)
   * - cluster-p5
     - global placement (failed)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock_budget.rst`` (new supply grid; GPL-0305, the placer diverged)
   * - cluster-g1
     - global route (scratch, stopped)
     - --
     - --
     - --
     - over 25 extra passes
     - --
     - --
     - ``clock_budget.rst`` (new supply grid, placed without routability mode)
   * - cluster-c7
     - clock tree
     - -55.7
     - -2,512
     - +8.0
     - --
     - --
     - --
     - ``clock_budget.rst`` (a gate's single-sink tap net built into a 300 um tree)
   * - cluster-c8
     - global route (stopped)
     - +11.8 (tree)
     - 0
     - +8.0 (tree)
     - overflow, stopped
     - --
     - --
     - ``clock_budget.rst`` (every clock net held to M6 and M7)
   * - cluster-r5
     - detailed route
     - +9.3 (global route); -104.3 extracted
     - 0; -505.7 extracted
     - +5.8 (global route); -17.2 extracted
     - 0
     - 0
     - 7,121 spine (41,496 cells)
     - ``clock_budget.rst`` (rebuilt on slice-r9; wide M7 trunk rule on 12 nets)
   * - cluster-e1
     - routed repair
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock_budget.rst`` (30 clock buffers and 59 path cells to SLVT, 9 hold-path buffers to RVT)
   * - cluster-s5
     - sign-off (whole run)
     - -9.0
     - -12.4
     - -60.1 (FF)
     - --
     - 0 judged
     - 250,701 die
     - ``clock_budget.rst`` (FAIL on levels and record; slack, clocks, electrical, ir open)
   * - flat-4
     - flat timing
     - -33.4
     - -40.9
     - -60.1 (FF)
     - --
     - --
     - --
     - ``clock_budget.rst`` (skew 302.7 ps, insertion 860.9 ps)
   * - slice-s8
     - sign-off (whole run, signoff 1.6d)
     - +33.6
     - 0
     - +0.25 (FF)
     - --
     - 0 judged
     - 25,368 die, 9,156 cells (um2)
     - ``cluster_sixth_pass.rst`` (SIGNOFF PASS, 29 checks)
   * - ir-swap-1
     - sign-off ``ir`` only (scratch)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cluster_sixth_pass.rst`` (cluster-r5's routed database with the new grid: 1.92% VDD, 1.97% VSS)
   * - cluster-c9
     - clock tree (scratch, three probes)
     - +10.9 (tree)
     - 0
     - +8.6 (tree)
     - --
     - --
     - --
     - ``cluster_sixth_pass.rst`` (gate copies as groups, repeaters beside moved gates, south strip ladder)
   * - cluster-r6
     - detailed route
     - +4.3 (global route); -54.8 extracted
     - 0
     - +8.6 (global route); -26.6 extracted
     - 0
     - 0
     - 7,265 spine (42,721 cells)
     - ``cluster_sixth_pass.rst`` (grid over the slice rows, gate copies and strip ladder in the tree)
   * - cluster-e2
     - routed repair
     - +5.8
     - 0
     - -25.5
     - --
     - --
     - --
     - ``cluster_sixth_pass.rst`` (32 clock buffers and 68 path cells to SLVT, 12 hold-path buffers to RVT)
   * - cluster-e3
     - routed repair (scratch, not kept)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cluster_sixth_pass.rst`` (port groups by flavour: FF spread 71.3 to 64.0 ps, SS 42.1 to 43.0 ps)
   * - cluster-s6
     - sign-off (whole run)
     - +5.8
     - 0
     - -32.8 (FF)
     - --
     - 0 judged
     - 250,701 die
     - ``cluster_sixth_pass.rst`` (25 pass; FAIL on stale ir and electrical rows and record; slack, clocks open)
   * - flat-5
     - flat timing
     - +5.8
     - 0
     - -35.2 (FF)
     - --
     - --
     - --
     - ``cluster_sixth_pass.rst`` (skew 126.7 ps, insertion 740.5 ps)
   * - cluster-c10
     - clock tree (scratch)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``cluster_sixth_pass.rst`` (south ladder of SLVT BUFx16f rungs 150 um apart: strips keep their offsets across corners)
   * - cluster-c11
     - clock tree (scratch)
     - +15.7
     - 0
     - +8.8
     - --
     - --
     - --
     - ``cluster_seventh_pass.rst`` (five trunk rungs ahead of the strip ladder, port groups set at SS and FF: largest port-register offset 20.8 ps SS, 11.7 ps FF, estimated)
   * - cluster-r7
     - detailed route
     - +8.1 (global route); -101.1 extracted
     - 0 (global route); -3,307.5 extracted
     - +12.0 (global route); -15.1 extracted
     - 0
     - 0
     - --
     - ``cluster_seventh_pass.rst`` (tree of cluster-c11; groups moved from their estimate once routed: port registers 53.2 ps SS, 38.7 ps FF)
   * - cluster-e4
     - routed repair (not kept)
     - -38.3 (SS alone)
     - --
     - -10.3 (FF alone)
     - --
     - --
     - --
     - ``cluster_seventh_pass.rst`` (swaps as in cluster-e2; the repair's own timing read -2,826 ps until the SPEF was read again)
   * - cluster-e5
     - routed repair (not kept)
     - -34.1
     - -145.4
     - -11.8
     - --
     - --
     - --
     - ``cluster_seventh_pass.rst`` (groups to the mean by flavour, no slack guard: port registers 25.8 ps SS, 33.5 ps FF)
   * - cluster-e6
     - routed repair
     - +1.3
     - 0
     - +0.3
     - --
     - --
     - --
     - ``cluster_seventh_pass.rst`` (groups to the mean with the slack guard, skew repair of the last paths)
   * - cluster-s7
     - sign-off (whole run)
     - +1.3
     - 0
     - +0.3 (FF)
     - --
     - 0 judged
     - 250,701 die
     - ``cluster_seventh_pass.rst`` (every check passed; FAIL on the two stale pending rows and the record's hold figure, since renewed)
   * - slice-s9, cluster-s8
     - sign-off (``make signoff``)
     - +33.6, +1.3
     - 0
     - +0.25, +0.3 (FF)
     - --
     - 0 judged
     - --
     - ``cluster_seventh_pass.rst`` (SIGNOFF PASS at both levels, 29 and 30 checks, in one ``make signoff``)
   * - flat-6
     - flat timing
     - +1.3
     - 0
     - +0.2 (FF)
     - --
     - --
     - --
     - ``cluster_seventh_pass.rst`` (skew 120.0 ps, insertion 723.4 ps; shift +17.6 ps setup)
   * - slice-c5
     - clock tree
     - +36.8
     - 0
     - -12.3
     - --
     - --
     - --
     - ``clock_closure.rst`` (ICGx2 copy beside each SRAM; 231.9 to 269.0 ps, spread 37.2 ps, estimated)
   * - slice-r10
     - detailed route
     - +15.1 (global route)
     - 0
     - -7.7 (global route)
     - 0
     - 0
     - --
     - ``clock_closure.rst`` (224.9 to 272.0 ps extracted; SRAM clock-pin slew 68 to 70 ps at TT)
   * - slice-e4
     - routed repair (not kept)
     - +35.2
     - 0
     - -0.43
     - --
     - --
     - --
     - ``clock_closure.rst`` (hold on a scan connection with no buffer)
   * - slice-c6
     - clock tree
     - +36.3
     - 0
     - -12.2
     - --
     - --
     - --
     - ``clock_closure.rst`` (ICGx4 copies; 231.9 to 272.9 ps, spread 41.0 ps, estimated)
   * - slice-r11
     - detailed route
     - +14.9 (global route)
     - 0
     - -1.1 (global route)
     - 0
     - 0
     - --
     - ``clock_closure.rst`` (ICGx4 copies; 225.2 to 273.1 ps extracted, spread 47.9 ps)
   * - slice-e5
     - routed repair
     - +32.0
     - 0
     - +5.3
     - --
     - --
     - --
     - ``clock_closure.rst`` (no swap needed)
   * - slice-s10
     - sign-off (whole run)
     - +33.2
     - 0
     - +5.3 (FF)
     - --
     - 0 judged
     - 25,368 die
     - ``clock_closure.rst`` (SIGNOFF PASS, 28 checks; record renewed)
   * - cluster-c12
     - clock tree (scratch)
     - -188.7
     - --
     - -477.1
     - --
     - --
     - --
     - ``clock_closure.rst`` (trunk estimated as wide M7: slice pins 262.0 to 263.5 ps; spine groups 404.0 to 537.5 ps, one rung with 29 taps)
   * - cluster-g2
     - global route (scratch)
     - --
     - --
     - --
     - GRT-0229
     - --
     - --
     - ``clock_closure.rst`` (trunk held to M6 and M7, other clock nets as signals)
   * - cluster-g3
     - global route (scratch)
     - --
     - --
     - --
     - 0
     - --
     - --
     - ``clock_closure.rst`` (wide rule on M7 from global routing: trunk on M5 and M4, minimum width)
   * - cluster-c13
     - clock tree (scratch)
     - +112.4
     - --
     - -26.7
     - --
     - --
     - --
     - ``clock_closure.rst`` (rungs sized for their taps: spine groups 453.0 to 491.6 ps, flat estimate 53.2 ps)
   * - cluster-g4 to cluster-g8
     - global route (scratch)
     - --
     - --
     - --
     - GRT-0229; overflow; 9; 9; 0
     - --
     - --
     - ``clock_closure.rst`` (clock stopped at the taps with and without the rule, wide M4 to M7, wide M5 and M7, control)
   * - cluster-c14
     - clock tree
     - +11.3
     - --
     - +7.5
     - --
     - --
     - --
     - ``clock_closure.rst`` (on slice-e5: slice pins 463.3 to 465.3 ps, flat estimate 654.3 to 710.3 ps)
   * - cluster-r8
     - detailed route
     - +8.5 (global route); -105.4 extracted
     - -2,687.7 extracted
     - +6.4 (global route); -45.4 extracted
     - 0
     - 0
     - --
     - ``clock_closure.rst`` (tree of cluster-c14; slice pins 457.3 to 479.2 ps routed; south strip groups up to 75.9 ps after their estimate)
   * - cluster-e7
     - routed repair (not of record)
     - +2.2
     - 0
     - -35.4
     - --
     - --
     - --
     - ``clock_closure.rst`` (link segment groups 25 to 40 ps late; hold TNS -4,944.5 ps)
   * - cluster-s9
     - sign-off (whole run, not recorded)
     - --
     - --
     - -35.4 (FF)
     - --
     - --
     - --
     - ``clock_closure.rst`` (FAIL on hold at FF and TT and on slew, 329.2 ps against 320)
   * - flat-7
     - flat timing
     - +1.2
     - 0
     - -35.4 (FF)
     - --
     - --
     - --
     - ``clock_closure.rst`` (skew 74.8 ps SS and 77.0 ps FF, met; insertion 745.2 ps)
   * - cluster-c15
     - clock tree (stopped in global routing)
     - +11.0
     - --
     - +7.9
     - --
     - --
     - --
     - ``clock_lanes.rst`` (south strip's trunk rungs in vertical hops; slice pins 471.8 to 473.8 ps estimated)
   * - cluster-g9
     - detailed route, H-tree only (scratch probe)
     - --
     - --
     - --
     - --
     - 0
     - --
     - ``clock_lanes.rst`` (H-tree in an M7 lane, other nets removed: slice pins 318.0 to 323.6 ps; 225 and 300 um hops 319.9 to 322.7 ps)
   * - cluster-g10
     - global route (scratch, stopped in its repair)
     - -16.5 before repair
     - --
     - -10.7 before repair
     - 0
     - --
     - --
     - ``clock_lanes.rst`` (both lanes reserved on M7: no overflow)
   * - cluster-c16
     - clock tree
     - +11.5
     - --
     - +9.4
     - --
     - --
     - --
     - ``clock_lanes.rst`` (lanes; lane nets estimated as M5: slice pins 458.9 to 465.3 ps, flat estimate 64.6 ps)
   * - cluster-r9
     - detailed route
     - +14.9 (global route); -95.4 extracted
     - -2,296.2 extracted
     - +10.1 (global route); -16.6 extracted
     - 0
     - 0
     - --
     - ``clock_lanes.rst`` (slice pins 360.4 to 375.7 ps routed; groups moved -122.0 to -82.9 ps from the estimate, spread 39.1 ps)
   * - cluster-e8
     - routed repair
     - +7.07
     - 0
     - +3.15
     - --
     - --
     - --
     - ``clock_lanes.rst`` (first pass -5.36 ps of hold on one scan hop; seven launching registers one flavour slower)
   * - cluster-s10
     - sign-off (whole run, not recorded)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock_lanes.rst`` (slack and electrical met, failed only on their pending rows; stopped in DRC)
   * - flat-8
     - flat timing
     - -7.8 (func, SS)
     - -7.8
     - +3.1 (FF)
     - --
     - --
     - --
     - ``clock_lanes.rst`` (skew 85.4 ps SS and 83.0 ps FF, met; insertion 638.0 ps; wl_credit input path short of setup)
   * - cluster-e9
     - routed repair
     - +7.07
     - 0
     - +3.15
     - --
     - --
     - --
     - ``clock_lanes.rst`` (cluster-r9 repaired again with the input-capture step: credit register's group one level later)
   * - flat-9
     - flat timing
     - -3.2 (func, SS)
     - -3.2
     - +3.1 (FF)
     - --
     - --
     - --
     - ``clock_lanes.rst`` (skew 85.4 ps SS, met; insertion 638.0 ps; wl_credit input path 3.2 ps short)
   * - cluster-s11
     - sign-off (recorded), SIGNOFF PASS, 29 checks
     - +7.07 (SS)
     - 0
     - +3.15 (FF)
     - --
     - --
     - --
     - ``clock_lanes.rst``
   * - cluster-c17
     - clock tree (copy of the build folder)
     - +9.95
     - --
     - +8.66
     - --
     - --
     - --
     - ``clock_columns.rst`` (spine aimed at the routed slice's mean register: 676.8 ps against 672.4; slice pins 458.1 to 459.6 ps estimated)
   * - cluster-g11
     - global route (copy of the build folder)
     - +17.01
     - 0
     - +7.26
     - 0
     - --
     - --
     - ``clock_columns.rst`` (each lane net in a gcell column of its own, whole supply gaps reserved on M7; M7 7.90% used)
   * - cluster-g12
     - detailed route of 13,962 nets (scratch probe, stopped)
     - --
     - --
     - --
     - --
     - 10,296 after iteration 0
     - --
     - ``clock_columns.rst`` (stopped for memory beside the release run; no result)
   * - cluster-c18
     - clock tree (copy of the build folder, dropped)
     - +5.64
     - --
     - -24.69
     - --
     - --
     - --
     - ``clock_columns.rst`` (INVx13 trunk: slice pins 511.0 to 513.8 ps estimated against 458.1 to 459.6 with buffers; 374.0 to 376.0 against 341.4 to 342.6 at the M7 values)
   * - slice-s11
     - sign-off in the release run rel-1.2, SIGNOFF PASS, 29 checks
     - +33.2 (SS)
     - 0
     - +5.3 (FF)
     - --
     - --
     - --
     - ``release_1_2.rst`` (clean checkout of 0fb7177; lock check included)
   * - cluster-s12
     - sign-off in the release run rel-1.2, SIGNOFF PASS, 30 checks
     - +7.07 (SS)
     - 0
     - +3.15 (FF)
     - --
     - --
     - --
     - ``release_1_2.rst`` (cluster-e9 rebuilt from a clean checkout; lock check included)
   * - flat-10
     - flat timing in the release run rel-1.2
     - -3.2 (func, SS)
     - -3.2
     - +3.1 (FF)
     - --
     - --
     - --
     - ``release_1_2.rst`` (as flat-9: skew 85.4 ps SS, insertion 638.0 ps; 320.2 minutes for the whole run)
   * - cluster-r10
     - detailed route of cluster-g11 (copy of the build folder, stopped)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``clock_lift.rst`` (stopped in iteration 0 to rebuild both levels with the changes below; no result)
   * - slice-c7
     - clock tree
     - +36.33
     - 0
     - -12.17
     - --
     - --
     - --
     - ``clock_lift.rst`` (one load lifted above its delay buffer; 231.9 to 268.5 ps estimated, spread 36.7 ps)
   * - slice-r12
     - detailed route
     - +15.21 (global route)
     - 0
     - -3.58 (global route)
     - 0
     - 0
     - --
     - ``clock_lift.rst`` (225.0 to 267.5 ps extracted, spread 42.5 ps)
   * - slice-e6
     - routed repair
     - +30.20
     - 0
     - +5.53
     - --
     - --
     - --
     - ``clock_lift.rst`` (no swap needed)
   * - slice-s12
     - sign-off, SIGNOFF PASS, 29 checks
     - +31.3 (SS)
     - 0
     - +5.5 (FF)
     - --
     - 0 judged
     - 25,368 die
     - ``clock_lift.rst`` (lock check included)
   * - slice-s13
     - sign-off with ``--record``, SIGNOFF PASS
     - +31.3 (SS)
     - 0
     - +5.5 (FF)
     - --
     - 0 judged
     - --
     - ``clock_lift.rst`` (record renewed for slice-e6)
   * - cluster-p6
     - detailed placement
     - +11.79
     - 0
     - --
     - --
     - --
     - --
     - ``clock_lift.rst`` (credit register and its gate held beside the wl_credit pin)
   * - cluster-c19
     - clock tree
     - +9.63
     - --
     - +9.18
     - --
     - --
     - --
     - ``clock_lift.rst`` (spine target 676.1 ps; slice pins 454.7 ps on average, estimated)
   * - cluster-g13
     - global route
     - +9.33
     - 0
     - +10.63
     - 0
     - --
     - --
     - ``clock_lift.rst`` (3 hold buffers; M7 7.91% used)
   * - cluster-r11
     - detailed route
     - -99.67 (before the routed repair)
     - -228.8
     - +1.87
     - 0
     - 0
     - --
     - ``clock_lift.rst`` (lane nets 89 to 99% on M7; slice pins 341.3 to 353.4 ps extracted; 124.7 minutes, 26.1 GB)
   * - cluster-e10
     - routed repair (fails)
     - -68.4
     - -68.4
     - +4.27
     - --
     - --
     - --
     - ``clock_lift.rst`` (collection gate enable on M3 not mendable by swaps; slew 532 ps on one net)
   * - flat-11
     - flat timing
     - -68.4 (func, SS)
     - -68.4
     - +3.1 (FF)
     - --
     - --
     - --
     - ``clock_lift.rst`` (insertion 609.8 ps, skew 82.0 ps SS and 76.3 ps FF; wl_credit no longer a miss)
   * - cluster-s13
     - sign-off with ``--record`` (fails)
     - -68.4 (SS)
     - --
     - --
     - --
     - --
     - --
     - ``clock_lift.rst`` (electrical: slew 532.2 ps on 3 pins; slack: the gate enable of cluster-e10)
   * - eco-trials
     - routed repair trials (scratch)
     - +20.63 (held wires, before detour buffers)
     - 0
     - +3.09
     - --
     - 0 (router)
     - --
     - ``routed_eco.rst`` (a whole-database ECO route: 38.8 minutes and 27.9 GB for its first iteration, stopped; held wires: crash writing access points until they were cleared; one detoured net left at 327.2 ps)
   * - cluster-e11
     - routed repair with resizing and held-wire routing
     - +20.70
     - 0
     - +3.09
     - --
     - 0 (router)
     - 7,140.3 (41,538 cells)
     - ``routed_eco.rst`` (2 detour buffers, 4 repair buffers, 29 resizes; 36 nets routed again in 13.3 minutes; no slew or capacitance violation)
   * - flat-12
     - flat timing
     - +2.0 (func, SS)
     - 0
     - +3.1 (FF)
     - --
     - --
     - --
     - ``routed_eco.rst`` (insertion 609.8 ps, skew 81.8 ps SS and 76.3 ps FF; shift +36.6 ps; the step fails on insertion alone)
   * - cluster-s14
     - sign-off with ``--record`` (stopped)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``routed_eco.rst`` (stopped after 37 minutes: electrical and slack failed only on their stale pending rows)
   * - cluster-s15
     - sign-off with ``--record`` (fails)
     - +19.2 (SS)
     - --
     - +3.1 (FF)
     - --
     - 3 (M2.S.6, M3.S.6)
     - --
     - ``routed_eco.rst`` (27 checks passed; routing and DRC fail on three corner-spacing spots between a rerouted and a held net)
   * - cluster-e12
     - routed repair with the nets near the change free (not finished)
     - --
     - --
     - --
     - --
     - 6 after the router's sixth iteration (1,946 after its first)
     - --
     - ``routed_eco.rst`` section 6 (4,403 nets free, 37,869 held; first iteration 25 minutes; not finished)
   * - slice-r13
     - detailed route (slice RTL with the idle change)
     - +12.85 (global route)
     - 0
     - +6.03 (global route)
     - 0
     - 0
     - --
     - ``idle_rebuild.rst`` (from synthesis on a new machine; 122 minutes at six threads, peak 21.2 GB)
   * - slice-e7
     - routed repair
     - +20.89
     - 0
     - +7.35
     - --
     - --
     - 9,214.5 (63,483 cells)
     - ``idle_rebuild.rst`` (no swap needed)
   * - slice-s14
     - sign-off with ``--record``, SIGNOFF PASS, 28 checks
     - +27.6 (SS)
     - 0
     - +7.3 (FF)
     - --
     - 0 judged
     - 25,368 die
     - ``idle_rebuild.rst`` (bench of thirteen entries)
   * - slice-s15
     - sign-off with ``--record``, SIGNOFF PASS, 28 checks
     - +27.6 (SS)
     - 0
     - +7.3 (FF)
     - --
     - 0 judged
     - --
     - ``idle_rebuild.rst`` (bench of twelve entries, the idle-bit sequence in the idle run)
   * - cluster-c20
     - clock tree
     - +4.45
     - --
     - +8.73
     - --
     - --
     - --
     - ``idle_rebuild.rst``
   * - cluster-g14
     - global route
     - +9.87
     - 0
     - +8.29
     - 8 edges by one track (incremental route after repair)
     - --
     - --
     - ``idle_rebuild.rst`` (4 pins over the slew bound by the estimate, up to 680.1 ps)
   * - cluster-r12
     - detailed route (stopped)
     - --
     - --
     - --
     - --
     - 12,563 after the first iteration
     - --
     - ``idle_rebuild.rst`` (twelve threads; first iteration 47 minutes, 26.4 GB; stopped after 61 minutes)
   * - cluster-r13
     - detailed route
     - -55.82
     - -1,085
     - -0.45
     - --
     - 0
     - --
     - ``idle_rebuild.rst`` (twelve threads, 2 hours 25 minutes, 29.5 GB; before the routed repair)
   * - cluster-e13
     - routed repair
     - -42.21
     - -512.5
     - +0.16
     - --
     - 6 (router, after 64 iterations)
     - --
     - ``idle_rebuild.rst`` (a wire-length buffer of ``repair_design`` on the reset net to the core registers; each violation between a free and a held net)
   * - flat-13
     - flat timing
     - -42.2 (func, SS)
     - -526.8
     - +3.2 (SS), +3.1 (FF)
     - --
     - --
     - --
     - ``idle_rebuild.rst`` (on slice-e7 and cluster-e13; shift +74.9 ps; skew 86.5 ps SS, insertion 610.2 ps)
   * - cluster-e14
     - routed repair without the wire-length limit
     - +13.38
     - 0
     - +0.95
     - --
     - 4 (router, one spot)
     - --
     - ``idle_rebuild.rst`` section 4 (3 slew buffers, 27 resizes; the clone gate's nets timed without parasitics)
   * - flat-14
     - flat timing
     - -13.7 (func, SS)
     - -14.5
     - +3.2 (SS), +3.1 (FF)
     - --
     - --
     - --
     - ``idle_rebuild.rst`` section 4 (on slice-e7 and cluster-e14; slice 6 ``out_valid`` to the cloned clock gate, and ``s_axis_tdata[123]`` -0.8 ps; insertion 610.2 ps)
   * - markers-trial
     - rounds on the router's violations (scratch)
     - --
     - --
     - --
     - --
     - 6 to 0
     - --
     - ``idle_rebuild.rst`` section 5 (on cluster-e13's repaired database; about an hour at four threads)
   * - cluster-e15
     - routed repair with the renamed clone and a marker round
     - +13.38
     - 0
     - +0.95
     - --
     - 4 after the first route, 0 after one round
     - 41,457 cells
     - ``idle_rebuild.rst`` section 6 (the make run's first round stopped on DRT-0218; finished from its round database with commit 27cf082's guide procs)
   * - flat-15
     - flat timing
     - -0.8 (func, SS)
     - -0.8
     - +3.2 (SS), +3.1 (FF)
     - --
     - --
     - --
     - ``idle_rebuild.rst`` section 7 (on slice-e7 and cluster-e15; ``s_axis_tdata[123]`` only; shift +79.8 ps; skew 86.5 ps, insertion 610.2 ps)
   * - cluster-s16
     - sign-off with ``--record`` (fails)
     - +13.38 (SS)
     - 0
     - +0.98 (FF)
     - --
     - 55 corner spacing (routing check); DRC 48 (M2.S.6, M3.S.6)
     - 41,457 cells
     - ``idle_rebuild.rst`` section 8 (26 checks passed; fails clock-pin slew at TT on one leaf net, 66.0 ps, and corner spacing between rerouted and held nets; DRC on the same spots)
   * - leaf-trial
     - leaf buffer moved to its sinks (scratch)
     - --
     - --
     - +1.09 (FF)
     - --
     - 0 (router)
     - --
     - ``idle_rebuild.rst`` section 8 (on cluster-e15's ``eco.odb``; sinks 23.5 to 24.0 ps at SS, from 68.6)
   * - check-trial
     - the router's checker in boxes (scratch)
     - --
     - --
     - --
     - --
     - 58 in the free region
     - --
     - ``idle_rebuild.rst`` section 9 (on cluster-e15's ``eco.odb``; a 4 um gcell grid gives sign-off's corner-spacing spots, the routed grid adds end-of-line markers)
   * - round-trial
     - marker round with 0.1 um windows (scratch)
     - --
     - --
     - --
     - --
     - 48 to 2 (router)
     - --
     - ``idle_rebuild.rst`` section 9 (350 nets freed; the second round stopped on DRT-0218 with guides read from ``eco.odb``)
   * - cluster-e16
     - routed repair of commit 61ec870 (stopped)
     - --
     - --
     - --
     - --
     - 1,012 after the first iteration
     - --
     - ``idle_rebuild.rst`` section 9 (ended by the kernel for memory in its first route; leaf buffer moved, 18 input delay cells to SLVT)
   * - cluster-e17
     - routed repair of commit 5f5a864, carried on by the rounds of commit e582820
     - +14.28
     - 0
     - +3.08
     - --
     - router 0 after three rounds; 50 in the check after round 3
     - 41,457 cells
     - ``idle_rebuild.rst`` section 10 (round 1 stopped on DRT-0218 as the session's second route; rounds in sessions of their own clear the router's markers, and the check's corner-spacing markers move rather than fall, 54 to 50)
   * - flat-16
     - flat timing
     - +2.1 (func, SS)
     - 0
     - +3.2 (SS), +3.1 (FF)
     - --
     - --
     - --
     - ``idle_rebuild.rst`` section 11 (on slice-e7 and cluster-e17; every mode and corner passes; shift +80.2 ps; skew 86.6 ps, insertion 610.4 ps fails)
   * - cluster-s17
     - sign-off with ``--record`` (fails)
     - +14.28 (SS)
     - 0
     - +3.08 (FF)
     - --
     - 46 corner spacing (routing check); DRC 45 (M2.S.6, M3.S.6)
     - 41,457 cells
     - ``idle_rebuild.rst`` section 11 (26 checks passed; clock-pin slew at TT 53.1 ps, and ``clocks`` failed only on its stale pending row, passing without it in cluster-s17-clocks, a ``--only clocks`` run; routing and DRC open on the corner-spacing spots of the repair's rounds)
   * - incr-gcd
     - scratch trial of the incremental route
     - --
     - --
     - --
     - --
     - router 0; checker 0 (4 um grid)
     - 441 nets
     - ``incremental_repair.rst`` section 1 (the routed gcd design of OpenROAD-flow-scripts, outside the flow: the router's rip-up modes read off by trial; 26 nets without wire routed in 51 s)
   * - slice-r14
     - detailed routing
     - +12.85 (global route)
     - 0
     - +6.03
     - 0
     - 0
     - 63,483 cells
     - ``incremental_repair.rst`` section 2 (as slice-r13; 2 hours 0 minutes at six threads)
   * - slice-e8
     - routed repair
     - +20.89
     - 0
     - +7.35
     - --
     - --
     - 63,483 cells
     - ``incremental_repair.rst`` section 2 (as slice-e7)
   * - slice-s16
     - sign-off (``make signoff`` step)
     - +27.6 (SS)
     - 0
     - +7.3 (FF)
     - --
     - passed
     - 61,054 synthesized
     - ``incremental_repair.rst`` section 2 (SIGNOFF PASS, 29 checks; gatesim 24 of 24 with the bench's credit-returning link receiver)
   * - incr-slice
     - scratch trial of the incremental route on slice-r14
     - --
     - --
     - --
     - --
     - router 0; checker 26, the same 26 as on slice-r14
     - 74 nets without wire, 690 changed
     - ``incremental_repair.rst`` section 1 (108 minutes at four threads, peak 22.3 GB)
   * - cluster-c21
     - clock tree
     - +4.45
     - --
     - +8.73
     - --
     - --
     - --
     - ``incremental_repair.rst`` section 3 (as cluster-c20)
   * - cluster-g15
     - global route
     - +9.87
     - 0
     - +8.29
     - as cluster-g14
     - --
     - --
     - ``incremental_repair.rst`` section 3 (as cluster-g14)
   * - cluster-r14
     - detailed routing (ended)
     - --
     - --
     - --
     - --
     - 7,201 at 60% of the first iteration
     - --
     - ``incremental_repair.rst`` section 3 (ended by the out-of-memory killer beside the scratch trial incr-slice; ``make signoff`` passed 8 of 15 steps, the slice's)

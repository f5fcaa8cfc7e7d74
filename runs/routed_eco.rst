=====================================================================
Routed repair by resizing and held-wire routing (cluster-e11)
=====================================================================

The cluster built by the flow of commit 038e38a (cluster-e10) failed
sign-off on two items that flavour swaps cannot mend (``clock_lift.rst``
section 4): setup -68.4 ps at SS on the gate enable of slice 7's collection
middle stage, whose enable runs 500 um through five SLVT BUFx3 largely on
M3, and 532 ps of slew against 320 on one net that detailed routing had
detoured. The cluster's routed repair now goes on, after its swaps, with
resizing, buffering and a route of the touched nets alone
(``flow/scripts/cluster_eco_route.tcl``, run by ``cluster_eco.tcl`` in a
session of its own). The cluster was rebuilt by ``make`` from its repair
stage on cluster-r11's routed database, with the flow's six threads; every
earlier stage and the slice (slice-e6) are those of ``clock_lift.rst``.
Figures are at SS unless a corner is named.

1. Trials (scratch, on cluster-e10's repaired database)
=======================================================

* Resizing and an incremental route of the whole database, the recipe of
  a plain OpenROAD ECO: ``repair_design`` put five buffers on the detoured
  net, ``repair_timing`` resized 20 cells, and the session's own timing
  read +7.6 ps before routing. ``detailed_route`` then routed every net
  again: its first iteration alone took 38.8 minutes and 27.9 GB and left
  1,064 violations over M1 to M5, for 23 changed nets. It was stopped; a
  second run of the same kind in the flow was stopped during its first
  iteration, after 44 minutes.
* The five buffers of that trial were HB1xp67 delay cells: the stage now
  keeps delay cells and the weakest sizes out (``set_dont_use``), as
  synthesis does, and ``repair_design`` took BUFx2.
* Held wires: every routed net other than the ones to route was turned
  into a special net carrying its own shapes as special wires, its wire
  detached and its guides cleared, so that the router routes only the
  touched nets around fixed obstacles. The shapes are read out by
  ``flow/scripts/routed_wires.py`` (the Tcl interface of this OpenROAD has
  no wire path iterator); the patch rectangles, which the path iterator
  leaves out, are decoded from the wire's own records (62,670 of them).
  With the router's guides left on the held nets it stopped at once
  (DRT-0218). Without them it routed the 34 nets to zero violations in 11
  minutes, then crashed while writing its access points back to the
  database (signal 11 in ``dbITerm::setAccessPoint``). With
  ``-no_pin_access`` it crashed before routing. With the database's stored
  access points destroyed and the masters' pin access cleared first, it
  ran through, and the database timed from its own extraction read +20.63
  ps of setup and +3.09 ps of hold, with one pin left over the slew bound:
  327.2 ps at the D pin of ``u_spine/gen_collect[2].u_south/out_data[78]``,
  on a 2-pin net of 100 um between its ends whose routed wire carries
  44.5 fF. ``repair_design`` had not seen it: it estimates a routed net
  by its straight line.
* Hence the detour buffers: a net whose sinks see more than 300 ps by the
  extracted parasitics gets a BUFx4f (SLVT) halfway along the straight
  line from its driver to its worst sink, before the other repairs.

2. The routed repair of cluster-e11
===================================

From ``build/wdec_cluster/logs/eco_route.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before (cluster-e10's swaps, same extraction)
     - setup -68.38 ps, hold +3.09 ps; slew 533.5 ps at 2 pins, 326.7 ps at 1
   * - Detour buffers
     - 2 nets (``net23372`` 533.5 ps, ``net23227`` 326.7 ps)
   * - ``repair_design`` (slew and capacitance margin 10%, wire length 150 um)
     - 4 BUFx2 (LVT) in 4 nets
   * - ``repair_timing -setup`` (margin 15 ps, no cloning or pin swaps)
     - 29 resizes (19 up, 10 threshold), estimate +10.2 ps before routing
   * - Legalisation, every unchanged cell locked
     - 17 cells new, resized or moved (largest move 28.8 um), 36 nets to route
   * - Held wires
     - 42,242 nets with 907,976 shapes
   * - Detailed route of the 36 nets
     - 119, 1 and 0 violations in three iterations; 13.3 minutes, 14.8 GB
   * - After (its own extraction)
     - setup +20.70 ps, hold +3.09 ps, no slew or capacitance violation

The resized cells include the enable chain of section 1 of
``clock_lift.rst`` (``place14962`` to BUFx12f, ``place14963`` and
``place14964`` to BUFx6f, ``place14966`` to BUFx4f, the inverter ``_262_`` to
INVx5 and its launching register to SDFHx4, all SLVT). The whole repair
stage, swaps included, took 29 minutes, against 6 for the swaps alone.

3. Flat timing (flat-12)
========================

``make flat_timing`` on slice-e6 and cluster-e11:

::

   flat_timing: worst_slack_ps         2.0
   flat_timing: earliest_ps            528.0 u_spine/gen_collect[6].u_capture/out_data[27]$_DFF_P_/CLK
   flat_timing: latest_ps              609.8 u_slice6/u_row_pass/row_dr[20]$_DFFE_PP_/CLK
   flat_timing: skew_ps                81.8
   clock_targets: FAIL insertion 609.8 ps over 600

Setup passes at SS in func mode (+2.0 ps, the input ``s_axis_tvalid`` into
``u_spine/u_stream_ingress/entry_count[1]``) and in shift mode (+36.6 ps),
hold at FF in both (+3.1 ps). Skew is 81.8 ps at SS and 76.3 ps at FF
(100 allowed). Insertion stays 609.8 ps against 600: the step fails on it
alone, as flat-11 did.

4. Cluster sign-off (cluster-s14, cluster-s15)
==============================================

cluster-s14 (``signoff run signoff/wdec_cluster.toml -j 8 --record``) was
stopped after 37 minutes: every check that had ended passed, except
electrical and slack, which failed only because their pending rows no
longer had anything to hold ("nothing fails under the pending row ...:
remove the row"). The two rows were removed, and cluster-s15 ran the whole
sign-off again (116 minutes, beside the cluster's scan shift and idle
power):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   FAIL  routing      5 of 7 items passed, 5802 s
         fail rules/Corner_Spacing/M2: 1 ... u_spine/u_core_regs/_238_ and u_spine/u_core_regs/net10819 at 56.754 853.371 um
         fail rules/Corner_Spacing/M3: 2 ... net13082 and net2218 at 159.723 220.560 um,
              u_spine/gen_row[0].u_dispatch/_033_ and u_spine/north_reset_next at 137.511 552.750 um
   FAIL  drc          3 of 5 items passed, 6936 s
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (56.75, 853.37)
         fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (137.51, 552.75), (159.72, 220.56)
   SIGNOFF FAIL wdec_cluster (not signed off): 27 passed; failed: routing, drc

Setup is +19.2 ps at SS, hold +3.1 ps at FF, +4.5 ps at TT and +4.3 ps at
SS. The three spots are the same in both checks. In each, one net was
routed again by the repair (``net2218`` feeds the new buffer ``wire24138``,
``north_reset_next`` the resized ``north_reset`` register, and
``net10819`` is driven from the resized ``place10835``), and the other was
held as special wiring. The router kept its own spacing rules to the held
shapes (it ended with no violation) but not the corner spacing of the
LEF58 rules, which it keeps between regular wires: cluster-e10, routed
whole, had none. The run's figures in ``signoff.csv`` were put back to
those of cluster-s11, the last cluster that signed off.

5. Project checks on cluster-e11
================================

The floorplan check passed (9 of 9); the cell shares passed: 41,538
standard cells, hold buffers 7.14% of the standard-cell area (10% allowed),
SLVT 16.60% of the cells (28% allowed); ``make cluster_scan_shift`` passed
(17 chains, 91,844 flops, 53 minutes); ``make cluster_idle_power`` passed:
idle standard-cell power 5.54% of full load (spine 10.53%, each slice 5.08
to 5.10%; 15% allowed).

6. Nets near the change left to the router (cluster-e12, not finished)
=======================================================================

The held set now leaves out every net with a shape near the change, so
that the router moves those nets as regular wires and keeps every rule to
them (``routed_wires.py`` takes a file of windows). A first version used
the guides of the nets to route and the changed cells, widened by 2 um on
every layer: it freed 16,475 of the 42,242 routed nets, and the router had
done a tenth of its first iteration after 12 minutes (scratch, stopped).
The version in the flow takes each guide on its own layer, widened by
0.2 um (a via counts on its bottom and top layers), and the changed cells
on M1 to M3 widened by 2 um: 623 windows, 4,403 nets free, 37,869 held.
Rebuilt by ``make`` from the repair stage as cluster-e12, its detailed
route took 25 minutes for its first iteration and ended it with 1,946
violations, against 119 with every other net held; later iterations left
1,322, 1,317, 23, 7 and 6 (about 55 minutes in all by then). The run had
not ended when this record was written, so whether the three spots are gone, and
what the stage costs, are not known. Its sign-off was not run in this
pass.

7. Not run or not read
======================

* The held-wire route checks violations only where it routes, and not the
  LEF58 corner spacing to held wires (section 4); the whole layout is
  judged by sign-off's DRC and routing checks.
* ``make handoff`` and the pin orders were not run again; the ECO moves no
  pin.
* Flat insertion stays 609.8 ps. The trunk to the slice pins (341.5 to
  353.6 ps) is a chain of BUFx16f about 150 um apart on M7, near the best
  repeater spacing for the M7 resistance that the extraction gives (12.35
  ohm/um, one width for the layer, so the lanes' wide wire counts at
  minimum width). The slice's clock buffers are all SLVT already. No
  change for it was built in this pass.

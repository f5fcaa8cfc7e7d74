=====================================================================
Clock lanes pass: the trunk in M7 lanes, the south strip's trunk
=====================================================================

cluster-s9 failed hold at FF by 35.4 ps and flat-7 read 745.2 ps of
insertion against 600 (``clock_closure.rst``, sections 5 and 6). This
pass finds why the south strip's groups came late, puts the trunk in
lanes of M7 between the supply straps, and rebuilds the cluster on them.
Every figure is at SS unless a corner is named. Scratch runs ran the
flow's scripts, or the probe named, on a copy of a database and were not
kept.

1. Why the south strip came late (cluster-c14 against cluster-r8)
=================================================================

``scripts/clock_trunk_report.tcl`` read the trunk nets of cluster-c14's
tree-stage database once with the tree stage's own placement estimate (the
fitted values of ``cluster_rc.tcl``, clock wires at the M5 values) and once
routed and extracted (cluster-r8). Wire delay of the worst sink of each
net, ps:

::

   net                            estimate   routed   routed layers (um)
   slice_clk_root_clk                 45.5     52.9   M4 82, M5 162
   spine_clk_strip_trunk1_clk         39.9     64.1   M4 152
   spine_clk_strip_trunk2_clk         40.8     58.5   M4 154
   spine_clk_strip_trunk3_clk         40.2     48.5   M6 150
   spine_clk_strip_trunk4_clk         41.3     62.5   M6 145
   spine_clk_strip_trunk5_clk         10.4     19.1   M4 74
   slice_clk_trunk_1_clk              40.2     43.4   M5 149
   slice_clk_trunk_2_clk              40.0     31.6   M5 149
   slice_clk_trunk_3_clk              24.6     31.9   M5 209
   slice_clk_north_1_clk              21.7     39.7   M5 104
   slice_clk_north_2_clk              24.5     28.2   M5 209

The strip's five trunk rungs stood 75 um either side of the spine's middle,
so each hop was a 150 um horizontal wire in the strip, which the router put
on minimum-width M4 or M6 among the strip's own wires. Those hops took 80 ps
more wire delay than estimated, the H-tree's vertical M5 hops about as much
as estimated. By group (``scripts/clock_groups_report.tcl``, routed mean
minus estimated mean), the 21 strip groups came 64.3 to 75.9 ps late and
every other group and slice pin -17.8 to +20.1 ps. The strip's error is one
offset shared by the whole strip, which the routed repair's flavour swaps
could not take back (cluster-e7).

2. The strip's trunk made vertical (cluster-c15)
================================================

The strip's trunk rungs were moved to run up the spine beside the H-tree's
trunk and back (heights 150, 300, 150, 0 and 75 um above the strip), so
that their hops are vertical wires of the kind that the estimate matched.
The tree stage (cluster-c15) ended at +11.0 ps of setup and +7.9 ps of hold
on its estimate, with the slice pins at 471.8 to 473.8 ps and a flat
estimate of 662.8 to 718.8 ps. The run was stopped during its global-route
repair in favour of the lanes below, which keep this change, so it has no
routed result.

3. The H-tree in an M7 lane (lane probe, cluster-g9)
====================================================

Over the spine the M7 supply straps stand in VDD/VSS pairs 5.4 um apart,
and the gap between the pair west of the spine's middle and the pair east
of it runs from x = 144.30 to 148.07 um, the whole core height, with no
supply in it. The probe placed the H-tree's buffers on the gap's centre
line (x = 146.18 um) on cluster-c14's placed database, removed every other
signal net, set the wide M7 rule on the trunk nets, replaced their guides
by M7 in the lane's gcell column with a stack at each pin, and routed them
(17 nets, 0 violations), then extracted them with the flow's extraction
(the rules that sign-off uses) and read them with the trunk report. The
probe script is not part of the flow and was not kept in the repository;
its steps are those of ``lane_guides`` in ``flow/scripts/clock_trunk.tcl``.

::

   net                            cell_ps  wire_ps  layers (um)
   slice_clk_root_clk                23.3     19.3  M7 149
   slice_clk_trunk_1_clk             28.5     19.5  M7 150
   slice_clk_trunk_2_clk             27.3     22.5  M7 150
   slice_clk_trunk_3_clk             32.6     13.1  M7 210
   slice_clk_north_1_clk             26.5     11.1  M7 105
   slice_clk_north_2_clk             28.6     13.2  M7 209
   slice_clk_north_north_1_clk       23.7      0.2  (beside the leaf)
   slice_clk_north_north_leaf_clk    18.6      2.3  M4 31

The slice pins read 318.0 to 323.6 ps, against 457.3 to 479.2 ps on
cluster-r8, a 150 um hop 11 to 23 ps of wire against 31 to 64. With
repeaters every 225 or 300 um instead of 150 (two trunk hops instead of
three) the pins read 319.9 to 322.7 ps: longer hops gave back in wire what
fewer stages saved. Two things limit what the probe shows:

* No other net was routed, so the lane wires had no neighbours but the
  supply straps 1.4 um away. In the flow the lanes are kept free of other
  M7 wires, but M6 wires cross under them.
* The extraction rules hold one width for M7 (0.032 um), and the extracted
  resistance of the 0.16 um lane wire was that of a minimum-width one
  (1,840 ohm over 149 um, 12.35 ohm/um). Sign-off extracts with the same
  rules, so what the lane gains in its eyes comes from M7 and from the
  lane's free space, not from the width.

Each row leaf had a repeater standing beside it with 0.2 ps of wire between
them, 24 ps of cell delay for nothing. The flow now lets a row's leaf take
its branch net directly.

4. Global routing with the lanes reserved (cluster-g10)
=======================================================

The flow's tree stage with the lanes (H-tree at x = 146.18 um, the strip's
trunk rungs in the next gap west, x = 140.78 um) and its global-route stage
with the lanes reserved, on cluster-c14's placed database, in scratch. The
tree stage read the slice pins at 470.9 to 473.4 ps and the flat estimate
at 662.0 to 718.4 ps: it still estimates the lane nets with the M5 clock
values. In a scratch session on the tree of cluster-c15, each lane net was
modelled instead as a straight M7 wire with the probe's extracted values
(12.35 ohm/um, 0.1255 fF/um, 100 ohm a pin) and read as SPEF: the slice pins
came 144.5 ps earlier and the strip ladder's first rung 135.7 ps earlier
than with the M5 estimate, so the error is mostly shared (9 ps between the
two). That session also showed that a SPEF naming only some nets drops the
estimate of every other net, so the model is not in the flow. Global routing with M7 taken from every other net in the two
lanes' gcell columns ended with no overflow after its extra iterations
(M7 7.5% used), and the repair's first reading was -16.5 ps of setup and
-10.7 ps of hold. The run was stopped there, and the flow was run with the
lanes from the tree stage (section 5).

5. The cluster with the lanes (cluster-c16, cluster-r9, cluster-e8)
===================================================================

``make cluster_gds`` (six threads) from the tree stage, on slice-e5's
views, with both lanes, the strip's vertical trunk and the row leaves on
their branch nets.

* Tree stage (cluster-c16): +11.5 ps of setup and +9.4 ps of hold on its
  estimate; slice pins 458.9 to 465.3 ps, spine flops 648.1 to 712.6 ps
  (flat estimate 64.6 ps), all with the lane nets estimated as M5.
* Global route: no overflow after the extra iterations (M7 7.3% used);
  after its repair (350 buffers by the design repair, 9 hold buffers)
  +14.9 ps of setup and +10.1 ps of hold.
* Detailed route: 0 violations after 8 iterations, 93.6 minutes, peak
  25.7 GB (cluster-r8: about 95 minutes, 23.3 GB). Routed and extracted,
  the flow's two-corner view read -95.4 ps of setup and -16.6 ps of hold
  (TNS -2,296.2 ps), against -105.4 and -45.4 on cluster-r8.

Trunk read stage by stage from the routed database and its extraction
(``scripts/clock_trunk_report.tcl``, layers from the guides):

::

   net                            cell_ps  wire_ps  layers (um)
   slice_clk_root_clk                23.4     34.9  M6 9, M7 162
   slice_clk_trunk_1_clk             31.9     29.4  M7 150
   slice_clk_trunk_2_clk             30.4     26.6  M7 150
   slice_clk_trunk_3_clk             34.5     18.6  M7 210
   slice_clk_south_1_clk             27.1     14.9  M7 105
   slice_clk_north_1_clk             28.6     13.9  M7 105
   slice_clk_south_2_clk             30.7     34.8  M6 31, M7 214
   slice_clk_north_2_clk             30.4     26.8  M6 46, M7 218
   row leaves (4)               29.2-31.1  2.2-2.6  M4 31
   spine_clk_strip_trunk1 to 5  24.5-33.3 11.2-26.1  M7 77 to 152

The slice pins read 360.4 to 375.7 ps (15.3 ps apart), against 457.3 to
479.2 ps on cluster-r8, 97 to 104 ps earlier. Against the lane probe the
hops took 26 to 35 ps of wire instead of 11 to 23 (the lanes are free of
other M7 wires, but M6 wires cross under them), and the row leaves 29 to 31
ps instead of 19: each leaf now hangs 104 um from its branch buffer on a net
that also drives two ladder rungs, and its input slew rose accordingly. The
specification's 290 ps is missed by 86 ps.

Each group read at the tree stage (estimate) and routed (extraction) with
``scripts/clock_groups_report.tcl``: routed minus estimated, the groups and
slice pins moved by -122.0 to -82.9 ps, mean -98.4 ps, a spread of 39.1 ps
against 93.7 on cluster-r8. The shared part is the lane nets' estimate; the
strip's groups now lie inside the spread with the rest. Routed, the spine
groups read 533.8 to 619.5 ps.

Routed repair (cluster-e8): 27 clock buffers and 3 signal drivers to SLVT
(the slew of 326.3 ps at ``place13183/A`` fell under 320), 32 groups moved
by 300 flavour swaps, 66 cells to SLVT for setup, ending at +7.07 ps of
setup and -5.36 ps of hold: one scan hop (``gen_collect[2].u_middle``
QN to ``gen_collect[2].u_capture`` SI) with 700 ps of setup to spare and no
buffer to slow. The repair now also gives the launching register of a path
still short of hold the next slower flavour where its setup allows it, as
the slice's repair does, with the registers collected before any swap
(``slower_hold_starts`` in ``flow/scripts/cluster_eco.tcl``; the slice's own
procedure read its paths after a swap and crashed the timer here). Seven
registers took it, and a fresh session on the repaired database and its
extraction read +7.07 ps of setup and +3.15 ps of hold with no slew or
capacitance violation (the repair session's own closing report read
-868 ps of setup after the register swaps, which the fresh session did not
repeat).

6. Sign-off and flat timing of the lane build
=============================================

``signoff run signoff/wdec_cluster.toml -j 8`` on cluster-e8 (cluster-s10,
not recorded) passed every check that it reached, lock to lvs (26 checks),
except two that failed only because their pending rows (slack and
electrical, written for cluster-s9) had nothing left to fail under; it was
stopped during its DRC step, once the repair below had made a new layout.
The rows were removed.

``make flat_timing`` on cluster-e8 and slice-e5 (flat-8):

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-7 (cluster-e7)
     - flat-8 (cluster-e8)
   * - func setup (SS) / hold (FF)
     - +1.2 / -35.4 ps
     - -7.8 ps (one endpoint) / +3.1 ps
   * - shift setup (SS) / hold (FF)
     - --
     - +30.4 / +3.1 ps
   * - skew, SS / FF
     - 74.8 / 77.0 ps
     - 85.4 / 83.0 ps
   * - insertion, SS
     - 745.2 ps
     - 638.0 ps, at ``u_slice2/u_col_pass``

The skew target is met at both corners and the hold miss is gone. The
insertion fell by 107.2 ps and still misses 600 by 38.0 ps. The one setup
miss is an input path, ``wl_credit`` into the link control's credit
register: the input budget counts from the mean register arrival, which in
the cluster's own timing (the slice as its timing model) is a spine
register at 577.2 ps, and in flat timing a slice register at 603.5 ps. The
slice's registers sit about 26 ps after the spine's because the tree stage
aims the spine's groups at the slice pin plus the middle of the slice
model's clock tree path (191.0 to 245.0 ps), while the routed slice's
registers read 225.2 to 273.1 ps after the pin (slice-r11). The same input
path has +18.5 ps of setup in the cluster's own timing.

The routed repair now moves a group without port registers that captures
an input path with less than 35 ps of setup later by one flavour level at a
time, while no path of the block drops below zero (``later_input_captures``
in ``flow/scripts/cluster_eco.tcl``). On the second repair (cluster-e9, the
same routed database) it moved the credit register's group once, from
16.5 to 21.0 ps of setup at the repair's reading, and no further level kept
every other path met; the repair otherwise ended as cluster-e8 (+7.07 ps of
setup, +3.15 ps of hold). flat-9 on cluster-e9 reads -3.2 ps of setup on
the same path, everything else as flat-8.

7. Sign-off run cluster-s11
===========================

``signoff run signoff/wdec_cluster.toml -j 8 --record`` on cluster-e9 ended
SIGNOFF PASS with 29 checks (not applicable: frozen, antenna, rebuilt,
faults, record): electrical (worst slew 314.9 ps at SS against 320), slack
(setup +7.07 ps at SS; hold +4.98 ps at SS, +3.85 ps at TT, +3.15 ps at FF),
clocks (port registers within 45.45 ps of the mean at every corner), lvs,
ir (1.83% on VDD, 1.86% on VSS), routing and drc. Its figures renewed
``runs/signoff.csv``. The run took 96 minutes at eight jobs, beside
``make flat_timing``, the cluster's scan shift and its idle power run.

8. What limits the trunk now
============================

On the north row's path the routed trunk (cluster-r9) spends about 210 ps
in seven BUFx16f stages and the row leaf, and about 153 ps in wire over
about 760 um. The budget's 290 ps would leave 80 ps of wire with the same
stages, about 0.1 ps/um, which the lane probe did not reach even without
neighbours (about 0.13 ps/um of wire); longer hops with fewer stages gave
the same total there. Since sign-off's extraction gives the wide wire the
resistance of a minimum-width one, what is left to gain lies in the stages
(the leaf's input slew, a larger final driver) and in the slice, whose
own 225.2 to 273.1 ps is within its 290. The flat insertion is the sum:
the latest sink is a slice register at 638.0 ps.

9. Not checked
==============

* The tree stage still estimates the lane nets with the M5 clock values;
  a model of the lane wire in the estimate was tried only in a scratch
  session (it moved the groups against each other by 9 ps) and is not in
  the flow.
* The tree stage's target for the spine's groups was not moved to the
  routed slice's register arrivals; that needs a cluster build from the
  tree stage.
* The lane probe's script was a scratch copy of the flow's steps and is not
  in the repository.
* A clean-checkout ``make signoff`` of these layouts was not run.

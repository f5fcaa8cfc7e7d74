=====================================================================
Clock columns pass: the lane nets' wires, a column each, the spine aim
=====================================================================

The lane build (``clock_lanes.rst``) brought the slice pins to 360.4 to
375.7 ps at SS (cluster-r9) against the lane probe's 318.0 to 323.6 ps and
the budget's 290, and flat timing (flat-9) read 638.0 ps of insertion
against 600 and -3.2 ps of setup on one input path. This pass reads the
routed lane nets' wires, gives each lane net a gcell column of its own,
aims the spine at the routed slice's mean register, and tries inverters in
the trunk. Every figure is at SS unless a corner is named. Runs named
cluster-c17 and later ran the flow's stages on a copy of the build folder
(the layouts of record stayed those of cluster-e9); scratch probes are
named as such and were not kept.

1. The lane nets' wires (cluster-r9)
====================================

The trunk report (``scripts/clock_trunk_report.tcl``) gives the layers of
the global-route guides, which put every lane net on M7. The wires that
detailed routing drew were read from cluster-e9's final DEF with
``scripts/lane_wires.py`` (new): routed length by layer, vias, and the share
on M7.

::

   net                            M7_um  M7_share  vias  other layers (um)
   slice_clk_root_clk             155.1     92.7%    18  M4 0.8 M5 5.1 M6 5.8
   slice_clk_trunk_1_clk          114.1     73.9%    62  M3 0.6 M4 2.6 M5 34.1 M6 3.1
   slice_clk_trunk_2_clk          135.5     89.9%    31  M3 0.7 M4 0.5 M5 12.3 M6 1.6
   slice_clk_trunk_3_clk          207.3     98.5%    12  M4 0.6 M6 1.9
   slice_clk_south_1_clk          101.0     95.7%    16  M5 2.8 M6 1.4
   slice_clk_south_2_clk          134.6     58.2%    83  M2 2.1 M3 5.5 M4 3.5 M5 69.8 M6 15.6
   slice_clk_north_1_clk          102.6     98.3%     8  M3 0.7 M4 0.6
   slice_clk_north_2_clk          204.7     84.8%    62  M2 2.8 M3 3.4 M4 1.8 M5 6.2 M6 22.6
   spine_clk_strip_trunk1_clk     150.0     99.5%     9
   spine_clk_strip_trunk2_clk     150.2     99.2%     8  M4 0.5 M6 0.6
   spine_clk_strip_trunk3_clk     146.4     94.5%    26  M4 1.5 M5 3.2 M6 3.6
   spine_clk_strip_trunk4_clk      65.5     78.0%    39  M4 0.7 M5 9.3 M6 7.9
   spine_clk_strip_trunk5_clk      48.1     58.3%    42  M3 4.6 M4 2.2 M5 22.3 M6 5.4

The nets that left their lane are the ones that overlap another lane net's
span. Every H-tree net had its guide in the same gcell column (145.92 to
146.49 um), which is 0.57 um wide and takes two wires of the wide rule at
most; between 240 and 343 um three nets (``trunk_1``, ``south_1``,
``south_2``) shared it, and two signal nets had M7 pieces in it as well
(global routing had reserved only 145.92 to 146.72 um). The detailed router
then took ``trunk_1``'s hop between 246 and 298 um through M4 to M7 in
dozens of jogs: its extraction holds one resistor of 1,196 ohm near the
driver, 2,976 ohm in all against 1,850 for 150 um of M7, and the hop took
29.4 ps of wire against 19.5 ps in the lane probe. ``south_2_clk``, which
spans 136 to 343 um beside ``trunk_1`` and ``south_1``, kept only 58% on
M7 and took 34.7 ps of wire. The strip lane's three rungs that overlap
between 12 and 88 um (``trunk3`` to ``trunk5``) show the same: ``trunk4``
and ``trunk5`` kept 78% and 58% on M7.

``lane_wires.py`` fails when no net matches its pattern, when a matched net
has no routed wire, or when its input has no units (tried on cluster-e9's
DEF with a pattern that matches nothing, and on a text file: both exited
with an error).

2. A gcell column for each lane net (cluster-c17, cluster-g11)
==============================================================

``flow/scripts/clock_trunk.tcl`` now reserves M7 over the whole supply gap
of each lane for global routing (144.30 to 148.07 um and 138.90 to 142.67
um), and after global routing gives each lane net a column of its own
inside the gap: nets are taken from the lowest span up, and each takes the
column nearest the gap's middle whose nets' spans, widened by one gcell row,
it does not overlap. Its M7 guide lies in that column, with the stack at
each pin and an M6 jog from the pin's gcell to the column as before. The
assignment on cluster-g11:

::

   slice_clk_root_clk          145.92-146.49 um    2.3-163.0 um
   slice_clk_trunk_1_clk       146.49-147.06 um  149.9-299.2 um
   slice_clk_trunk_2_clk       144.78-145.35 um  298.7-447.4 um
   slice_clk_trunk_3_clk       146.49-147.06 um  343.1-551.2 um
   slice_clk_south_1_clk       145.92-146.49 um  239.4-343.7 um
   slice_clk_south_2_clk       145.35-145.92 um  135.7-344.3 um
   slice_clk_north_1_clk       145.92-146.49 um  550.6-654.4 um
   slice_clk_north_2_clk       145.35-145.92 um  550.6-758.7 um
   spine_clk_strip_trunk1_clk  140.79-141.36 um  162.4-313.5 um
   spine_clk_strip_trunk2_clk  139.65-140.22 um  162.4-313.5 um
   spine_clk_strip_trunk3_clk  140.22-140.79 um   12.5-163.0 um
   spine_clk_strip_trunk4_clk  140.79-141.36 um   12.5-88.3 um
   spine_clk_strip_trunk5_clk  139.65-140.22 um   12.5-88.3 um

The tree stage (cluster-c17, with the spine's aim of section 3) ended at
+9.95 ps of setup and +8.66 ps of hold on its estimate (cluster-c16: +11.5
and +9.4), with the slice pins at 458.1 to 459.6 ps and the flat estimate
at 60.1 ps, all with the lane nets still estimated as M5. Global routing
(cluster-g11) ended with no overflow (M7 7.90% used, against 7.33% on
cluster-r9), and its repair at +17.01 ps of setup and +7.26 ps of hold
with 10 hold buffers (cluster-r9: +14.9 and +10.1 ps, 9 buffers). The
stage's hold repair took about 50 minutes, single-threaded, beside the
release run.

3. The spine's aim (slice_clock.tcl)
====================================

Flat timing's input budgets count from the register nearest the mean
clock arrival at both corners. On flat-9 that was a slice register,
``u_slice2/u_bitbuf/next_word[36]``, at 603.5 ps: slice 2's pin (375.9 ps,
the latest slice pin) plus 227.6 ps. In the cluster's own timing the
reference register is a spine register at 577.2 ps (both late arrivals
from the path report of ``wl_credit``).

``flow/scripts/slice_clock.tcl`` (new, ``make`` runs it after the slice's
views) reads the routed slice with its slow-corner extraction and writes
the mean register arrival after the slice pin for clock pin slews of 0 to
120 ps (``build/wdec_slice/views/wdec_slice_clock.txt``). On slice-e5:

::

   slew_ps  mean_ps  min_ps  max_ps  registers
         0   217.57  195.36  238.72  10054
        20   222.30  200.10  243.45  10054
        40   226.00  203.83  247.14  10054
        60   228.42  206.25  249.56  10054
        80   230.80  208.59  251.95  10054
       100   232.27  210.02  253.42  10054
       120   233.73  211.45  254.88  10054

With an ideal edge the mean equals the middle of the timing model's clock
tree paths (218.0 ps), which the tree stage aimed at. The routed trunk
brings about 21 ps of slew to the slice pins (flat-9's path report), where
the table's mean is 4.9 ps later. The tree stage now aims the spine's
groups at each slice pin's arrival plus the table's mean at that pin's
slew, which on cluster-c17 was 676.8 ps against 672.4 ps with the model's
middle: 4.4 ps of the 26.3 ps. The rest was not decomposed: the two
reference registers' arrivals above are late arrivals of path reports,
with the 5% derate, while sign-off's mean takes each register midway
between its early and late arrival (538.0 ps at SS on cluster-s11), and
the reference is the register nearest the mean at both corners at once,
not at SS alone. The flat input path is therefore not expected to gain
more than a few ps from the aim alone.

4. Routing the columns beside the release run (cluster-g12, stopped)
====================================================================

A scratch probe routed cluster-g11's lane nets with the 13,962 nets whose
guides come within 138.5 to 148.5 um (every other signal net removed, clock
nets kept) to read the lane nets' wires before a whole detailed route. It
was stopped in its first optimisation iteration (10,296 violations after
iteration 0): at 20.6 GB it left the machine with 0.4 GB beside the release
run's slice sign-off, bench builds and cluster routing, and the release run
came first. It has no result.

5. Inverters in the trunk (cluster-c18, dropped)
================================================

A chain of the cells with a distributed RC line per hop, timed alone at SS
with the extraction's M7 resistance (12.35 ohm/um) and 0.155 fF/um, gave
285.8 ps for seven BUFx16f stages 131.5 um apart over 789 um (the length
from the core_clk pin to a slice pin) and 253.6 ps for nine INVx13 stages
98.6 um apart; at 0.125 fF/um 261.0 and 230.7 ps, at 0.20 fF/um 323.4 and
290.5 ps. The tree stage was run with INVx13 repeaters from the root to the
row nets, about 90 um apart (eight inverters to every row net and six to
the south strip's ladder, both even, checked by the stage), and BUFx16f row
leaves. The slice pins came at 511.0 to 513.8 ps on the stage's estimate,
against 458.1 to 459.6 ps with the buffers (cluster-c17). With every clock
net estimated at the extracted M7 values instead (a scratch session on both
tree-stage databases), the rising edge reached the slice pins at 374.0 to
376.0 ps with inverters and 341.4 to 342.6 ps with buffers. The chain had
no forks: each H-tree net drives two branches or two leaves and ladder
rungs, and INVx13's input, a full-size gate where BUFx16f has a small first
stage, loads each hop's far end. The change was dropped before global
routing.

6. Not run
==========

* No detailed route of the columns (section 4), so no routed slice pin
  arrivals, extraction or flat timing on them.
* The tree stage still estimates the lane nets with the M5 values; with the
  M7 values the buffer tree's slice pins read 341.4 to 342.6 ps at the tree
  stage against 458.1 to 459.6 ps with the M5 values (section 5's scratch
  session), about the 100 ps of shared error seen before.

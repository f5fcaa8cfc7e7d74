=====================================================
Fifth pass: Icarus fix, slice rebuilt, routed repair
=====================================================

1. RTL change after freeze
==========================

The four-state reset simulation (``scripts/xcheck.sh``) no longer built in
Icarus 13 with the frozen RTL: the column pass read a variable bit of a
variable element of a packed array (``magnitude[a][b]``, ``mantissa[a][0]``),
which Icarus does not elaborate. Commit 954873a takes the same bits as
``1'(magnitude[a] >> b)`` and ``1'(mantissa[a])``. The simulation then passes,
and CI in a fresh clone of that commit passed all ten steps. The synthesized
slice netlist is not byte-identical to the one before (it grew by 927 lines
of wire declarations), so the slice was laid out again.

2. Slice run slice-r8
=====================

The flow of slice-r7 on the new netlist, 6 threads. Global routing ended with
no overflow; the flow's timing there read +8.5 ps of setup and -26.1 ps of
hold (the flow's inputs are timed 30 ps early, see ``slice_fourth_pass.rst``).
Detailed routing took 37 minutes (peak 23.1 GB) and ended with no violation:

::

   iterations  0-7   19811  2834  2184  57  11  10  10  0

3. Timing from extracted parasitics
===================================

Timing read in the same OpenROAD session straight after ``extract_parasitics``
is far more optimistic than timing from the SPEF that the same extraction
writes. On slice-r7's layout (slice-s3):

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - same session
     - written SPEF read back
     - sign-off (slice-s3)
   * - Setup slack
     - +110.0 ps
     - +27.1 ps
     - +27.1 ps
   * - Clock at ``u_ingress/port_data[0]``
     - 353.4 ps
     - 446.1 ps
     - --
   * - Clock-pin slew at ``u_ingress/bank_seed[193]``
     - 59.0 ps
     - 87.6 ps
     - 87.6 ps (SS)

The slice's timing views were written in the first way, so the cluster was
balanced to a slice about 90 ps earlier than the routed one. This explains a
part of flat-3's skew (263.9 ps) and of its hold misses. The views now read
the written SPEF (``flow/scripts/parasitics.tcl``); the cluster has not been
rebuilt on them yet.

4. Routed repair slice-e1
=========================

A repair stage (``flow/scripts/eco.tcl``) now sits between routing and fill.
It times the routed layout from the written SPEF with inputs 8 ps early
(``constraints/wdec_slice_eco.sdc``) and changes only threshold flavours,
which keep footprints and pins, so the routing stays. On slice-r8:

.. list-table::
   :header-rows: 1

   * - Figure (flow constraints of the repair)
     - before
     - after
   * - Setup at the slow corner
     - -9.6 ps
     - +10.9 ps
   * - Hold at the fast corner (inputs 8 ps early)
     - -8.5 ps
     - -8.5 ps
   * - Port registers against the mean register arrival (slow)
     - -6.3 ps
     - --
   * - Worst clock-pin slew at the slow corner
     - 135.0 ps (flops)
     - 130.0 ps (an SRAM clock pin)

Ten clock buffers took SLVT, eight cells on the one failing setup path took
SLVT, and 55 input-path buffers took RVT. The first version of the stage
inserted and resized cells (hold buffers, larger leaf drivers) and rerouted
the changed nets. Its incremental detailed route started over on every net
of the slice, with over a million violations in its first pass, and was
stopped; the flavour-only stage replaced it.

5. Sign-off run slice-s4 (stopped) and the second repair slice-e2
=================================================================

slice-s4, the sign-off run of slice-e1, was stopped after 20 of its checks,
once two of them had failed on the layout itself:

- routing: 13,703 minimum-area markers on M2, 890 on M3, 881 on M4 and 5,960
  corner-spacing markers, where the router had ended with none;
- lvs: six M2 shapes of the database missing from the GDS, each where
  KLayout's DEF reader warned that it joined a path with short-edged end
  segments.

Both came from the repair stage: the extraction rewrites the wires of the
database it reads, and the stage wrote that database out. The router's
minimum-area patches and short end segments were lost. The extraction now
runs in a session of its own on the routed database file
(``flow/scripts/extract_spef.tcl``), and the repair session reads its SPEF.
The figures that slice-s4 did produce: setup met at every corner, hold
-5.0 ps at FF on 4 endpoints (``rst_n`` into its first register), clock-pin
slew and slew within their limits, IR, power, equivalence and RTL comparison
passing.

slice-e2 is the repair with that change and with ``rst_n`` among the input
paths. On the same SPEF it reads setup +10.9 ps and hold -6.2 ps (inputs 8 ps
early) at the flow's corners; 56 input-path buffers took RVT. Its GDS stream
gave no joined-path warning.

6. Sign-off run slice-s5
========================

The whole sign-off run of slice-e2 (``signoff run signoff/wdec_slice.toml -j 8
--record``, 14 minutes) passed 24 checks, routing, LVS, DRC and gate-level
simulation (24 of 24) among them. Its verdict was SIGNOFF FAIL only because
the pending list still held the clock and slew rows of slice-s3, which no
longer fail; they were removed. A run of clocks, electrical and slack alone
with the new list (``--only clocks,electrical,slack``) passed the first two
and left slack open on the hold row. The one miss on the layout is hold at
FF.

.. list-table::
   :header-rows: 1

   * - Item
     - slice-s3
     - slice-s5
   * - Setup at SS
     - +27.1 ps
     - +10.9 ps
   * - Hold at FF
     - -10.0 ps (65 endpoints)
     - -2.7 ps (4, ``rst_n`` into the reset register)
   * - Clock-pin slew at TT (limit 60 ps)
     - 63.6 ps
     - 58.2 ps
   * - Slew (limit 320 ps)
     - 326 ps at FF
     - within the limit
   * - Port-register skew
     - 25.7 ps
     - 13.0 ps
   * - Static drop
     - 0.279%
     - 0.303%
   * - Power, workload at TT
     - 79.1 mW
     - 79.1 mW
   * - Cells, cell area
     - 64,616, 9,263 um2
     - 65,073, 9,309 um2

The cluster was not rebuilt on this slice in this pass: cluster-s4 and flat-3
stand for the previous slice layout.

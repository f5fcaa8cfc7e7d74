====================================
Flat timing of the routed cluster
====================================

The routed cluster (cluster-r1) and the routed slice (slice-r3) were timed
flat in sta by ``scripts/flat_timing.tcl`` (run flat-1): both final
netlists, the cluster's parasitics and the slice's parasitics read under each
of the eight instance paths, from the flow's own extraction, one mode and one
corner a session.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Worst slack (ps)
     - TNS (ps)
     - Failing endpoints
   * - func, slow
     - setup
     - -270.0
     - -21,876.9
     - 466
   * - func, fast
     - hold
     - -38.2
     - -6,929.6
     - 537
   * - shift, slow
     - setup
     - +82.7
     - 0
     - 0
   * - shift, fast
     - hold
     - -53.2
     - -970.9
     - 34

The worst setup path runs from ``core_rst_n`` into the first stage of its
synchronizer in the APB domain, under its 909 ps bound. Over all 91,799
core_clk register and SRAM clock pins at the slow corner the earliest arrival
is 803.5 ps (a spine feeder register) and the latest 1,130.1 ps (an SRAM
clock pin in slice 2), so flat skew is 326.7 ps against 100 and insertion
delay 1,130.1 ps against 600; ``scripts/clock_targets.py`` fails on both.
The tree estimate from the slice views (cluster-c5) had put these at 126 and
856 ps: the slice clock ports arrive at 516.6 to 567.1 ps, the routed
slices' own SRAM clock pins up to about 560 ps after them, and the views'
clock tree range (266 to 391 ps) leaves the SRAM pins out.

In mode shift the clock gates are held open by ``scan_en``, and OpenSTA then
passes no edge through them, so the registers behind them have no arrival
there; the clock targets are judged in mode func only. The clock arrival at
every slice clock port and SRAM clock pin is written by ``make flat_timing``;
the copy from this run is ``clock_arrival_func_slow.txt`` beside this record.

======================================================
Slice first route: a layout older than its RTL
======================================================

The first routed slice (slice-r1) went from the clock-tree database through
global routing with no overflow (M3 at 54%, the busiest layer) and detailed
routing in 32 minutes at six threads, peaking at 21 GB. The router stopped at
two spacing markers, both on M4 at the edge of a ``fakeram7_128x64``:

::

   violation type: Metal Spacing
     srcs: inst:u_bitbuf/g_bank\[0\].u_sram/u_macro net:u_bitbuf/bank_rdata\[64\]
     bbox = (110.0720, 86.4000) - (110.0960, 86.4480) on Layer M4

A sign-off run on that layout (slice-s1) passed placement, size, grid, lvs,
crossings, macros, corners, parasitics, sdc, constrained and exceptions. It
failed on the following items.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - structure
     - ``scan_out[0]`` and ``scan_out[1]`` have drivers that can fight
   * - electrical
     - 30 pins over the slew limit at SS, worst 350 ps against 320 in the
       transpose buffer
   * - slack
     - setup -7.3 ps on one row-pass endpoint; hold -13.5 ps at FF on 13
       input-port endpoints
   * - clocks
     - clock-pin slew 91.5 ps at TT against 60, on 24 pins
   * - equiv, power, ir
     - not valid, see below

The run was stopped there. The netlist of this layout had been synthesized at
14:27, before the last edits of the row pass, transpose buffer and column pass,
so the layout does not match the committed RTL, and the workload failed on the
final netlist. The stages had been run by hand as soon as the RTL elaborated,
outside make, whose content stamps cover every RTL file. The slice flow was
restarted through make from synthesis on the committed RTL, with the clock
tree's sink clusters at 16 sinks and 20 um, the post-route slew margin at 25%
and the hold margin at 20 ps.

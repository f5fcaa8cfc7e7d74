=================================================
Slice rebuild on the committed RTL: overflow
=================================================

The slice was rebuilt through make from synthesis on the committed RTL
(60,779 cells after synthesis, 63,711 after the tree). Placement and the
clock tree went as in the first pass (setup +16.8 ps, hold -12.9 ps after the
tree). Global routing did not converge: each round of 60 extra iterations
ended with overflow, after which the router took the double-spacing rule off
one more clock net and started again. It was stopped after 50 minutes, in two
attempts, the first with smaller clock sink clusters (760 clock buffers) and
the second with the clusters of the first pass.

A global route allowed to finish with congestion (10 iterations, 6 minutes)
gave the figures below, against the first pass on the older netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r1 (older netlist)
     - slice-r2 (committed RTL)
   * - Total overflow
     - 0
     - 5,811
   * - M3 usage
     - 53.8%
     - 73.2%
   * - M4 usage
     - 18.5%
     - 19.9%
   * - Wire length
     - 517,906 um
     - 679,199 um

::

   M2      433383   196011   45.23%   3 /  1 / 1140
   M3      620146   453765   73.17%   1 /  8 / 3732
   M4      474346    94181   19.85%   2 /  1 / 138
   M5      455000   201261   44.23%   0 /  3 / 801

Of the 3,826 congested tiles, most lie between y = 20 and 40 um and
x = 10 and 60 um, just above the south SRAM band, and their nets are the
column pass's delay lines (``u_stride1``, ``u_stride2``, ``u_stride4``) and
the transpose buffer's read data. The final column pass and transpose buffer
have 31% more wire than the intermediate versions that the first pass placed,
and the placer packs them against the band whose read data they take. M4 is
barely used while M3 is at 73%.

Not yet tried: a placement region or padding that spreads the column pass
into the middle region, layer adjustments that move horizontal demand from
M2 to M4, and staging registers split per SRAM band. The slice therefore has
no routed database on the committed RTL at the end of this run.

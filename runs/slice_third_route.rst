=================================================
Slice third pass: transpose SRAMs paired by set
=================================================

The second pass overflowed 5,811 edges in global routing above the south
SRAM band. The transpose buffer writes word g of a row into SRAM k of the
set being written, and SRAM k of set 0 and SRAM k of set 1 take the same
write data and feed the same read multiplexer. With set 0 in the south band
and set 1 in the north band, each of the four 64-bit write buses ran the full
height of the slice to reach both of its SRAMs, and the read data of both
sets met in the middle. The bands now hold pairs of twins instead: SRAM k of
set 0 (MY, pins east) faces SRAM k of set 1 (R0, pins west) across a channel,
pairs 0 and 1 in the south band and 2 and 3 in the north band. The three
128x64 SRAMs also stand 2.16 um apart, which clears the M4 spacing markers
that the first pass left where they abutted.

A global route of the placed slice, before the tree and with ten iterations,
then read 46 overflowing edges and 601 mm of wire. After the tree and its
hold repair (3,041 hold buffers, setup +15.8 ps, hold -20.5 ps), the flow's
global route left 25 overflowing edges after 30 iterations:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        433709   174535     40.24%          0 /  0 /  0
   M3        620322   423225     68.23%          0 /  1 /  9
   M4        474080   109608     23.12%          0 /  0 /  0
   M5        455000   185917     40.86%          0 /  1 / 16
   Total    1983111   893285     45.04%          0 /  2 / 25

Every remaining edge lies between x = 16 and 48 um at y = 140 to 155 um,
where the north-west channel meets its SRAMs' pin edges, most of them on
gcells that the macros block. The router then took the clock nets' spacing
rule off one net after another, as in the second pass, so routing now goes
on with this overflow and leaves those edges to the detailed router.

The hold repair at global route was first run with a 20 ps margin. It found
3,929 endpoints inside the margin, almost all scan shift hops, and had not
finished after 40 minutes. The tree stage already repairs hold with a margin,
so the global-route stage now repairs only real misses, and a new stage on
the routed database repairs the rest with extracted parasitics.

One tree experiment was run on the same placement. Moving each unit clock
gate's input to the unbuffered output of the slice clock gate, to cut the
two gate levels' buffer trees out of the insertion delay, made the slice's
register arrivals later (516 to 679 ps against 500 to 563 ps at the slow
corner), because the unit gates stand far from the slice gate and their
shared net became one long wire. It was not kept. The slice's insertion
delay of about 520 ps at its registers and 545 to 623 ps at its SRAM clock
pins remains the main obstacle to the cluster's 600 ps insertion target.

Detailed routing (6 threads) took 56 minutes and 21.5 GB. The violation count
fell to 6 by the tenth iteration, rose again when the router widened its
search, and ended at 20 after 57 iterations, all of them M4 shorts where
nets reach into the north-west channel's SRAMs (``g_sram[2]`` and
``g_sram[6]``), against their obstruction and their M4 supply pins:

::

   iterations  0-9   19952  2297  1521  90  56  54  54  8  8  6
   iterations 10-57  6 ... 36 ... 20 (final)

   violation type: Short
     srcs: inst:u_transpose/g_sram[2].u_sram/u_macro net:net8374
     bbox = (10.2130, 183.3120) - (10.3550, 183.3360) on Layer M4

These are the same gcells where global routing left its overflow, so the
north-west channel needs fewer cells or a wider mouth in the next pass. With
extracted parasitics the routed slice read setup +58.5 ps and hold -73.8 ps
(510 endpoints, mostly scan shift hops and input-port registers).

A routed hold ECO was then tried: extraction, ``repair_timing -hold`` with a
5 ps margin (hold went to -46.5 ps, the rest on input-port registers, whose
repair would cost their setup budget), and an incremental reroute of the 541
nets on new or moved cells. The incremental global route could not restore
the guides of many nets from the database (GRT-0304), and the detailed
router then counted 1,655,423 violations at 60% of its first pass, in
25.9 GB. It was stopped, and the final stage takes the routed database as it
is. The hold misses stand in the sign-off run.

Sign-off run slice-s2
---------------------

The whole sign-off run of this layout (``signoff run signoff/wdec_slice.toml
-j 8``, 14 minutes) ended as below. Checks that failed only on a pending row
that no longer applied (structure, equivalence, power, DRC, mutants, goals)
pass on their own items, and their rows were removed from the pending list.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 34 s
   FAIL  structure    6 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 70 s
   OPEN  electrical   7 of 13 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  corners      11 of 11 items passed, 156 s
   OPEN  slack        29 of 36 items passed, 158 s
   PASS  crossings    2 of 2 items passed, 174 s
   PASS  grid         7 of 7 items passed, 186 s
   FAIL  lvs          6 of 7 items passed, 190 s
   FAIL  equiv        6 of 7 items passed, 221 s
   PASS  exceptions   3 of 3 items passed, 284 s
   PASS  bench        14 of 14 items passed, 284 s
   PASS  constrained  19 of 19 items passed, 284 s
   OPEN  clocks       8 of 10 items passed, 284 s
   PASS  sdc          20 of 20 items passed, 284 s
   PASS  macros       11 of 11 items passed, 614 s
   OPEN  routing      4 of 6 items passed, 684 s
   FAIL  drc          3 of 4 items passed, 709 s
   OPEN  rtl          5 of 6 items passed, 738 s
   FAIL  power        3 of 4 items passed, 754 s
   OPEN  gatesim      0 of 22 items passed, 758 s
   FAIL  mutants      2 of 3 items passed, 816 s
   OPEN  ir           1 of 2 items passed, 842 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

   figures: bench_weights_per_cycle=64 bench_steady_start_ns=885.9 bench_steady
   _end_ns=2734.1 bench_cycles=3185 bench_idle_start_ns=128.8 bench_idle_end_ns
   =2858.8 bench_single_slice_beats_per_cycle=0.148 synth_cells=60768 die_area_
   um2=24732 core_area_um2=23977 cell_area_um2=9257.5 wire_length_um=5.1724e+05
    power_mw=80.466 period_ns=0.909 setup_slack_ns=-0.023653 hold_slack_ns=-0.0
   29044 timed_endpoints=42116 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL wdec_slice (not signed off): 14 passed; failed: mutants, equiv,
    structure, power, drc, lvs, goals; open: gatesim, rtl, routing, ir, slack, 
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels
   , faults

The gate-level runs all stop at cycle 0: the spine's feeder checks its
credit count whenever its reset register reads low, and with registers
started at random values that happens before the first reset. The RTL bench
starts registers at zero, so it never sees this. The checks need to wait for
the first reset; that is an RTL change for the next pass, which rebuilds the
cluster. The register comparison against the RTL (830 of 9,914 registers)
has not been diagnosed yet; the equivalence of the synthesized and final
netlists passes.

The project's own checks on the same layout: both scan chains shift 5,027
flops end to end (10,054 of 10,054 scan flops, 131 s); hold buffers are 3.43%
of standard-cell area and SLVT cells 18.59% of cells; the floorplan check
passes all items but utilization, 54.1% on the plan's measure against
52 +/- 2, since the tree and repairs added about 6% to the area that the
outline allowed 2% for.

The two shorted nets were traced afterwards. ``net8374`` joins two long-wire
buffers that repair placed on either side of the north-west channel's MY
SRAM (at x = 5.5 um below it and at x = 18.4 um beside its pin edge), and
``u_transpose/sram_wdata[111]`` runs to a hold buffer at that channel's other
SRAM. Global routing, allowed to finish with overflow, left their guides on
M4 over the SRAMs, whose M4 is blocked, and the detailed router followed
them into the macros' supply pins. The next pass has to clear that overflow
rather than leave it to the detailed router, by keeping repair buffers out of
the channel mouth or thinning the logic there.

# Weight decompression cluster

The cluster rebuilds BF16 weights for one matrix engine of an LLM inference
accelerator from 2-bit tail-biting trellis bitstreams coded after a random-sign
Hadamard rotation of each 64 x 64 block. Eight decoder slices, hardened once and
placed eight times (west copies mirrored), sit around a spine that steers a
256-bit AXI4-Stream input to them and merges their output onto a 1,024-bit
valid/credit link at 64 weights per cycle. It is implemented in ASAP7 at
1.1 GHz with 88 SRAM macros. The specification is in `doc/specification.rst`,
the ports, packets and registers in `doc/interface.rst`, and the review table in
`doc/design_review.rst`.

![Routed decoder slice](doc/slice_layout.png)

**Status: not signed off.** Both levels are implemented at full size; the open
items are listed in `signoff/pending` and below.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that produced it (runs are described in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cluster rate | 64 weights/cycle | 64.00 | bench `test=workload` (signoff bench, cluster) |
| First code after descriptor | <= 8 cycles | 7 | slice assertion, every bench run |
| Slice output register to port | <= 5 cycles, equal | 4 for every slice | RTL (three collection stages and the link register) |
| Slice cells (plan 26,000) | size bar 78,000 | 60,779 synthesized | slice synthesis, LANES = 8 |
| Spine cells (plan 14,000) | size bar 42,000 | 27,778 synthesized, 33,221 placed | cluster-p1 |
| Slice utilization (plan measure) | 52% | 51.1% placed | slice-p1 |
| Setup at SS, slice | >= 0 | -7.3 ps | slice-s1 (stopped, stale netlist) |
| Hold at FF, slice | >= 0 | -13.5 ps | slice-s1 |
| Setup at SS, cluster | >= 0 | -326 ps placed, ideal clocks | cluster-p1 |
| Skew, flops and SRAM clock pins | <= 100 ps | 95 ps inside the slice at SS | slice-c1, flat not measured |
| Insertion delay | <= 600 ps | about 475 ps inside the slice | slice-c1, flat not measured |
| Hold-fix buffers | <= 10% of cell area | not measured | |
| Idle standard-cell power | <= 15% of full load | not measured | |
| SLVT share | <= 28% of cells | 19.4% slice, 18.0% spine (placed) | slice-p1, cluster-p1 |
| Static IR drop | 0.5% slice, 2.0% top | 6.6% VDD, 5.3% VSS (early, top) | cluster early IR |
| Router markers, slice | 0 | 2 (M4 spacing at stacked SRAMs) | slice-r1 |

## Building

All results come from committed files and the installed tools (ASAP7 kit,
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout) and
the machine's `signoff` command, which is the project's sign-off and is
required. `build/` may be a link to a cache folder; stages rerun when the
content of their inputs changes.

| Command | What it does |
|---|---|
| `make model` | writes the test cases under `tests/cases` from the reference model |
| `make model-test` | the model's own tests |
| `make bench` | builds the testbench with Verilator and runs its 11 entries |
| `make slice_place`, `slice_final`, `slice_views`, `slice_gds` | the slice flow by stage |
| `make cluster_place` and the other `cluster_` targets | the cluster flow by stage |
| `make ci` | the landing checks (also `bash .ci/run`) |

The test command is `bash .ci/run`, which calls `make ci`: the function checks
of `signoff` (lock, design, bench, coverage, mutants), the four-state reset
simulation, the slice flow through global placement with the floorplan check,
`signoff --early` on the placed slice and on the synthesized cluster, and the
cluster synthesis.

## Open items

- Both levels still need a routed pass on the committed RTL and a full
  `signoff run`; the first routed slice was made from an older netlist.
- Flat timing across both levels, the skew and insertion-delay report over the
  flat design, the clock-arrival report at slice ports and SRAM clock pins, the
  scan shift simulation, the hold-buffer share and the idle power ratio have no
  script yet.
- The early IR analysis of the cluster misses the 2.0% top share.
- LANES stays at 8, because the cluster rate of 8 * LANES weights per cycle must
  reach 64. The slice is about 2.3 times its planned cell count, mostly delay
  lines of the two transforms and pipeline registers.
- RTL freeze is not declared.

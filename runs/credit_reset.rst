=====================================================================
Weight Decompression Cluster: Link Credits Across a Core Reset
=====================================================================

1. What changed
===============

The specification, section 5.2, asks the link receiver to be emptied in the
same core reset and to have no credit pulse in flight when ``core_rst_n``
rises; the interface specification, section 8, gives ``wl_credit`` as
ignored during a core reset and counted, with 16 credits in hand, after it.

The bench's receiver now returns a credit on each of the first 16 core_clk
edges of every core reset, power-up included, as a full receiver emptying
itself would, and none after. Every core reset of the bench lasts at least
32 edges, and the bench fails a run whose core reset is shorter. The checks
that follow the credits were there before: STATUS of the idle cluster reads
16 link credits (every run), the link takes exactly 16 beats with credits
withheld (``backpressure``), no beat goes beyond the grant (every run), and
STATUS in traffic reads at most 16 (``resets``).

``scripts/credit_reset_selftest.sh`` (``make credit_reset_selftest``, a CI
step) builds the bench on a copy of the RTL whose link control drops the
reset of its input credit register (``credit_in``), without the RTL's own
assertions (``--no-assert``, through ``BENCH_VERILATOR_FLAGS`` of
``scripts/run_bench.sh``), and passes only when every bench run fails and
fails first on one of the link-credit checks above.

2. Runs
=======

All on 2026-12-29 with the installed Verilator, from the working tree that
became the commit adding this record. The first four runs were made before
a comment in the bench was reworded; the self-tests and the short-reset run
after it.

===============================================  ==========================================================
Run                                              Result
===============================================  ==========================================================
``scripts/run_bench.sh``, RTL as committed       12 of 12 pass; FIGURE cycles 3185, 64.00 weights per
                                                 cycle (as before)
bench of commit 1eb0668, fault in ``credit_in``  12 of 12 pass: the fault is not seen
new bench, fault, RTL assertions built in        12 of 12 fail, each at 61 ns on the link control's own
                                                 assertion (credits 17 plus 0 releases in flight above 16)
new bench, fault, ``--no-assert``                12 of 12 fail on the bench's checks (below)
``credit_reset_selftest``, new bench             pass, 12 runs stopped first on a link-credit check
                                                 (2 minutes 30 seconds)
``credit_reset_selftest``, bench of 1eb0668      FAIL: every run passed on the bad link control
new bench with core resets of 20 edges           ``idle`` fails: "core reset of 23 edges, shorter than
                                                 the receiver's credit return in it" (its minimum reset
                                                 also waits four apb_pclk edges); ``smoke`` (power-up
                                                 reset of at least 39 edges) passes
===============================================  ==========================================================

First failing check of each run with the fault and ``--no-assert``:

- ``workload``, ``idle``, ``apb``, ``smoke``, ``sign_reuse``, ``malformed``,
  ``back_to_back``: STATUS expected 000110ff, read 000111ff (17 link
  credits in the idle cluster).
- ``backpressure`` (seeds 1 and 2), ``slow_link``: link beat beyond the
  grant, 17 beats held by the receiver against 16 credits.
- ``resets`` (seeds 1 and 2): STATUS during traffic 00011100.

CI on commit 074e108 (``bash .ci/run`` on a clean clone, with an empty
HOME and only PATH set): 13 of 13 steps passed, the new
``credit_reset_selftest`` among them, in about 64 minutes. Its function
checks (``signoff run signoff/wdec_cluster.toml --only
lock,design,bench,coverage,mutants``): lock not applicable there (no lock
folder beside the clone), design 14 of 14, bench 16 of 16 items (12 runs),
coverage 99.9% of lines and 99.5% of branches, mutants 28 of 30 and 18 of
20 in control logic (survivors 15, 26, 92 and 105; 92 is the spurious
release after a core reset that the README lists as unseen at the ports).

3. Not run
==========

- Sign-off's gate-level runs of the bench (gatesim, on the synthesized and
  the final netlists) have not run with the new receiver: the build folder
  of this machine was empty, and no netlist was built for this change.
- The four-state reset simulation (``scripts/xcheck.sh``) keeps its own
  receiver, which holds ``wl_credit`` low through the power-up reset, and
  does not see the fault.

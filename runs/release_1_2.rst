=====================================================
Release 1.2: make signoff from a clean checkout (rel-1.2)
=====================================================

Release 1.2 hands off the layouts slice-e5 and cluster-e9, built by the
files of commit 0fb7177. That commit was cloned into a fresh folder beside
the project, with an empty build folder, and ``make signoff`` was run in
it once, on 2026-12-26 from 06:34:47 UTC, with the schedule of
``scripts/signoff.sh`` (flow stages at six threads, sign-off at ``-j 6``
for the slice and ``-j 8`` for the cluster, independent steps side by
side). The locked limits stood beside that clone, so sign-off's lock check
ran at both levels. Nothing else was run in the clone's build folder while
it ran, apart from ``make handoff`` once the flat timing had finished.
Runs of the clock columns pass (``clock_columns.rst``) ran beside it on a
copy of the project's own build folder, at lower priority; one of them was
ended by the kernel for memory (section 3).

1. Steps
========

The summary that ``scripts/signoff.sh`` wrote (minutes per step):

::

   pass  slice_build            100.6 min
   pass  cluster_build          143.5 min
   pass  slice_signoff           24.1 min
   pass  cluster_signoff         76.0 min
   pass  slice_floorplan          0.1 min
   pass  cluster_floorplan        0.2 min
   pass  slice_cells              0.1 min
   pass  cluster_cells            0.2 min
   pass  slice_scan_shift         3.4 min
   pass  cluster_scan_shift      34.9 min
   pass  xcheck                   0.0 min
   pass  bench                    1.6 min
   FAIL  flat_timing             26.7 min  (log: build/signoff_project/flat_timing.log)
   pass  idle_power              14.3 min
   pass  cluster_idle_power      42.3 min
         total                  320.2 min
   signoff: 14 passed, 1 failed

The runs inside it are named as follows: the slice's sign-off slice-s11,
the cluster's cluster-s12, the flat timing flat-10.

2. Figures against the layouts of record
========================================

Every stage was rebuilt from the committed files, and each figure below
repeated the one recorded for the same layout in the project's own build
folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layouts of record
     - Release run
   * - slice routed repair, setup / hold
     - +33.2 / +5.3 ps (slice-s10)
     - +33.2 / +5.3 ps (slice-s11)
   * - slice sign-off
     - SIGNOFF PASS, 28 checks (slice-s10, no lock beside it)
     - SIGNOFF PASS, 29 checks (slice-s11, lock included)
   * - cluster global-route repair, setup / hold
     - +14.9 / +10.1 ps (cluster-r9)
     - the same log lines
   * - cluster sign-off
     - SIGNOFF PASS, 29 checks, setup +7.07 ps, hold +3.15 ps (cluster-s11, no lock beside it)
     - SIGNOFF PASS, 30 checks, setup +7.07 ps, hold +3.15 ps (cluster-s12, lock included)
   * - flat timing, func setup SS / hold FF
     - -3.2 / +3.1 ps (flat-9)
     - -3.2 / +3.1 ps (flat-10)
   * - flat timing, shift setup SS / hold FF
     - +30.4 / +3.1 ps (flat-9)
     - +30.4 / +3.1 ps (flat-10)
   * - flat skew SS / FF, insertion SS
     - 85.4 / 83.0 ps, 638.0 ps (flat-9)
     - 85.4 / 83.0 ps, 638.0 ps (flat-10)
   * - whole-cluster idle power
     - 5.55% (cluster-e9)
     - 5.55%
   * - slice 0 idle power
     - 5.09% (slice-e5)
     - 5.09%
   * - cluster scan shift
     - 17 chains, 91,844 flops (cluster-e9)
     - 17 chains, 91,844 flops
   * - pin orders
     - ``doc/pin_order_*.txt`` (cluster-r6)
     - same pins; the header's instance count regenerated

``make handoff`` in the clone then wrote the 26 hand-off views and its
check passed ("26 views written from the layout of record"). Its flat
clock arrival report of the slow corner equals
``runs/clock_arrival_func_slow.txt`` (flat-9) line for line, apart from
the order of three pairs of lines with equal arrivals.

3. Wall time and memory
=======================

The run took 320.2 minutes from start to end (19,213 s by the shell's
clock around ``make signoff``), against 383 minutes one step after another
for release 1.1. That is over the four hours that the parallel schedule was
meant to fit in: its critical path was the slice build (100.6 minutes), the
cluster build (143.5) and the cluster's sign-off (76.0), which ran one after
the other; the other steps ran beside them.

The two detailed routes (peaks of 22.0 GB for the slice and 26.7 GB for
the cluster, from their logs) did not overlap. Two runs of the
columns pass that were started beside the release run were ended for
memory: a scratch routing probe (cluster-g12) was stopped by hand at 20.6
GB, when the machine had 0.4 GB left during the slice's sign-off, bench
builds and cluster routing; the columns' detailed route (copy of the build
folder, at the lowest priority and the kernel's first choice for an
out-of-memory kill) was ended by the kernel at 18.1 GB when the last group
of steps started (cluster sign-off, flat timing, scan shift and idle power).
No step of the release run was ended.

4. Verdict
==========

SIGNOFF PASS at ``wdec_slice`` (slice-s11, 29 checks passed; frozen,
antenna, rebuilt, levels and faults not applicable) and at
``wdec_cluster`` (cluster-s12, 30 checks passed; frozen, antenna, rebuilt
and faults not applicable). Of the project's 15 steps 14 passed; ``make
flat_timing`` (flat-10) failed, on setup in mode func at SS (-3.2 ps, one
endpoint, the input ``wl_credit`` into the link control's credit register)
and on the insertion target (638.0 ps against 600). Both misses stand in
``signoff/pending`` with their causes (``clock_lanes.rst``,
``clock_columns.rst``). The release is tagged ``v1.2`` on commit 0fb7177.

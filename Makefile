# ============================================================================
# Makefile
# Build, check and sign off the decompression cluster
# ============================================================================

SHELL          := /bin/bash
PYTHON         ?= python3
THREADS        ?= 8
export TMPDIR  ?= /tmp

SLICE_RTL      := $(shell $(PYTHON) scripts/design_files.py designs/wdec_slice.json)
CLUSTER_RTL    := $(shell $(PYTHON) scripts/design_files.py design.json)
SIM_MODELS     := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: all model model-test lint bench tail_check_selftest credit_reset_selftest ci signoff clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
model:
	$(PYTHON) model/wdec_model.py --cases tests/cases

model-test:
	$(PYTHON) model/wdec_model.py --check

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module wdec_cluster $(SIM_MODELS) $(CLUSTER_RTL)

bench:
	scripts/run_bench.sh build/bench

# The bitstream buffer's tail reads are moved on purpose, and every bench
# run that fails must stop on the tail-read check.
tail_check_selftest:
	scripts/tail_check_selftest.sh build/tail_check_selftest

# The input credit register of the link control loses its reset, and every
# bench run must stop on a link-credit check at the cluster's ports.
credit_reset_selftest:
	scripts/credit_reset_selftest.sh build/credit_reset_selftest

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------
-include flow/wdec_slice.mk
-include flow/wdec_cluster.mk
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Project checks on the final layouts
# ----------------------------------------------------------------------------
.PHONY: scan_shift slice_scan_shift cluster_scan_shift scan_shift_selftest

scan_shift: slice_scan_shift cluster_scan_shift

slice_scan_shift: build/wdec_slice/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --out build/scan_shift/wdec_slice wdec_slice build/wdec_slice/final.odb

cluster_scan_shift: build/wdec_cluster/final.odb build/wdec_slice/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --out build/scan_shift/wdec_cluster wdec_cluster \
	    build/wdec_cluster/final.odb build/wdec_slice/final.odb

# One chain is broken on purpose, and the check must fail on it.
scan_shift_selftest: build/wdec_slice/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --selftest --out build/scan_shift/selftest wdec_slice \
	    build/wdec_slice/final.odb

# Flat timing across both levels, each mode at the slow and fast corners,
# and the flat clock skew and insertion delay.
FLAT_FILES = SLICE_NETLIST=build/wdec_slice/final.v SLICE_SPEF=build/wdec_slice/final.spef \
    CLUSTER_NETLIST=build/wdec_cluster/final.v CLUSTER_SPEF=build/wdec_cluster/final.spef \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT=build/flat

.PHONY: flat_timing
flat_timing: build/wdec_slice/final.spef build/wdec_cluster/final.spef
	@mkdir -p build/flat
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    $(FLAT_FILES) MODE=$$mode CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl \
	        > build/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep 'flat_timing:' build/flat/$${mode}_$$corner.log; \
	done; done; \
	python3 scripts/clock_targets.py build/flat/summary_func_slow.txt || status=1; \
	exit $$status

# Idle against full-load standard-cell power of slice 0, from the idle and
# workload runs on the final slice netlist with extracted parasitics.
.PHONY: idle_power idle_power_selftest
idle_power: build/wdec_slice/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/idle_power.sh --out build/idle_power

idle_power_selftest: build/wdec_slice/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/idle_power.sh --selftest --out build/idle_power_selftest

# The whole cluster, every slice and the spine at gate level. The self-test
# takes the measurement of the same folder, which it makes
# first when it is missing, because one takes about half an hour.
.PHONY: cluster_idle_power cluster_idle_power_selftest
cluster_idle_power: build/wdec_slice/final.odb build/wdec_cluster/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/idle_power.sh --cluster --out build/cluster_idle_power

cluster_idle_power_selftest: build/wdec_slice/final.odb build/wdec_cluster/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/idle_power.sh --cluster --selftest --out build/cluster_idle_power

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*

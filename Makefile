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
SIM_MODELS     := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: all model model-test lint bench ci signoff clean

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

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------
-include flow/wdec_slice.mk
-include flow/wdec_cluster.mk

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

# Idle against full-load standard-cell power of slice 0, from the idle and
# workload runs on the final slice netlist with extracted parasitics.
.PHONY: idle_power idle_power_selftest
idle_power: build/wdec_slice/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/idle_power.sh --out build/idle_power

idle_power_selftest: build/wdec_slice/final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/idle_power.sh --selftest --out build/idle_power_selftest

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*

# ============================================================================
# wdec_cluster.mk
# Decompression cluster flow targets, one per stage
# ============================================================================
# Included from the project root after wdec_slice.mk. The cluster places the
# slice abstract eight times and times it through the slice timing models.

CLUSTER_DIR    := build/wdec_cluster
CLUSTER_ORFS   := build/orfs/results/asap7/wdec_cluster/base
SLICE_VIEW_DIR := $(SLICE_DIR)/views

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
CLUSTER_ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/wdec_cluster/config.mk \
    WORK_HOME=$(CURDIR)/build/orfs FLOW_VARIANT=base NUM_CORES=4 \
    'DONT_USE_CELLS=$(ORFS_DONT_USE)'

# Placement times the slices by the abstract of the slice after its tree,
# which has the routed slice's outline, pins and obstructions, so that the
# cluster can be placed while the slice is routed. The tree and every later
# stage read the routed views: a tree balanced to the early abstract put the
# slice flops 100 ps late and missed hold by 93.6 ps (cluster-s3).
CLUSTER_ENV_BASE = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL=wdec_cluster \
    BUILD_DIR=$(CURDIR)/$(CLUSTER_DIR) THREADS=$(FLOW_THREADS) \
    NETLIST=$(CURDIR)/$(CLUSTER_DIR)/synth.v \
    SDC_FLOW=$(CURDIR)/constraints/wdec_cluster_flow.sdc

CLUSTER_ENV_PLACE = $(CLUSTER_ENV_BASE) \
    SLICE_LEF=$(CURDIR)/$(SLICE_DIR)/wdec_slice.lef \
    SLICE_LIB_SLOW=$(CURDIR)/$(SLICE_DIR)/wdec_slice_slow.lib \
    SLICE_LIB_FAST=$(CURDIR)/$(SLICE_DIR)/wdec_slice_fast.lib \
    SLICE_POWER=$(CURDIR)/$(SLICE_DIR)/reports/power.rpt \
    TOP_LAYER=M7 PLACE_DENSITY=0.60

CLUSTER_ENV = $(CLUSTER_ENV_BASE) \
    SLICE_LEF=$(CURDIR)/$(SLICE_VIEW_DIR)/wdec_slice.lef \
    SLICE_LIB_SLOW=$(CURDIR)/$(SLICE_VIEW_DIR)/wdec_slice_slow.lib \
    SLICE_LIB_FAST=$(CURDIR)/$(SLICE_VIEW_DIR)/wdec_slice_fast.lib \
    SLICE_POWER=$(CURDIR)/$(SLICE_DIR)/reports/power.rpt \
    TOP_LAYER=M7 PLACE_DENSITY=0.60

# The detailed route and the routed repair run with nothing else beside them
# in a sign-off build, so they take twelve threads. Like FLOW_THREADS, the
# count is part of their stamps.
ROUTE_THREADS ?= 12
cluster_route_stages  := route eco
cluster_placed_stages := synth scan floorplan macros pins pdn place repair detail
cluster_env = $(if $(filter $(1),$(cluster_placed_stages)),$(CLUSTER_ENV_PLACE),$(CLUSTER_ENV))$(if $(filter $(1),$(cluster_route_stages)), THREADS=$(ROUTE_THREADS))

CLUSTER_SDC    := constraints/wdec_cluster.sdc constraints/wdec_cluster_flow.sdc constraints/wdec_derate.sdc
CLUSTER_COMMON := flow/scripts/views.tcl $(CLUSTER_SDC)
SLICE_VIEWS    := $(SLICE_VIEW_DIR)/wdec_slice.lef $(SLICE_VIEW_DIR)/wdec_slice_slow.lib $(SLICE_VIEW_DIR)/wdec_slice_fast.lib
SLICE_CLOCK    := $(SLICE_VIEW_DIR)/wdec_slice_clock.txt
SLICE_ABSTRACT := $(SLICE_DIR)/wdec_slice.lef $(SLICE_DIR)/wdec_slice_slow.lib $(SLICE_DIR)/wdec_slice_fast.lib

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
cluster_inputs_synth     = $(sort $(wildcard rtl/*.sv)) flow/wdec_cluster/config.mk $(CLUSTER_SDC)
cluster_inputs_scan      = $(CLUSTER_DIR)/synth.stamp $(SLICE_ABSTRACT) flow/scripts/scan.tcl flow/scripts/scan_chains.tcl $(CLUSTER_COMMON)
cluster_inputs_floorplan = $(CLUSTER_DIR)/scan.stamp flow/scripts/cluster_floorplan.tcl $(CLUSTER_COMMON)
cluster_inputs_macros    = $(CLUSTER_DIR)/floorplan.stamp flow/scripts/cluster_macros.tcl $(CLUSTER_COMMON)
cluster_inputs_pins      = $(CLUSTER_DIR)/macros.stamp flow/scripts/cluster_pins.tcl $(CLUSTER_COMMON)
cluster_inputs_pdn       = $(CLUSTER_DIR)/pins.stamp flow/scripts/cluster_pdn.tcl $(CLUSTER_COMMON)
cluster_inputs_place     = $(CLUSTER_DIR)/pdn.stamp flow/scripts/cluster_place.tcl flow/scripts/cluster_rc.tcl flow/scripts/cluster_scan_chains.tcl flow/scripts/scan_chains.tcl $(CLUSTER_COMMON)
cluster_inputs_repair    = $(CLUSTER_DIR)/place.stamp flow/scripts/cluster_repair.tcl flow/scripts/cluster_rc.tcl $(CLUSTER_COMMON)
cluster_inputs_detail    = $(CLUSTER_DIR)/repair.stamp flow/scripts/detail.tcl $(CLUSTER_COMMON)
cluster_inputs_report    = $(CLUSTER_DIR)/detail.stamp flow/scripts/report.tcl flow/scripts/picture.tcl $(CLUSTER_COMMON)
cluster_inputs_ir        = $(CLUSTER_DIR)/detail.stamp $(SLICE_DIR)/reports/power.rpt scripts/ir_early.tcl $(CLUSTER_COMMON)
cluster_inputs_cts          = $(CLUSTER_DIR)/detail.stamp $(SLICE_VIEWS) $(SLICE_CLOCK) flow/scripts/cluster_cts.tcl flow/scripts/eco_clock.tcl flow/scripts/cluster_rc.tcl \
                              flow/scripts/clock_leaves.tcl flow/scripts/clock_trunk.tcl $(CLUSTER_COMMON)
cluster_inputs_global_route = $(CLUSTER_DIR)/cts.stamp flow/scripts/cluster_route.tcl flow/scripts/cluster_rc.tcl flow/scripts/clock_trunk.tcl $(CLUSTER_COMMON)
cluster_inputs_route        = $(CLUSTER_DIR)/global_route.stamp flow/scripts/cluster_detail_route.tcl flow/scripts/parasitics.tcl flow/scripts/extract_spef.tcl $(CLUSTER_COMMON)
cluster_inputs_eco          = $(CLUSTER_DIR)/route.stamp flow/scripts/cluster_eco.tcl flow/scripts/cluster_eco_route.tcl flow/scripts/eco_incremental.tcl flow/scripts/eco_rounds.tcl flow/scripts/eco_round.tcl flow/scripts/eco_check.tcl flow/scripts/eco_clock.tcl flow/scripts/cluster_rc.tcl \
                              flow/scripts/parasitics.tcl flow/scripts/extract_spef.tcl constraints/wdec_cluster_eco.sdc $(CLUSTER_COMMON)
cluster_inputs_final        = $(CLUSTER_DIR)/eco.stamp flow/scripts/finish.tcl $(CLUSTER_COMMON)
cluster_inputs_gds          = $(CLUSTER_DIR)/final.stamp flow/scripts/stream_gds.sh $(SLICE_VIEW_DIR)/wdec_slice.lef $(SLICE_DIR)/final.gds

cluster_script_scan      = scan.tcl
cluster_script_floorplan = cluster_floorplan.tcl
cluster_script_macros    = cluster_macros.tcl
cluster_script_pins      = cluster_pins.tcl
cluster_script_pdn       = cluster_pdn.tcl
cluster_script_place     = cluster_place.tcl
cluster_script_repair    = cluster_repair.tcl
cluster_script_detail    = detail.tcl
cluster_script_cts          = cluster_cts.tcl
cluster_script_global_route = cluster_route.tcl
cluster_script_route        = cluster_detail_route.tcl
cluster_script_eco          = cluster_eco.tcl
cluster_script_final        = finish.tcl

$(CLUSTER_DIR)/scan.stamp:      $(CLUSTER_DIR)/synth.stamp $(SLICE_ABSTRACT)
$(CLUSTER_DIR)/floorplan.stamp: $(CLUSTER_DIR)/scan.stamp
$(CLUSTER_DIR)/macros.stamp:    $(CLUSTER_DIR)/floorplan.stamp
$(CLUSTER_DIR)/pins.stamp:      $(CLUSTER_DIR)/macros.stamp
$(CLUSTER_DIR)/pdn.stamp:       $(CLUSTER_DIR)/pins.stamp
$(CLUSTER_DIR)/place.stamp:     $(CLUSTER_DIR)/pdn.stamp
$(CLUSTER_DIR)/repair.stamp:    $(CLUSTER_DIR)/place.stamp
$(CLUSTER_DIR)/detail.stamp:    $(CLUSTER_DIR)/repair.stamp
$(CLUSTER_DIR)/report.stamp:    $(CLUSTER_DIR)/detail.stamp
$(CLUSTER_DIR)/ir.stamp:        $(CLUSTER_DIR)/detail.stamp $(SLICE_DIR)/reports/figures.txt
$(CLUSTER_DIR)/cts.stamp:          $(CLUSTER_DIR)/detail.stamp $(SLICE_VIEWS) $(SLICE_CLOCK)
$(CLUSTER_DIR)/global_route.stamp: $(CLUSTER_DIR)/cts.stamp
$(CLUSTER_DIR)/route.stamp:        $(CLUSTER_DIR)/global_route.stamp
$(CLUSTER_DIR)/eco.stamp:          $(CLUSTER_DIR)/route.stamp
$(CLUSTER_DIR)/final.stamp:        $(CLUSTER_DIR)/eco.stamp
$(CLUSTER_DIR)/gds.stamp:          $(CLUSTER_DIR)/final.stamp $(SLICE_DIR)/final.gds

$(CLUSTER_DIR)/scan.odb:      $(CLUSTER_DIR)/synth.v
$(CLUSTER_DIR)/floorplan.odb: $(CLUSTER_DIR)/scan.odb
$(CLUSTER_DIR)/macros.odb:    $(CLUSTER_DIR)/floorplan.odb
$(CLUSTER_DIR)/pins.odb:      $(CLUSTER_DIR)/macros.odb
$(CLUSTER_DIR)/pdn.odb:       $(CLUSTER_DIR)/pins.odb
$(CLUSTER_DIR)/place.odb:     $(CLUSTER_DIR)/pdn.odb
$(CLUSTER_DIR)/repair.odb:    $(CLUSTER_DIR)/place.odb
$(CLUSTER_DIR)/detail.odb:    $(CLUSTER_DIR)/repair.odb
$(CLUSTER_DIR)/cts.odb:          $(CLUSTER_DIR)/detail.odb
$(CLUSTER_DIR)/global_route.odb: $(CLUSTER_DIR)/cts.odb
$(CLUSTER_DIR)/route.odb:        $(CLUSTER_DIR)/global_route.odb
$(CLUSTER_DIR)/eco.odb:          $(CLUSTER_DIR)/route.odb
$(CLUSTER_DIR)/final.odb:        $(CLUSTER_DIR)/eco.odb

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
.PHONY: FORCE
FORCE:

$(CLUSTER_DIR)/%.stamp: FORCE
	@flow/stamp.sh $@ "$(call cluster_env,$*) $(CLUSTER_ORFS_ARGS)" $(cluster_inputs_$*)

# Yosys writes the black-box slice with its default parameters, which the
# OpenROAD Verilog reader does not take, so they are dropped from the copy.
$(CLUSTER_DIR)/synth.v: $(CLUSTER_DIR)/synth.stamp
	@mkdir -p $(CLUSTER_DIR)/logs
	$(MAKE) $(CLUSTER_ORFS_ARGS) clean_synth > $(CLUSTER_DIR)/logs/synth.log 2>&1
	TMPDIR=/tmp $(MAKE) $(CLUSTER_ORFS_ARGS) $(CURDIR)/$(CLUSTER_ORFS)/1_2_yosys.v >> $(CLUSTER_DIR)/logs/synth.log 2>&1
	perl -0pe 's/wdec_slice #\(.*?\n  \) /wdec_slice /gs' $(CLUSTER_ORFS)/1_2_yosys.v > $@

$(CLUSTER_DIR)/%.odb: $(CLUSTER_DIR)/%.stamp
	@mkdir -p $(CLUSTER_DIR)/logs
	$(call cluster_env,$*) $(OPENROAD_RUN) flow/scripts/$(cluster_script_$*) > $(CLUSTER_DIR)/logs/$*.log 2>&1 \
	    || { tail -20 $(CLUSTER_DIR)/logs/$*.log; exit 1; }

$(CLUSTER_DIR)/reports/figures.txt: $(CLUSTER_DIR)/report.stamp $(CLUSTER_DIR)/detail.odb
	$(CLUSTER_ENV_PLACE) $(OPENROAD_RUN) flow/scripts/report.tcl > $(CLUSTER_DIR)/logs/report.log 2>&1 \
	    || { tail -20 $(CLUSTER_DIR)/logs/report.log; exit 1; }
	$(CLUSTER_ENV_PLACE) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init flow/scripts/picture.tcl \
	    > $(CLUSTER_DIR)/logs/picture.log 2>&1

# The slice's own GDS is merged into the cluster's; the SRAMs have none.
$(CLUSTER_DIR)/final.gds: $(CLUSTER_DIR)/gds.stamp $(CLUSTER_DIR)/final.odb
	FLOW_HOME=$(FLOW_HOME) flow/scripts/stream_gds.sh $(CLUSTER_DIR) wdec_cluster \
	    $(CURDIR)/$(SLICE_VIEW_DIR)/wdec_slice.lef $(CURDIR)/$(SLICE_DIR)/final.gds \
	    > $(CLUSTER_DIR)/logs/gds.log 2>&1 || { tail -20 $(CLUSTER_DIR)/logs/gds.log; exit 1; }

$(CLUSTER_DIR)/reports/ir.txt: $(CLUSTER_DIR)/ir.stamp $(CLUSTER_DIR)/detail.odb
	$(CLUSTER_ENV_PLACE) $(OPENROAD_RUN) scripts/ir_early.tcl > $(CLUSTER_DIR)/logs/ir.log 2>&1 \
	    || { tail -20 $(CLUSTER_DIR)/logs/ir.log; exit 1; }

# Fed at one bump a rail, the same grid must fail the early check.
.PHONY: cluster_ir_selftest
cluster_ir_selftest: $(CLUSTER_DIR)/detail.odb
	$(CLUSTER_ENV_PLACE) IR_SELFTEST=1 $(OPENROAD_RUN) scripts/ir_early.tcl > $(CLUSTER_DIR)/logs/ir_selftest.log 2>&1 \
	    || { tail -20 $(CLUSTER_DIR)/logs/ir_selftest.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: cluster_synth cluster_scan cluster_floorplan cluster_macros cluster_pins cluster_pdn \
        cluster_place cluster_repair cluster_detail cluster_report cluster_ir cluster_check \
        cluster_cts cluster_global_route cluster_route cluster_eco cluster_final cluster_gds

cluster_synth:     $(CLUSTER_DIR)/synth.v
cluster_scan:      $(CLUSTER_DIR)/scan.odb
cluster_floorplan: $(CLUSTER_DIR)/floorplan.odb
cluster_macros:    $(CLUSTER_DIR)/macros.odb
cluster_pins:      $(CLUSTER_DIR)/pins.odb
cluster_pdn:       $(CLUSTER_DIR)/pdn.odb
cluster_place:     $(CLUSTER_DIR)/place.odb
cluster_repair:    $(CLUSTER_DIR)/repair.odb
cluster_detail:    $(CLUSTER_DIR)/detail.odb
cluster_report:    $(CLUSTER_DIR)/reports/figures.txt
cluster_ir:        $(CLUSTER_DIR)/reports/ir.txt
cluster_cts:          $(CLUSTER_DIR)/cts.odb
cluster_global_route: $(CLUSTER_DIR)/global_route.odb
cluster_route:        $(CLUSTER_DIR)/route.odb
cluster_eco:          $(CLUSTER_DIR)/eco.odb
cluster_final:        $(CLUSTER_DIR)/final.odb
cluster_gds:          $(CLUSTER_DIR)/final.gds

cluster_check: $(CLUSTER_DIR)/detail.odb
	LEVEL=wdec_cluster ODB=$(CLUSTER_DIR)/detail.odb LIMITS=signoff/wdec_cluster.limits.toml TOP_LAYER=M7 \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------
# signoff/wdec_cluster.sources.toml is generated by this target and
# committed, so that sign-off feeds each rail at its bumps only.
.PHONY: cluster_sources
cluster_sources: $(CLUSTER_DIR)/pdn.odb
	ODB=$(CLUSTER_DIR)/pdn.odb STRAPS=$(CLUSTER_DIR)/straps.txt $(OPENROAD_RUN) flow/scripts/supply_straps.tcl \
	    > $(CLUSTER_DIR)/logs/straps.log 2>&1 || { tail -20 $(CLUSTER_DIR)/logs/straps.log; exit 1; }
	python3 scripts/bump_sources.py $(CLUSTER_DIR)/bumps.txt $(CLUSTER_DIR)/straps.txt signoff/wdec_cluster.sources.toml

# ----------------------------------------------------------------------------
# Extracted parasitics for flat timing
# ----------------------------------------------------------------------------
$(CLUSTER_DIR)/final.spef: $(CLUSTER_DIR)/final.odb flow/scripts/write_spef.tcl
	$(CLUSTER_ENV) $(OPENROAD_RUN) flow/scripts/write_spef.tcl > $(CLUSTER_DIR)/logs/spef.log 2>&1 \
	    || { tail -20 $(CLUSTER_DIR)/logs/spef.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# doc/cluster_layout.png is generated by this target from the routed cluster.
.PHONY: cluster_picture
cluster_picture: $(CLUSTER_DIR)/final.odb
	PICTURE_DB=$(CLUSTER_DIR)/final.odb PICTURE_PNG=doc/cluster_layout.png PICTURE_HEIGHT=900 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -no_init flow/scripts/layout_picture.tcl > $(CLUSTER_DIR)/logs/layout_picture.log 2>&1

# ============================================================================
# wdec_slice.mk
# Decoder slice flow targets, one per stage
# ============================================================================
# Included from the project root. Each stage reads the previous stage's
# database and writes build/wdec_slice/STAGE.odb. A stage reruns when the
# content stamp of its inputs changes, so a fresh checkout rebuilds nothing.

FLOW_HOME    ?= /opt/orfs/flow
# The layouts of record were built at six threads, and a stage repeats
# exactly only at the thread count that built it: the count is part of each
# stage's stamp, so another count rebuilds every stage.
FLOW_THREADS ?= 6
ORFS_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_DIR  := build/wdec_slice
SLICE_ORFS := build/orfs/results/asap7/wdec_slice/base

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless
# it is given on make's command line.
SLICE_ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/wdec_slice/config.mk \
    WORK_HOME=$(CURDIR)/build/orfs FLOW_VARIANT=base NUM_CORES=4 \
    'DONT_USE_CELLS=$(ORFS_DONT_USE)'

SLICE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL=wdec_slice \
    BUILD_DIR=$(CURDIR)/$(SLICE_DIR) THREADS=$(FLOW_THREADS) \
    NETLIST=$(CURDIR)/$(SLICE_DIR)/synth.v \
    SDC_FLOW=$(CURDIR)/constraints/wdec_slice_flow.sdc \
    SDC_MODEL=$(CURDIR)/constraints/wdec_slice_model.sdc \
    TOP_LAYER=M5 PLACE_DENSITY=0.62

SLICE_SDC    := constraints/wdec_slice.sdc constraints/wdec_slice_flow.sdc constraints/wdec_derate.sdc
SLICE_COMMON := flow/scripts/views.tcl $(SLICE_SDC)
OPENROAD_RUN := openroad -no_init -exit

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
slice_inputs_synth     = $(shell python3 scripts/design_files.py designs/wdec_slice.json) flow/wdec_slice/config.mk $(SLICE_SDC)
slice_inputs_scan      = $(SLICE_DIR)/synth.stamp flow/scripts/scan.tcl flow/scripts/scan_chains.tcl $(SLICE_COMMON)
slice_inputs_floorplan = $(SLICE_DIR)/scan.stamp flow/scripts/slice_floorplan.tcl $(SLICE_COMMON)
slice_inputs_macros    = $(SLICE_DIR)/floorplan.stamp flow/scripts/slice_macros.tcl $(SLICE_COMMON)
slice_inputs_pins      = $(SLICE_DIR)/macros.stamp flow/scripts/slice_pins.tcl $(SLICE_COMMON)
slice_inputs_pdn       = $(SLICE_DIR)/pins.stamp flow/scripts/slice_pdn.tcl $(SLICE_COMMON)
slice_inputs_place     = $(SLICE_DIR)/pdn.stamp flow/scripts/place.tcl flow/scripts/scan_chains.tcl $(SLICE_COMMON)
slice_inputs_repair    = $(SLICE_DIR)/place.stamp flow/scripts/repair.tcl $(SLICE_COMMON)
slice_inputs_detail    = $(SLICE_DIR)/repair.stamp flow/scripts/detail.tcl $(SLICE_COMMON)
slice_inputs_cts          = $(SLICE_DIR)/detail.stamp flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/clock_leaves.tcl $(SLICE_COMMON)
slice_inputs_global_route = $(SLICE_DIR)/cts.stamp flow/scripts/route.tcl $(SLICE_COMMON)
slice_inputs_route        = $(SLICE_DIR)/global_route.stamp flow/scripts/detail_route.tcl $(SLICE_COMMON)
slice_inputs_eco          = $(SLICE_DIR)/route.stamp flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/clock_leaves.tcl flow/scripts/extract_spef.tcl \
                            flow/scripts/parasitics.tcl constraints/wdec_slice_eco.sdc $(SLICE_COMMON)
slice_inputs_final        = $(SLICE_DIR)/eco.stamp flow/scripts/finish.tcl $(SLICE_COMMON)
slice_inputs_views        = $(SLICE_DIR)/final.stamp flow/scripts/slice_views.tcl flow/scripts/parasitics.tcl constraints/wdec_slice_model.sdc $(SLICE_COMMON)
slice_inputs_gds          = $(SLICE_DIR)/final.stamp flow/scripts/stream_gds.sh
slice_inputs_clock        = $(SLICE_DIR)/views.stamp flow/scripts/slice_clock.tcl constraints/wdec_slice_model.sdc $(SLICE_COMMON)
slice_inputs_report    = $(SLICE_DIR)/detail.stamp flow/scripts/report.tcl flow/scripts/picture.tcl $(SLICE_COMMON)
slice_inputs_abstract  = $(SLICE_DIR)/cts.stamp flow/scripts/abstract.tcl constraints/wdec_slice_model.sdc $(SLICE_COMMON)

slice_script_scan      = scan.tcl
slice_script_floorplan = slice_floorplan.tcl
slice_script_macros    = slice_macros.tcl
slice_script_pins      = slice_pins.tcl
slice_script_pdn       = slice_pdn.tcl
slice_script_place     = place.tcl
slice_script_repair    = repair.tcl
slice_script_detail    = detail.tcl
slice_script_cts          = cts.tcl
slice_script_global_route = route.tcl
slice_script_route        = detail_route.tcl
slice_script_eco          = eco.tcl
slice_script_final        = finish.tcl

$(SLICE_DIR)/scan.stamp:      $(SLICE_DIR)/synth.stamp
$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/scan.stamp
$(SLICE_DIR)/macros.stamp:    $(SLICE_DIR)/floorplan.stamp
$(SLICE_DIR)/pins.stamp:      $(SLICE_DIR)/macros.stamp
$(SLICE_DIR)/pdn.stamp:       $(SLICE_DIR)/pins.stamp
$(SLICE_DIR)/place.stamp:     $(SLICE_DIR)/pdn.stamp
$(SLICE_DIR)/repair.stamp:    $(SLICE_DIR)/place.stamp
$(SLICE_DIR)/detail.stamp:    $(SLICE_DIR)/repair.stamp
$(SLICE_DIR)/cts.stamp:          $(SLICE_DIR)/detail.stamp
$(SLICE_DIR)/global_route.stamp: $(SLICE_DIR)/cts.stamp
$(SLICE_DIR)/route.stamp:        $(SLICE_DIR)/global_route.stamp
$(SLICE_DIR)/eco.stamp:          $(SLICE_DIR)/route.stamp
$(SLICE_DIR)/final.stamp:        $(SLICE_DIR)/eco.stamp
$(SLICE_DIR)/views.stamp:        $(SLICE_DIR)/final.stamp
$(SLICE_DIR)/gds.stamp:          $(SLICE_DIR)/final.stamp
$(SLICE_DIR)/clock.stamp:        $(SLICE_DIR)/views.stamp
$(SLICE_DIR)/report.stamp:    $(SLICE_DIR)/detail.stamp
$(SLICE_DIR)/abstract.stamp:  $(SLICE_DIR)/cts.stamp

$(SLICE_DIR)/scan.odb:      $(SLICE_DIR)/synth.v
$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/scan.odb
$(SLICE_DIR)/macros.odb:    $(SLICE_DIR)/floorplan.odb
$(SLICE_DIR)/pins.odb:      $(SLICE_DIR)/macros.odb
$(SLICE_DIR)/pdn.odb:       $(SLICE_DIR)/pins.odb
$(SLICE_DIR)/place.odb:     $(SLICE_DIR)/pdn.odb
$(SLICE_DIR)/repair.odb:    $(SLICE_DIR)/place.odb
$(SLICE_DIR)/detail.odb:    $(SLICE_DIR)/repair.odb
$(SLICE_DIR)/cts.odb:          $(SLICE_DIR)/detail.odb
$(SLICE_DIR)/global_route.odb: $(SLICE_DIR)/cts.odb
$(SLICE_DIR)/route.odb:        $(SLICE_DIR)/global_route.odb
$(SLICE_DIR)/eco.odb:          $(SLICE_DIR)/route.odb
$(SLICE_DIR)/final.odb:        $(SLICE_DIR)/eco.odb

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
.PHONY: FORCE
FORCE:

$(SLICE_DIR)/%.stamp: FORCE
	@flow/stamp.sh $@ "$(SLICE_ENV) $(SLICE_ORFS_ARGS)" $(slice_inputs_$*)

# Synthesis starts clean, because ORFS judges its inputs by date.
$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.stamp
	@mkdir -p $(SLICE_DIR)/logs
	$(MAKE) $(SLICE_ORFS_ARGS) clean_synth > $(SLICE_DIR)/logs/synth.log 2>&1
	TMPDIR=/tmp $(MAKE) $(SLICE_ORFS_ARGS) $(CURDIR)/$(SLICE_ORFS)/1_2_yosys.v >> $(SLICE_DIR)/logs/synth.log 2>&1
	cp $(SLICE_ORFS)/1_2_yosys.v $@

$(SLICE_DIR)/%.odb: $(SLICE_DIR)/%.stamp
	@mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/$(slice_script_$*) > $(SLICE_DIR)/logs/$*.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/$*.log; exit 1; }

$(SLICE_DIR)/reports/figures.txt: $(SLICE_DIR)/report.stamp $(SLICE_DIR)/detail.odb
	$(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/report.tcl > $(SLICE_DIR)/logs/report.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/report.log; exit 1; }
	$(SLICE_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init flow/scripts/picture.tcl \
	    > $(SLICE_DIR)/logs/picture.log 2>&1

# The abstract and the model of each corner come from separate sessions.
$(SLICE_DIR)/wdec_slice.lef $(SLICE_DIR)/wdec_slice_slow.lib $(SLICE_DIR)/wdec_slice_fast.lib &: \
        $(SLICE_DIR)/abstract.stamp $(SLICE_DIR)/cts.odb
	$(SLICE_ENV) ABSTRACT_SOURCE=cts CORNERS=slow $(OPENROAD_RUN) flow/scripts/abstract.tcl \
	    > $(SLICE_DIR)/logs/abstract_slow.log 2>&1
	$(SLICE_ENV) ABSTRACT_SOURCE=cts CORNERS=fast $(OPENROAD_RUN) flow/scripts/abstract.tcl \
	    > $(SLICE_DIR)/logs/abstract_fast.log 2>&1

# The routed views of each corner come from separate sessions too.
$(SLICE_DIR)/views/wdec_slice.lef $(SLICE_DIR)/views/wdec_slice_slow.lib $(SLICE_DIR)/views/wdec_slice_fast.lib \
$(SLICE_DIR)/views/wdec_slice_typical.lib &: $(SLICE_DIR)/views.stamp $(SLICE_DIR)/final.odb
	for corner in slow fast typical; do \
	    $(SLICE_ENV) CORNERS=$$corner $(OPENROAD_RUN) flow/scripts/slice_views.tcl \
	        > $(SLICE_DIR)/logs/views_$$corner.log 2>&1 || exit 1; \
	done

# Mean register clock arrival by pin slew, for the cluster's tree stage
$(SLICE_DIR)/views/wdec_slice_clock.txt: $(SLICE_DIR)/clock.stamp $(SLICE_DIR)/views/wdec_slice_slow.lib
	$(SLICE_ENV) CORNERS=slow $(OPENROAD_RUN) flow/scripts/slice_clock.tcl \
	    > $(SLICE_DIR)/logs/clock.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/clock.log; exit 1; }

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.stamp $(SLICE_DIR)/final.odb
	flow/scripts/stream_gds.sh $(SLICE_DIR) wdec_slice > $(SLICE_DIR)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: slice_synth slice_scan slice_floorplan slice_macros slice_pins slice_pdn \
        slice_place slice_repair slice_detail slice_report slice_abstract slice_check

slice_synth:     $(SLICE_DIR)/synth.v
slice_scan:      $(SLICE_DIR)/scan.odb
slice_floorplan: $(SLICE_DIR)/floorplan.odb
slice_macros:    $(SLICE_DIR)/macros.odb
slice_pins:      $(SLICE_DIR)/pins.odb
slice_pdn:       $(SLICE_DIR)/pdn.odb
slice_place:     $(SLICE_DIR)/place.odb
slice_repair:    $(SLICE_DIR)/repair.odb
slice_detail:    $(SLICE_DIR)/detail.odb
slice_report:    $(SLICE_DIR)/reports/figures.txt
slice_cts:          $(SLICE_DIR)/cts.odb
slice_global_route: $(SLICE_DIR)/global_route.odb
slice_route:        $(SLICE_DIR)/route.odb
slice_eco:          $(SLICE_DIR)/eco.odb
slice_final:        $(SLICE_DIR)/final.odb
slice_gds:          $(SLICE_DIR)/final.gds
slice_views:        $(SLICE_DIR)/views/wdec_slice.lef $(SLICE_DIR)/views/wdec_slice_slow.lib \
                    $(SLICE_DIR)/views/wdec_slice_fast.lib $(SLICE_DIR)/views/wdec_slice_typical.lib
slice_abstract:  $(SLICE_DIR)/wdec_slice.lef $(SLICE_DIR)/wdec_slice_slow.lib $(SLICE_DIR)/wdec_slice_fast.lib

slice_check_place: $(SLICE_DIR)/place.odb
	LEVEL=wdec_slice ODB=$(SLICE_DIR)/place.odb LIMITS=signoff/wdec_slice.limits.toml TOP_LAYER=M5 GROWTH=1.06 \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl

slice_check: $(SLICE_DIR)/detail.odb
	LEVEL=wdec_slice ODB=$(SLICE_DIR)/detail.odb LIMITS=signoff/wdec_slice.limits.toml TOP_LAYER=M5 \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# doc/slice_layout.png is generated by this target from the routed slice.
.PHONY: slice_picture
slice_picture: $(SLICE_DIR)/final.odb
	PICTURE_DB=$(SLICE_DIR)/final.odb PICTURE_PNG=doc/slice_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -no_init flow/scripts/layout_picture.tcl > $(SLICE_DIR)/logs/layout_picture.log 2>&1

# ----------------------------------------------------------------------------
# Extracted parasitics for flat timing
# ----------------------------------------------------------------------------
$(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb flow/scripts/write_spef.tcl
	$(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/write_spef.tcl > $(SLICE_DIR)/logs/spef.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/spef.log; exit 1; }

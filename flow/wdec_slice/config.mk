# ============================================================================
# config.mk
# Decoder slice synthesis settings for ORFS
# ============================================================================

export PROJECT_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME    = wdec_slice
export PLATFORM       = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/wdec_slice_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. The slow corner maps.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this period.
export ABC_CLOCK_PERIOD_IN_PS  = 909
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

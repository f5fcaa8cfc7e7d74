# ============================================================================
# wdec_slice_flow.sdc
# Decoder slice, functional timing with scan_en free
# ============================================================================
# Placement and repair time the functional period with scan_en unconstrained
# by case analysis, so that the scan paths get hold repair as well.

set core_period 909
set port_budget 590
set scan_enable ""
set input_hold_margin 30

source [file join [file dirname [file normalize [info script]]] wdec_slice.sdc]

# ============================================================================
# wdec_slice_func.sdc
# Decoder slice, functional mode at 1.1 GHz
# ============================================================================

set core_period 909
set port_budget 590
set scan_enable 0

source [file join [file dirname [file normalize [info script]]] wdec_slice.sdc]

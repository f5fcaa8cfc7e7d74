# ============================================================================
# wdec_slice_shift.sdc
# Decoder slice, scan shift mode at 200 MHz
# ============================================================================

set core_period 5000
set port_budget 3250
set scan_enable 1

source [file join [file dirname [file normalize [info script]]] wdec_slice.sdc]

# ============================================================================
# wdec_slice_model.sdc
# Decoder slice, constraints for writing its timing model
# ============================================================================
# The model keeps the arcs of scan_en and of both modes, and its ports carry
# no driver, because write_timing_model would count the driver's delay into
# every arc of the clock pin.

set core_period 909
set port_budget 590
set scan_enable ""
set ::timing_model_view 1

source [file join [file dirname [file normalize [info script]]] wdec_slice.sdc]

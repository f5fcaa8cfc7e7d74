# ============================================================================
# wdec_slice_eco.sdc
# Decoder slice, routed repair with scan_en free
# ============================================================================
# The routed repair times the inputs' hold 8 ps earlier than sign-off's
# budget: flat timing read hold inside a block 4 to 6 ps worse than the
# block alone. The flow's 30 ps (wdec_slice_flow.sdc) stood for the gap
# between placement estimates and the routed clock tree, which the repair
# no longer has, since it times the extracted layout.

set core_period 909
set port_budget 590
set scan_enable ""
set input_hold_margin 8

source [file join [file dirname [file normalize [info script]]] wdec_slice.sdc]

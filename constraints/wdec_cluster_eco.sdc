# ============================================================================
# wdec_cluster_eco.sdc
# Decompression cluster, routed repair with scan_en free
# ============================================================================
# As the flow's constraints, so that the repair also sees the scan hops'
# hold, which sign-off times in mode shift.

set core_period 909
set scan_budget 365
set scan_enable ""

source [file join [file dirname [file normalize [info script]]] wdec_cluster.sdc]

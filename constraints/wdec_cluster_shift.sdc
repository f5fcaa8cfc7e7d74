# ============================================================================
# wdec_cluster_shift.sdc
# Decompression cluster, scan shift mode at 200 MHz
# ============================================================================

set core_period 5000
set scan_budget 2500
set scan_enable 1

source [file join [file dirname [file normalize [info script]]] wdec_cluster.sdc]

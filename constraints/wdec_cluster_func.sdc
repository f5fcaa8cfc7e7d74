# ============================================================================
# wdec_cluster_func.sdc
# Decompression cluster, functional mode at 1.1 GHz
# ============================================================================

set core_period 909
set scan_budget 365
set scan_enable 0

source [file join [file dirname [file normalize [info script]]] wdec_cluster.sdc]

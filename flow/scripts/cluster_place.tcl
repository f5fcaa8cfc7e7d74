# ============================================================================
# cluster_place.tcl
# Cluster global placement and scan chains through the slices
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] cluster_scan_chains.tcl]
open_stage pdn
source [file join [file dirname [info script]] cluster_rc.tcl]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement \
    -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 \
    -timing_driven \
    -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_cluster_chains

write_db $build_dir/place.odb

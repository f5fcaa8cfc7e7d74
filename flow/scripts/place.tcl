# ============================================================================
# place.tcl
# Global placement and scan stitching by location
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
open_stage pdn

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
stitch_scan_chains

write_db $build_dir/place.odb

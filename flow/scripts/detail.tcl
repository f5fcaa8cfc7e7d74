# ============================================================================
# detail.tcl
# Detailed placement
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage repair

# Regions guide global placement only. Repair buffers join no group, and the
# legaliser cannot move them out of a region, so the regions go first.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/detail.odb

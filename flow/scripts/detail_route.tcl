# ============================================================================
# detail_route.tcl
# Detailed routing
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage global_route

detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

write_db $build_dir/route.odb

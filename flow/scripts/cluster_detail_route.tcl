# ============================================================================
# cluster_detail_route.tcl
# Cluster detailed routing and extracted timing
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage global_route

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# open_stage set the signal layers to M2 up to TOP_LAYER, so that no signal
# wire reaches the M8 and M9 power mesh. The trunk nets carry their wide M7
# rule from global routing (cluster_route.tcl).
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

write_db $build_dir/route.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Read from the SPEF of a child session, as in the slice's repair
# (parasitics.tcl), and the constraints after it, as sign-off reads them.
source [file join [file dirname [info script]] parasitics.tcl]
annotate_from_child $build_dir/route.odb $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $reports/routed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $reports/routed_hold.rpt

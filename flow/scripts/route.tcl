# ============================================================================
# route.tcl
# Global routing and post-route repair
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage cts

set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# A quarter of every layer is held back for the detailed router, as in the
# platform; the layers were set in open_stage.
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route \
    -congestion_iterations 60 \
    -congestion_report_file $build_dir/reports/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/global_route.odb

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
# platform; the layers were set in open_stage. The slice's last few dozen
# overflowing edges sit where the transpose SRAMs' pins meet a channel, on
# blocked gcells that the detailed router reaches through the M4 pins, and
# clearing them took the clock nets' spacing rule off one by one without
# end. Routing therefore goes on with them.
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route \
    -congestion_iterations 30 \
    -allow_congestion \
    -congestion_report_file $build_dir/reports/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 5
# The tree stage repaired hold with a margin. Here a small one covers what
# routing took from the input paths (rst_n missed by 2.7 ps in slice-s5):
# with a 20 ps margin against global-route parasitics, 3,929 shift
# endpoints inside it kept repair busy for over 40 minutes.
repair_timing -hold -hold_margin 6

# Endpoints that the repair leaves inside the margin (RSZ-0064) each get a
# hold buffer of their own at the pin, where setup allows it. The input
# registers were left 3.5 ps short in this way (slice-r9).
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 6 -group_path_count 200 -endpoint_path_count 1] {
    lappend hold_ends [get_full_name [get_property $path endpoint]]
}
set hold_pins {}
foreach pin $hold_ends {
    set setup_slack [get_property [get_pins $pin] slack_max]
    if {[string is double -strict $setup_slack] && $setup_slack > 40} {
        lappend hold_pins $pin
    }
}
set hold_index 0
foreach pin [lsort -unique $hold_pins] {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name route_hold_$hold_index -net_name route_hold_net_$hold_index
    incr hold_index
}
puts "route: $hold_index hold buffers at endpoint pins"
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/global_route.odb

# ============================================================================
# cluster_route.tcl
# Cluster global routing and post-route repair
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage cts
source [file join [file dirname [info script]] cluster_rc.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Signals use M2 to M7 (set in open_stage). M8 and M9 carry power only, and
# over the slices only M6 and M7 are free, since the abstract blocks the
# slice's own layers whole.
#
# The slice H-tree's trunk nets were given their wide M7 rule before global
# routing, but the router put the vertical trunk on M5 and its short
# horizontal parts on M4 (cluster-g3). Holding the trunk to M6 and M7 took
# the clock layers of every net in the clock network, tap and ladder nets
# included, and overflowed; with the clock stopped at the spine's taps for
# the pass, the wide rule failed with GRT-0229 and the minimum-width trunk
# still overflowed after 30 iterations, as did a wide rule on M4 and M5
# (cluster-g4 to cluster-g6). The lane nets (the H-tree's and the south
# strip's trunk) now keep M7 in their lanes to themselves: global routing
# gets no M7 there for any net, and once it has run the lane nets' guides
# are set in their lanes (clock_trunk.tcl).
assign_trunk_rule [lane_nets]
reserve_lanes
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route \
    -congestion_iterations 30 \
    -allow_congestion \
    -congestion_report_file $reports/congestion.rpt \
    -verbose
lane_guides

# The constraints with the built tree are read once the parasitics are in
# place, so that the port budgets' reference register is the one that
# sign-off chooses (see cluster_cts.tcl).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Margins from the routed cluster-r1, whose extracted slews reached 460 ps on
# the collection stages' long nets (limit 320), and whose hold at the fast
# corner fell to -34 ps where global routing had left it just met.
# Nets made after the repair stage get its wire length bound too: the scan
# enable of the gate copy in the south strip ran 580 um and its extracted
# slew reached 328.9 ps against 320, and a wire buffer's input 352.6 ps
# (cluster-s5).
repair_design -slew_margin 35 -cap_margin 20 -max_wire_length 150
repair_timing -setup -setup_margin 5 -skip_gate_cloning
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
lane_guides
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $reports/route_hold.rpt

write_db $build_dir/global_route.odb

# ============================================================================
# eco_rounds.tcl
# Checks and marker rounds of the cluster's routed repair, each step in its
# own session
# ============================================================================
# Sourced by cluster_eco.tcl after the repair's first route
# (cluster_eco_route.tcl), which wrote ECO_OUT, the router's report and the
# nets that the route changed (eco_routed.txt, to which each round adds its
# own). The router's markers left by a route, or else those that its
# checker finds over the region of the changed nets and not on the
# database before the route (eco_swaps.odb, whose wires are the detailed
# route's), start up to three rounds on the nets at them
# (eco_incremental.tcl). Each check, round and
# the final timing run in a session of their own (eco_round.tcl), which
# reads the database that the step before wrote: a second detailed_route
# in one session stopped with DRT-0218 on cluster-e17. The output goes on
# in logs/eco_route.log.

source [file join [file dirname [file normalize [info script]]] eco_incremental.tcl]

proc eco_round_session {action round {report ""}} {
    exec env ECO_ROUND_ACTION=$action ECO_ROUND=$round ECO_ROUND_REPORT=$report \
        ECO_ROUND_ODB=$::env(ECO_OUT) ECO_ROUND_ROUTED=$::env(BUILD_DIR)/eco_routed.txt \
        ECO_ROUND_BASELINE=$::env(BUILD_DIR)/eco_swaps.odb \
        openroad -no_init -exit [file join $::eco_script_dir eco_round.tcl] \
        >> $::env(BUILD_DIR)/logs/eco_route.log 2>@ stderr
}

set eco_reports $::env(BUILD_DIR)/reports
set round 0
set report $eco_reports/eco_route_drc.rpt
set left [llength [drc_markers $report]]
while 1 {
    if {!$left} {
        eco_round_session check $round
        set report $eco_reports/eco_check_route$round.rpt
        set left [llength [drc_markers $report]]
    }
    if {!$left || $round == 3} break
    incr round
    eco_round_session route $round $report
    set report $eco_reports/eco_route_drc_round$round.rpt
    set left [llength [drc_markers $report]]
}
puts "eco: $left violations left after $round marker rounds"
eco_round_session finish $round

# ============================================================================
# eco_rounds.tcl
# Marker rounds of the cluster's routed repair, each step in its own session
# ============================================================================
# Sourced by cluster_eco.tcl after the first held-wire route
# (cluster_eco_route.tcl), which wrote ECO_OUT, the nets that it left free
# (eco_free.txt, to which each round adds its own) and the router's report. Violations left between a free
# and a held net, which the router does not move, and those that it does
# not report, which its checker finds over the free nets once the router
# reports none, start up to three rounds on the nets at them
# (eco_markers.tcl). Each check, round and the final timing run in a
# session of their own (eco_round.tcl), which reads the database that the
# step before wrote; the output goes on in logs/eco_route.log.
#
# The rounds do not converge on corner spacing. The router does not judge
# the convex corners of held (special) wires against its own routes: 45 of
# the 50 markers that cluster-e17's third check found lie between a held
# net and one that round 2 had routed, and in 22 of the 23 such corner-
# spacing markers read, a shape of the held net has its corner at the
# marker (of the free net as well in three). Rounds 2 and 3 cleared the 54
# markers of the first route's region, and left 50 new ones elsewhere,
# along the 392 nets that round 2 freed (cluster-e17). Three rounds are kept: the first
# clears the router's own markers, and the later ones leave as many
# corner-spacing markers as they clear.

source [file join [file dirname [file normalize [info script]]] eco_markers.tcl]

proc eco_round_session {action round {report ""}} {
    exec env ECO_ROUND_ACTION=$action ECO_ROUND=$round ECO_ROUND_REPORT=$report \
        ECO_ROUND_ODB=$::env(ECO_OUT) ECO_ROUND_FREE=$::env(BUILD_DIR)/eco_free.txt \
        openroad -no_init -exit [file join $::eco_script_dir eco_round.tcl] \
        >> $::env(BUILD_DIR)/logs/eco_route.log 2>@ stderr
}

set eco_reports $::env(BUILD_DIR)/reports
if {[info exists ::env(ECO_ROUNDS_FROM)]} {
    # Carries on from a database whose round ECO_ROUNDS_FROM ended without
    # router markers, with eco_free.txt as that round wrote it: the next
    # step is the check (cluster-e17, whose first session stopped in round 1).
    set round $::env(ECO_ROUNDS_FROM)
    set left 0
} else {
    set round 0
    set left [llength [drc_markers $eco_reports/eco_route_drc.rpt]]
    set report $eco_reports/eco_route_drc.rpt
}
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

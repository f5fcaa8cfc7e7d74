# ============================================================================
# eco_round.tcl
# One session of the cluster's routed repair after its first route
# ============================================================================
# Run by eco_rounds.tcl, one session for each step, on the database of the
# repair as it stands (ECO_ROUND_ODB), with the nets that any route so far
# changed (ECO_ROUND_ROUTED). ECO_ROUND_ACTION is one of:
#   check   the router's checker over the region of those nets, on this
#           database and on ECO_ROUND_BASELINE, the one before the repair's
#           route; the markers of the first that the second has not are
#           reports/eco_check_route<ECO_ROUND>.rpt,
#   route   round ECO_ROUND on the markers of ECO_ROUND_REPORT; the
#           database is written back, the round's changed nets are added
#           to ECO_ROUND_ROUTED, and the router's report is
#           reports/eco_route_drc_round<ECO_ROUND>.rpt,
#   finish  a net without wire stops the run; the database is extracted in
#           a child session and timed from that SPEF.
# The router runs once in a session.

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
set action    $::env(ECO_ROUND_ACTION)
set odb_file  $::env(ECO_ROUND_ODB)
file mkdir $reports

if {$action eq "finish"} {
    source [file join [file dirname [info script]] views.tcl]
    source [file join [file dirname [info script]] parasitics.tcl]
    read_db $odb_file
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        puts "eco_route: net [$net getName] has no wire"
        incr unrouted
    }
    if {$unrouted} { error "eco_route: $unrouted nets without wire after routing" }

    annotate_from_child $odb_file $build_dir/eco_route.spef
    # The constraints take the built tree's latencies only with this set.
    set ::clock_tree_built 1
    read_sdc [file normalize [file join [file dirname [info script]] ../../constraints/wdec_cluster_eco.sdc]]
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner $corner $build_dir/eco_route.spef }
    puts "eco_route: after"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        > $reports/eco_route_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
        > $reports/eco_route_hold.rpt
} elseif {$action in {check route}} {
    set_thread_count $::env(THREADS)
    source [file join [file dirname [info script]] eco_incremental.tcl]
    read_db $odb_file
    set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
    set block [ord::get_db_block]
    set round $::env(ECO_ROUND)
    if {$action eq "check"} {
        check_region $block [read_nets $block $::env(ECO_ROUND_ROUTED)] $odb_file $::env(ECO_ROUND_BASELINE) route$round
    } else {
        set before [read_nets $block $::env(ECO_ROUND_ROUTED)]
        lassign [route_markers_again $::env(ECO_ROUND_REPORT) $round] left routed
        write_nets [lsort -unique [concat $before $routed]] $::env(ECO_ROUND_ROUTED)
        write_db $odb_file
        puts "eco_route: round $round, $left router markers, [llength $routed] nets routed, written to $odb_file"
    }
} else {
    error "eco_round: unknown action $action"
}

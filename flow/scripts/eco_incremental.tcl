# ============================================================================
# eco_incremental.tcl
# Incremental detailed routing of the cluster's routed repair
# ============================================================================
# Sourced by cluster_eco_route.tcl, which makes the repair's first route, and
# by eco_round.tcl, the session of each later step (eco_rounds.tcl).
#
# The router reads every routed net of the database as its own route, not
# as a fixed shape: its single-step mode (detailed_route -single_step_dr)
# loads the database, finds pin access and stops before its first
# iteration, and each drt::step_dr then runs one iteration with the given
# rip-up mode. The incremental mode (3) routes the nets that have no wire
# and leaves every routed net as it is unless it is at a violation; the
# violation mode (0) rips up and routes again only the nets at the
# router's markers, and drt::step_end writes every net back. The router
# thus judges every wire near the change by all its rules, the convex
# corners of its neighbours' wires included, which it did not for wires
# held as special wiring. In a scratch run outside the flow on the routed
# gcd design that OpenROAD-flow-scripts ships for ASAP7 (441 nets), eight
# resizes and five inserted buffers (26 nets without wire) routed this way
# in 51 s at four threads, with 0 router markers after one incremental and
# one violation iteration; 35 nets changed, and every other net kept its
# wire. The checker, on a 4 um gcell grid (eco_check.tcl), found nothing
# there.
#
# The arguments of drt::step_dr are those of one iteration of the router's
# own schedule: tile size in gcells, offset, maze iterations, the costs of
# a violation, a marker and a fixed shape, the marker decay, the rip-up
# mode (0 violations, 1 all, 3 incremental) and whether the route follows
# the guides.

set ::eco_script_dir [file dirname [file normalize [info script]]]

# Routes the nets without wire, then repairs the router's markers in up to
# MAX_ITERATIONS iterations, offsets and costs as in the router's own
# schedule after its first three. Returns the router's markers left; its
# report is REPORT.
proc incremental_route {report max_iterations} {
    detailed_route -single_step_dr -output_drc $report -verbose 1
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    set left [drt::detailed_route_num_drvs]
    puts "eco_route: incremental iteration, $left router markers"
    for {set i 0} {$left > 0 && $i < $max_iterations} {incr i} {
        set offset [lindex {0 -1 -2 -3 -4 -5 -6} [expr {$i % 7}]]
        set scale [expr {1 << min($i / 7, 4)}]
        drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 0 0
        set left [drt::detailed_route_num_drvs]
        puts "eco_route: violation iteration [expr {$i + 1}], $left router markers"
    }
    drt::step_end
    return $left
}

# The access points that the earlier routing stored are cleared before a
# route: with them, a route on the repaired database crashed while writing
# its own back.
proc clear_access_points {block} {
    set indices {}
    foreach inst [$block getInsts] {
        set index [$inst getPinAccessIdx]
        if {$index >= 0 && $index ni $indices} { lappend indices $index }
    }
    foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index $indices { $master clearPinAccess $index }
        }
    }
}

# ----------------------------------------------------------------------------
# Nets that a route changed
# ----------------------------------------------------------------------------
# A net's wire by its length and its number of entries; a net whose figures
# differ after a route has been routed again. (The wire's bounding box is
# not readable from Tcl.) A net routed again on a path of the same length
# and entries is missed, but such a net lies among the nets beside it.
proc wire_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] none
        } else {
            dict set signatures [$net getName] [list [$wire length] [$wire count]]
        }
    }
    return $signatures
}

proc changed_nets {block before} {
    set nets {}
    dict for {name signature} [wire_signatures $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Nets by name, one a line, between the session of a route and the next.
proc write_nets {nets file} {
    set handle [open $file w]
    foreach net $nets { puts $handle [$net getName] }
    close $handle
}

proc read_nets {block file} {
    set nets {}
    set handle [open $file r]
    while {[gets $handle name] >= 0} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_route: no net $name of $file" }
        lappend nets $net
    }
    close $handle
    return $nets
}

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
# Markers of a detailed_route -output_drc report: {layer x1 y1 x2 y2 nets},
# in microns. A line that is not understood stops the run.
proc drc_markers {report} {
    set markers {}
    set nets {}
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match "violation type:*" $line]} {
            set nets {}
        } elseif {[string match "srcs:*" $line]} {
            foreach source [lrange [split $line " "] 1 end] {
                if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $layer $x1 $y1 $x2 $y2 $nets]
        } else {
            error "eco_route: unparsed line in $report: $line"
        }
    }
    close $handle
    return $markers
}

# ----------------------------------------------------------------------------
# Check of the changed region
# ----------------------------------------------------------------------------
# The router's checker runs after each route over the region of the nets
# that the routes changed, in a session of its own (eco_check.tcl): the
# router's count covers its own tiles, and sign-off judges the whole die.
# A check of the whole die grew past 35 GB and was stopped; a box of 50 by
# 300 um took a minute and 7.5 GB.
#
# Boxes, in database units, over the tiles of TILE_UM that the guides of
# NETS touch (each guide widened by a micron): the tiles of a row are joined
# into runs of at most RUN tiles, and equal runs of neighbouring rows into
# boxes of at most RUN rows.
proc region_boxes {block nets tile_um run} {
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {round($tile_um * $dbu)}]
    set die [$block getDieArea]
    set columns [expr {([$die xMax] + $tile - 1) / $tile}]
    set rows [expr {([$die yMax] + $tile - 1) / $tile}]
    set marked [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set i1 [expr {max(0, ([$box xMin] - $dbu) / $tile)}]
            set i2 [expr {min($columns - 1, ([$box xMax] + $dbu) / $tile)}]
            set j1 [expr {max(0, ([$box yMin] - $dbu) / $tile)}]
            set j2 [expr {min($rows - 1, ([$box yMax] + $dbu) / $tile)}]
            for {set j $j1} {$j <= $j2} {incr j} {
                for {set i $i1} {$i <= $i2} {incr i} { dict set marked $j $i 1 }
            }
        }
    }
    # runs of each row: {first last}
    set runs [dict create]
    foreach j [lsort -integer [dict keys $marked]] {
        set first ""
        foreach i [lsort -integer [dict keys [dict get $marked $j]]] {
            if {$first ne "" && $i == $last + 1 && $i - $first < $run} { set last $i; continue }
            if {$first ne ""} { dict lappend runs $j [list $first $last] }
            set first $i
            set last $i
        }
        dict lappend runs $j [list $first $last]
    }
    set boxes {}
    set open [dict create]
    for {set j 0} {$j <= $rows} {incr j} {
        set here [expr {[dict exists $runs $j] ? [dict get $runs $j] : {}}]
        # a run open since row START goes on while the same run stands in this row
        foreach key [dict keys $open] {
            set start [dict get $open $key]
            if {$key in $here && $j - $start < $run} continue
            lassign $key first last
            lappend boxes [list [expr {$first * $tile}] [expr {$start * $tile}] \
                [expr {min(($last + 1) * $tile, [$die xMax])}] [expr {min($j * $tile, [$die yMax])}]]
            dict unset open $key
        }
        foreach key $here {
            if {![dict exists $open $key]} { dict set open $key $j }
        }
    }
    return $boxes
}

# The checker marks some spots on the gcell lines of its 4 um grid in a
# routed database that sign-off's routing check passes: on the routed
# slice (slice-r14, which passes that check) it gave 26 markers over the
# whole die, end-of-line keep-out, spacing and minimum-width markers of
# single nets at x or y = 32.004 um among them, and a scratch trial of
# this repair on that slice gave the same 26 after its route. So each
# check also runs on the database from before the repair's route
# (BASELINE, whose wires are the detailed route's), and only the markers
# that it does not have count.

# Markers of a report as text, one entry for each, for comparing reports
proc marker_entries {report} {
    set entries {}
    set entry ""
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]] && $entry ne ""} {
            lappend entries $entry
            set entry ""
        }
        append entry $line "\n"
    }
    close $handle
    if {$entry ne ""} { lappend entries $entry }
    return $entries
}

proc run_check {odb_file boxes_file report} {
    file delete $report
    exec env ECO_CHECK_ODB=$odb_file ECO_CHECK_BOXES=$boxes_file ECO_CHECK_REPORT=$report \
        openroad -no_init -exit [file join $::eco_script_dir eco_check.tcl] >@ stdout 2>@ stderr
    if {![file exists $report]} { error "eco_route: the check wrote no report $report" }
    drc_markers $report
}

# Checks the boxes over NETS on ODB_FILE, the database as it stands, and on
# BASELINE, each in a session of its own; returns the report of the
# markers that BASELINE does not have, in the format that drc_markers
# reads.
proc check_region {block nets odb_file baseline name} {
    set boxes [region_boxes $block $nets 50.0 3]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / double($dbu) / $dbu}]
    }
    puts [format "eco_route: %s, %d nets checked in %d boxes of %.0f um2" $name [llength $nets] [llength $boxes] $area]
    set boxes_file $::build_dir/eco_check_boxes.txt
    set handle [open $boxes_file w]
    foreach box $boxes { puts $handle $box }
    close $handle
    set now $::reports/eco_check_${name}_all.rpt
    set before $::reports/eco_check_${name}_baseline.rpt
    run_check $odb_file $boxes_file $now
    run_check $baseline $boxes_file $before
    set old [dict create]
    foreach entry [marker_entries $before] { dict incr old $entry }
    set report $::reports/eco_check_$name.rpt
    set handle [open $report w]
    set new 0
    set kept 0
    foreach entry [marker_entries $now] {
        if {[dict exists $old $entry] && [dict get $old $entry] > 0} {
            dict incr old $entry -1
            incr kept
            continue
        }
        puts -nonewline $handle $entry
        incr new
    }
    close $handle
    puts "eco_route: $name, $new markers in the changed region, and $kept that the database before the route has too"
    return $report
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# One round on the markers of REPORT: every signal net at a marker loses its
# wire and is routed again by the incremental route. Returns the router's
# markers left and the nets that the round changed.
proc route_markers_again {report round} {
    set block [ord::get_db_block]
    set markers [drc_markers $report]
    if {![llength $markers]} { error "eco_route: round $round without markers" }
    set nets {}
    foreach marker $markers {
        foreach name [lindex $marker 5] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco_route: no net $name at a violation" }
            if {[$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
            lappend nets $net
        }
    }
    if {![llength $nets]} { error "eco_route: no signal net at the [llength $markers] violations of $report" }
    puts "eco_route: round $round, [llength $markers] violations, [llength $nets] nets routed again"
    set before [wire_signatures $block]

    # A connection made again marks the net for the incremental global route.
    global_route -start_incremental
    foreach net $nets {
        set term [lindex [$net getITerms] 0]
        if {$term eq ""} { set term [lindex [$net getBTerms] 0] }
        if {$term eq ""} { error "eco_route: net [$net getName] has no terminal" }
        $term disconnect
        $term connect $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $::reports/congestion_eco_round$round.rpt
    clear_access_points $block
    set left [incremental_route $::reports/eco_route_drc_round$round.rpt 24]
    return [list $left [changed_nets $block $before]]
}

# ============================================================================
# eco_markers.tcl
# Routes again the nets at the violations that a held-wire route left
# ============================================================================
# Sourced by cluster_eco_route.tcl, which makes the first held-wire route,
# by eco_rounds.tcl, which runs the rounds below, and by eco_round.tcl, the
# session of each round. The held-wire route can end
# with violations between a free net and a held one, which the router does
# not move: cluster-e13 ended its 64 iterations with six, a short and five
# spacing or end-of-line markers, each between a free and a held net. Others
# the router does not report at all (the box check, below). In each round,
# every net named at a violation loses its wire and is routed again, global
# then detailed; the nets near the markers are free, with the guides that
# they had before they were first held, and every other net is held, as in
# the first route.

set ::eco_script_dir [file dirname [file normalize [info script]]]

# The guides of each held net, so that a net freed again after a route gets
# the guides that it had before it was held. The router needs a guide for
# every net that it routes, and hold_routed_nets clears a held net's guides.
# On cluster-e15 the first round stopped with DRT-0218 ("guide is not
# connected to design") on three nets freed again with the guides kept at
# the first hold, and a net at a violation that had been held got no guide
# from the incremental global route, which started with 38,415 nets
# without guides. So the guides are read from the database before the
# edits (load_guides), for every net that the edits leave alone; a net
# that the edits changed or made keeps the guides that it has when it is
# first held (keep_guides). After each route every free net without
# guides gets its own back (restore_all_guides), before anything else
# reads the database.
set ::held_guides [dict create]
proc load_guides {odb_file guides_file} {
    exec openroad -python -no_init [file join $::eco_script_dir routed_guides.py] \
        $odb_file $guides_file >@ stdout 2>@ stderr
    set handle [open $guides_file r]
    while {[gets $handle line] >= 0} {
        set fields [split $line " "]
        if {[llength $fields] != 8} { error "eco_route: unparsed line in $guides_file: $line" }
        lassign $fields name layer via_layer x1 y1 x2 y2 congested
        dict lappend ::held_guides $name \
            [list $layer [expr {$via_layer eq "-" ? "" : $via_layer}] $x1 $y1 $x2 $y2 $congested]
    }
    close $handle
    puts "eco_route: guides of [dict size $::held_guides] nets read from $odb_file"
}

# A net whose pins the edits changed must not get the guides of before.
proc forget_guides {net} {
    dict unset ::held_guides [$net getName]
}

proc keep_guides {net} {
    if {[dict exists $::held_guides [$net getName]]} return
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set ::held_guides [$net getName] $guides
}

proc restore_guides {net} {
    if {[llength [$net getGuides]] || ![dict exists $::held_guides [$net getName]]} { return 0 }
    set tech [[ord::get_db] getTech]
    foreach guide [dict get $::held_guides [$net getName]] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
        odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    return 1
}

# Every free net without guides gets its guides back; a routed net with two
# pins or more that has none left stops the run.
proc restore_all_guides {block what} {
    set restored 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getGuides]]} continue
        if {[restore_guides $net]} { incr restored; continue }
        if {[$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            error "eco_route: routed net [$net getName] has no guides to restore"
        }
    }
    puts "eco_route: $what, $restored nets given their guides again"
    return $restored
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# Every routed net with shapes in SHAPES_FILE (routed_wires.py) is held: its
# shapes become a special wire, its own wire is detached and its guides are
# kept and cleared. The file leaves out the nets with a shape in a window;
# a net without wire (destroyed by the edits or a round) is not held.
proc hold_routed_nets {block shapes_file} {
    set tech [[$block getDataBase] getTech]
    set handle [open $shapes_file r]
    set held {}
    set current ""
    set skip 0
    set count 0
    while {[gets $handle line] >= 0} {
        set fields [split $line " "]
        set name [lindex $fields 0]
        if {$name ne $current} {
            set current $name
            set net [$block findNet $name]
            set skip [expr {$net eq "NULL" || [$net getWire] eq "NULL"}]
            if {$skip} continue
            set swire [odb::dbSWire_create $net ROUTED]
            lappend held [list $net [$net getWire]]
        }
        if {$skip} continue
        set what [lindex $fields 1]
        if {[string index $what 0] eq "@"} {
            set via_name [string range $what 1 end]
            set via [$tech findVia $via_name]
            if {$via eq "NULL"} { set via [$block findVia $via_name] }
            if {$via eq "NULL"} { error "eco_route: no via $via_name" }
            odb::dbSBox_create $swire $via [lindex $fields 2] [lindex $fields 3] NONE
        } else {
            set layer [$tech findLayer $what]
            if {$layer eq "NULL"} { error "eco_route: no layer $what" }
            lassign [lrange $fields 2 5] x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
        incr count
    }
    close $handle
    foreach pair $held {
        lassign $pair net wire
        $wire detach
        keep_guides $net
        $net clearGuides
        $net setSpecial
    }
    puts "eco_route: [llength $held] nets held with $count shapes"
    return $held
}

proc release_routed_nets {held} {
    foreach pair $held {
        lassign $pair net wire
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
    }
    puts "eco_route: [llength $held] nets released"
}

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
# Box check of the free nets
# ----------------------------------------------------------------------------
# The router judges its own routes against the held wires only in part: on
# cluster-e15 it ended the repair with no violation, and sign-off read 55
# corner-spacing markers, each between a net that the first route left free
# and one that it held (cluster-s16). So after each route the router's own
# checker runs over the region of the nets that were free in it, in a
# session of its own (eco_check.tcl), and its markers start the next round.
# A check of the whole die grew past 35 GB and was stopped; a box of 50 by
# 300 um took a minute and 7.5 GB.

# Nets that the route left free: routed and not special (held nets are
# special until they are released). Read before the release.
proc free_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        lappend nets $net
    }
    return $nets
}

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

# Nets by name, one a line, between the session of a route and the next.
proc write_free_nets {nets file} {
    set handle [open $file w]
    foreach net $nets { puts $handle [$net getName] }
    close $handle
}

proc read_free_nets {block file} {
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

# Checks the boxes over NETS on ODB_FILE, the database as it stands, in a
# session of its own; returns the report, in the format that drc_markers
# reads.
proc check_free_region {block nets odb_file name} {
    set boxes [region_boxes $block $nets 50.0 3]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / double($dbu) / $dbu}]
    }
    puts [format "eco_route: %s, %d nets checked in %d boxes of %.0f um2" $name [llength $nets] [llength $boxes] $area]
    set boxes_file $::build_dir/eco_check_boxes.txt
    set report $::reports/eco_check_$name.rpt
    set handle [open $boxes_file w]
    foreach box $boxes { puts $handle $box }
    close $handle
    file delete $report
    exec env ECO_CHECK_ODB=$odb_file ECO_CHECK_BOXES=$boxes_file ECO_CHECK_REPORT=$report \
        openroad -no_init -exit [file join $::eco_script_dir eco_check.tcl] >@ stdout 2>@ stderr
    if {![file exists $report]} { error "eco_route: the check wrote no report $report" }
    puts "eco_route: $name, [llength [drc_markers $report]] markers in the free region"
    return $report
}

# One round on the markers of REPORT; returns the router's markers left and
# the nets that were free in the round's route.
proc route_markers_again {report round} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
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

    # Windows: each marker widened by 0.1 um on its layer and the layers
    # next to it, so that the held nets at it are free as well, and few
    # others: each net that a round frees is routed anew and meets held
    # wires along its way. A scratch round on cluster-e15 that took the new
    # guides as windows too, and markers widened by a micron, freed 10,685
    # nets for 58 markers and had 1,129 violations at 40% of its first
    # iteration; with 0.1 um and no guide windows it freed 350 nets for 48
    # markers and ended with 2.
    set windows $::build_dir/eco_windows_round$round.txt
    set handle [open $windows w]
    set count 0
    set margin [expr {round(0.1 * $dbu)}]
    foreach marker $markers {
        lassign $marker name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "eco_route: no layer $name" }
        set level [$layer getRoutingLevel]
        set x1 [expr {round($x1 * $dbu) - $margin}]
        set y1 [expr {round($y1 * $dbu) - $margin}]
        set x2 [expr {round($x2 * $dbu) + $margin}]
        set y2 [expr {round($y2 * $dbu) + $margin}]
        foreach other [$tech getLayers] {
            if {[$other getType] ne "ROUTING"} continue
            if {abs([$other getRoutingLevel] - $level) > 1} continue
            puts $handle "[$other getName] $x1 $y1 $x2 $y2"
            incr count
        }
    }
    close $handle
    puts "eco_route: round $round, $count windows"

    set odb_file $::build_dir/eco_round$round.odb
    write_db $odb_file
    exec openroad -python -no_init [file join $::eco_script_dir routed_wires.py] \
        $odb_file $::build_dir/eco_wires_round$round.txt $windows >@ stdout 2>@ stderr
    set held [hold_routed_nets $block $::build_dir/eco_wires_round$round.txt]
    clear_access_points $block
    set round_report $::reports/eco_route_drc_round$round.rpt
    # A round's last markers stay from about the tenth iteration on (the
    # scratch round above: 2 from its 7th iteration to its 48th), so it
    # stops at 24.
    detailed_route -output_drc $round_report -droute_end_iter 24 -verbose 1
    set free [free_nets $block]
    release_routed_nets $held
    restore_all_guides $block "after round $round"
    file delete $odb_file
    return [list [llength [drc_markers $round_report]] $free]
}

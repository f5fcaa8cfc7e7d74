# ============================================================================
# clock_trunk.tcl
# Clock trunk in lanes of M7 between the supply straps
# ============================================================================
# The slice H-tree and the south strip's trunk rungs run up the spine in two
# lanes: the gaps between the M7 supply straps nearest the spine's middle
# (3.77 um each between a VDD and a VSS strap). Global routing keeps every
# other net off M7 in the lanes' gaps, and the lane nets take guides of their
# own there, on wide M7, each in a gcell column where no other lane net
# overlaps it, so that the detailed router puts them in the lanes. Routed on minimum-width M4 to M6 among the spine's wires, the
# trunk took 0.53 ps/um (cluster-r7) and its hops 31.6 to 64.1 ps of wire
# each (cluster-r8); the H-tree alone, routed in its lane with the other
# signal nets taken out, took 11.1 to 22.5 ps a hop and reached the slice
# pins at 318.0 to 323.6 ps at SS (lane probe, against 457.3 to 479.2 on
# cluster-r8).

# Lane nets take wires 0.16 um wide on M7, the next width that the layer's
# width table allows after the minimum, at twice the usual spacing. The
# other layers keep their defaults, so the pins are reached as usual. The
# extraction rules hold one width for M7, so sign-off's extraction gives the
# wide wire the resistance per um of a minimum-width one (12.35 ohm/um on
# the probe); the gain that it sees is from M7 itself and from the lane.
proc assign_trunk_rule {nets} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set rule  [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} { continue }
            set layer_rule [odb::dbTechLayerRule_create $rule $layer]
            if {[$layer getName] eq "M7"} {
                $layer_rule setWidth   [expr {round(0.16 * $dbu)}]
                $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
            } else {
                $layer_rule setWidth   [$layer getWidth]
                $layer_rule setSpacing [$layer getSpacing]
            }
        }
    }
    foreach net $nets { $net setNonDefaultRule $rule }
    puts "trunk: [llength $nets] nets on the wide rule"
}

# ----------------------------------------------------------------------------
# Clock lanes in the M7 supply gaps
# ----------------------------------------------------------------------------
# Gaps wider than 2 um between the M7 supply straps that run the whole core height, as
# {x_min x_max} in um, west to east.
proc supply_gaps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                if {[$box yMax] - [$box yMin] < 0.9 * [$core dy]} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set gaps {}
    for {set i 1} {$i < [llength $straps]} {incr i} {
        set left  [lindex $straps [expr {$i - 1}] 1]
        set right [lindex $straps $i 0]
        if {$right - $left > 2 * $dbu} { lappend gaps [list [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]] }
    }
    return $gaps
}

# Centre of the gap nearest x, and of the gap next to it on the west
proc lane_centres {x} {
    set gaps [supply_gaps]
    set best 0
    for {set i 0} {$i < [llength $gaps]} {incr i} {
        lassign [lindex $gaps $i] x0 x1
        lassign [lindex $gaps $best] b0 b1
        if {abs(($x0 + $x1) / 2 - $x) < abs(($b0 + $b1) / 2 - $x)} { set best $i }
    }
    if {$best == 0} { error "lanes: no supply gap west of the one at $x um" }
    lassign [lindex $gaps $best] x0 x1
    lassign [lindex $gaps [expr {$best - 1}]] w0 w1
    return [list [expr {($x0 + $x1) / 2}] [expr {($w0 + $w1) / 2}]]
}

# ----------------------------------------------------------------------------
# Lane nets and their wire model
# ----------------------------------------------------------------------------
# Nets of the slice H-tree from the root to the row leaves, and of the south
# strip's trunk rungs.
proc lane_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {([string match slice_clk_* $name] && ![string match *_leaf_clk $name])
            || [string match spine_clk_strip_trunk*_clk $name]} {
            lappend nets $net
        }
    }
    return $nets
}


# ----------------------------------------------------------------------------
# Lanes in global routing
# ----------------------------------------------------------------------------
# Lane x positions (dbu) of the lane nets, from their drivers
proc lane_columns {} {
    set xs {}
    foreach net [lane_nets] {
        set box [[$net getFirstOutput] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x ni $xs} { lappend xs $x }
    }
    return $xs
}

# The gcell span {low high} (dbu) that holds a value
proc gcell_span {edges value} {
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set low  [lindex $edges $i]
        set high [lindex $edges [expr {$i + 1}]]
        if {$value >= $low && $value < $high} { return [list $low $high] }
    }
    return [list [lindex $edges end-1] [lindex $edges end]]
}

# The supply gap {x_min x_max} (um) that holds x (um)
proc lane_gap {x} {
    foreach gap [supply_gaps] {
        lassign $gap x0 x1
        if {$x >= $x0 && $x <= $x1} { return $gap }
    }
    error "lanes: no supply gap holds x = $x um"
}

# M7 in each lane's whole supply gap is taken from global routing for every
# net, over the height that the lane nets span. Reserving only 0.8 um around
# the lane (cluster-r9) left the rest of the gap to other nets, and the
# detailed router put two signal nets on M7 in the lane itself.
proc reserve_lanes {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set low  1e12
    set high -1e12
    foreach net [lane_nets] {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set low  [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    set gaps {}
    foreach x [lane_columns] {
        set gap [lane_gap [expr {double($x) / $dbu}]]
        if {$gap ni $gaps} { lappend gaps $gap }
    }
    foreach gap $gaps {
        lassign $gap x0 x1
        set region [list $x0 [expr {$low / $dbu - 1.0}] $x1 [expr {$high / $dbu + 1.0}]]
        set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
        puts [format "lanes: M7 reserved from (%.2f, %.2f) to (%.2f, %.2f) um" {*}$region]
    }
}

# A lane net's M7 span {bottom top} (dbu): the gcell rows of its lowest and
# highest pins
proc lane_span {net ys} {
    set bottom 1e12
    set top   -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lassign [gcell_span $ys [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
        set bottom [expr {min($bottom, $y0)}]
        set top    [expr {max($top, $y1)}]
    }
    return [list $bottom $top]
}

# Each lane net gets a gcell column of its own within its lane's supply gap
# wherever its span overlaps another's. A column is 0.57 um wide and holds
# two wide wires at most; on cluster-r9 the H-tree's nets all shared one
# column, three of them overlapped over 240 to 343 um, and the detailed
# router took the trunk's hops there through M4 to M6 in dozens of jogs
# (slice_clk_trunk_1_clk: 52 um of its 148 um in jogs, 1.2 kohm in one of
# them, 29.4 ps of wire against 19.5 in the lane probe). Nets are taken from
# the lowest span up; each takes the column nearest the gap's middle whose
# nets' spans, widened by one gcell row, it does not overlap. Columns that
# the gap only partly covers are not used. Returns {net column_low
# column_high} for each lane net.
proc lane_assignment {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set row   [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set gaps  [supply_gaps]
    set entries {}
    foreach net [lane_nets] {
        set box [[$net getFirstOutput] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set gap [lane_gap $x]
        lassign [lane_span $net $ys] bottom top
        lappend entries [list $bottom $top [$net getName] $gap $net]
    }
    set result {}
    set taken {}
    foreach entry [lsort -integer -index 0 [lsort -index 2 $entries]] {
        lassign $entry bottom top name gap net
        lassign $gap x0 x1
        set middle [expr {($x0 + $x1) / 2 * $dbu}]
        set columns {}
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set low  [lindex $xs $i]
            set high [lindex $xs [expr {$i + 1}]]
            if {$low >= $x0 * $dbu && $high <= $x1 * $dbu} {
                lappend columns [list [expr {abs(($low + $high) / 2.0 - $middle)}] $low $high]
            }
        }
        if {![llength $columns]} { error "lanes: no whole gcell column in the gap $gap" }
        set choice ""
        foreach column [lsort -real -index 0 $columns] {
            lassign $column distance low high
            set free 1
            if {[dict exists $taken $low]} {
                foreach span [dict get $taken $low] {
                    lassign $span b t
                    if {$bottom - $row < $t && $top + $row > $b} { set free 0; break }
                }
            }
            if {$free} { set choice [list $low $high]; break }
        }
        if {$choice eq ""} {
            error "lanes: no free column in the gap $gap for $name"
        }
        dict lappend taken [lindex $choice 0] [list $bottom $top]
        lappend result [list $net {*}$choice]
        puts [format "lanes: %-32s column %.2f to %.2f um, %.1f to %.1f um" $name \
            [expr {double([lindex $choice 0]) / $dbu}] [expr {double([lindex $choice 1]) / $dbu}] \
            [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
    }
    return $result
}

# After global routing, each lane net's guides are replaced: M7 in its own
# column (lane_assignment) from its lowest pin to its highest, at each pin a
# stack from M1 to M7 in the pin's gcell, and an M6 jog from the pin's gcell
# to the column where they differ.
proc lane_guides {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set count 0
    foreach entry [lane_assignment] {
        lassign $entry net lane_low lane_high
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        lassign [lane_span $net $ys] bottom top
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lassign [gcell_span $xs [expr {([$box xMin] + [$box xMax]) / 2}]] x0 x1
            lassign [gcell_span $ys [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
            foreach name {M1 M2 M3 M4 M5 M6 M7} {
                set layer [$tech findLayer $name]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
            }
            if {$x0 != $lane_low} {
                set layer [$tech findLayer M6]
                odb::dbGuide_create $net $layer $layer \
                    [odb::new_Rect [expr {min($x0, $lane_low)}] $y0 [expr {max($x1, $lane_high)}] $y1] 0
            }
        }
        set layer [$tech findLayer M7]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $lane_low $bottom $lane_high $top] 0
        incr count
    }
    puts "lanes: guides of $count lane nets set in their lanes"
}

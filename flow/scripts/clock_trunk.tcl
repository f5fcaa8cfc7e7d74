# ============================================================================
# clock_trunk.tcl
# Clock trunk in lanes of M7 between the supply straps
# ============================================================================
# The slice H-tree and the south strip's trunk rungs run up the spine in two
# lanes: the gaps between the M7 supply straps nearest the spine's middle
# (3.77 um each between a VDD and a VSS strap). Global routing keeps every
# other net off M7 in the lanes' gcell columns, and the lane nets take guides
# of their own there, on wide M7, so that the detailed router puts them in
# the lanes. Routed on minimum-width M4 to M6 among the spine's wires, the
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

# M7 in each lane's column is taken from global routing for every net, over
# the height that the lane nets span.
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
    foreach x [lane_columns] {
        set region [list [expr {double($x) / $dbu - 0.4}] [expr {$low / $dbu - 1.0}] \
            [expr {double($x) / $dbu + 0.4}] [expr {$high / $dbu + 1.0}]]
        set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
        puts [format "lanes: M7 reserved from (%.2f, %.2f) to (%.2f, %.2f) um" {*}$region]
    }
}

# After global routing, each lane net's guides are replaced: M7 in its
# driver's lane column from its lowest pin to its highest, at each pin a
# stack from M1 to M7 in the pin's gcell, and an M6 jog from the pin's gcell
# to the lane column where they differ.
proc lane_guides {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set count 0
    foreach net [lane_nets] {
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        set box [[$net getFirstOutput] getBBox]
        lassign [gcell_span $xs [expr {([$box xMin] + [$box xMax]) / 2}]] lane_low lane_high
        set bottom 1e12
        set top   -1e12
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lassign [gcell_span $xs [expr {([$box xMin] + [$box xMax]) / 2}]] x0 x1
            lassign [gcell_span $ys [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
            set bottom [expr {min($bottom, $y0)}]
            set top    [expr {max($top, $y1)}]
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

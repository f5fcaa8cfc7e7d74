# ============================================================================
# cluster_scan_chains.tcl
# Cluster scan chains through the slices
# ============================================================================
# Core chain k runs through a spine segment, chain (k mod 2) of slice k/2 and
# a second segment, and the last chain holds the apb_pclk flops. Every chain starts and ends on
# an ungated flop in the north strip beside its pins, so that the scan ports
# see the same clock branch as the other port registers. A synchronizer's
# first stage never ends a chain, because its output would then reach a port.

source [file join [file dirname [info script]] scan_chains.tcl]

# ----------------------------------------------------------------------------
# Slices, pins and flops
# ----------------------------------------------------------------------------
# Hard macros with scan pins, as a dict from index to instance
proc scan_blocks {} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} continue
        if {![regexp {(\d+)$} [$inst getName] -> index]} {
            error "scan: no index in block instance [$inst getName]"
        }
        dict set blocks $index $inst
    }
    return $blocks
}

proc first_stage {flop} {
    return [string match */stage_first* [$flop getName]]
}

proc pin_location {pin} {
    if {[string match *dbBTerm* $pin]} {
        set pins [$pin getBPins]
        if {![llength $pins]} { return {0 0} }
        set box [[lindex $pins 0] getBBox]
    } else {
        set box [$pin getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_distance {flop location} {
    lassign [$flop getLocation] x y
    return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
}

# Remove and return the flop of a list nearest to a location
proc take_nearest {flops_name location} {
    upvar $flops_name flops
    set best -1
    set best_distance 1e30
    set index 0
    foreach flop $flops {
        set distance [flop_distance $flop $location]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} { error "scan: no flop left for an end of a chain" }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    return $flop
}

# Flops of one clock domain whose clock pin sits on the clock port's own net
proc port_branch_flops {flops clock} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    return [lmap flop $flops {
        expr {[[$flop findITerm CLK] getNet] eq $root ? $flop : [continue]}
    }]
}

# ----------------------------------------------------------------------------
# Segments and chains
# ----------------------------------------------------------------------------
# A segment is cut in two around its slice. The flops at or above the slice
# pin are split by x: the chain runs down the west half to the slice pin and
# comes back up the east half after the flops south of the pin, which it
# takes out along one side and back along the other. Every chain thus leaves
# and returns to the north strip over flops of its own. With the whole
# segment ahead of the slice, each slice scan_out ran to the north strip, and
# that hop missed setup by 124.6 ps (cluster-s1). With the way back left
# empty, the last hop of each chain ran 600 to 940 um from the south of the
# spine to its end flop, and missed setup by 73.5 ps in mode func (cluster-s4).
proc split_by_x {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    return [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
}

proc order_segment {flops target} {
    lassign $target target_x target_y
    set north {}
    set south {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$y >= $target_y} { lappend north [list $flop $x $y] } else { lappend south [list $flop $x $y] }
    }
    lassign [split_by_x $north] down up
    lassign [split_by_x $south] out back
    set down [lsort -integer -decreasing -index 2 $down]
    set out  [lsort -integer -decreasing -index 2 $out]
    set back [lsort -integer -increasing -index 2 $back]
    set up   [lsort -integer -increasing -index 2 $up]
    return [list [lmap member $down { lindex $member 0 }] [lmap member [concat $out $back $up] { lindex $member 0 }]]
}

proc stitch_cluster_chains {} {
    set block [ord::get_db_block]
    set slices [scan_blocks]
    set placed [expr {[[$block getDieArea] dy] > 0}]

    set chains [llength [get_ports {scan_in[*]}]]
    set core_chains [expr {$chains - 1}]
    if {$core_chains != 2 * [dict size $slices]} {
        error "scan: $core_chains core chains for [dict size $slices] slices"
    }

    # North strip: above the northmost slice once the slices are placed
    set north_line -1
    if {$placed} {
        dict for {index slice} $slices {
            set north_line [expr {max($north_line, [[$slice getBBox] yMax])}]
        }
    }

    # Chain ends: ungated flops in the north strip, nearest to their pins
    set core_flops [scan_flops_of_clock core_clk]
    set apb_flops  [scan_flops_of_clock apb_pclk]
    set ends {}
    foreach flop [port_branch_flops $core_flops core_clk] {
        if {[lindex [$flop getLocation] 1] > $north_line} { lappend ends $flop }
    }
    set last_flops [lmap flop $ends { expr {[first_stage $flop] ? [continue] : $flop} }]
    set starts {}
    set finishes {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set in_pin  [pin_location [$block findBTerm "scan_in\[$chain\]"]]
        set out_pin [pin_location [$block findBTerm "scan_out\[$chain\]"]]
        set finish [take_nearest last_flops $out_pin]
        set ends [lsearch -all -inline -not -exact $ends $finish]
        lappend finishes $finish
        set start [take_nearest ends $in_pin]
        set last_flops [lsearch -all -inline -not -exact $last_flops $start]
        lappend starts $start
    }
    set endpoints [concat $starts $finishes]
    set segment_flops [lmap flop $core_flops { expr {$flop in $endpoints ? [continue] : $flop} }]

    # Segments: the heights of the slice scan pins cut the spine into levels.
    # A level's flops go to every chain whose slice pin lies at or below it,
    # cut by x among them. The south strip is a level of its own for the
    # chains of the lowest row, so that each of them also takes a share of the
    # spine below its pin. Each chain then holds flops along its whole way
    # from the north strip to its slice and back.
    set targets {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set slice [dict get $slices [expr {$chain / 2}]]
        set pin [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
        lappend targets [list $chain {*}[pin_location $pin]]
    }
    # Pins within 20 um of each other count as one height.
    set dbu [$block getDbUnitsPerMicron]
    set heights {}
    foreach y [lsort -integer [lmap target $targets { lindex $target 2 }]] {
        if {![llength $heights] || $y - [lindex $heights end] > 20 * $dbu} { lappend heights $y }
    }
    set south_line [expr {1 << 40}]
    dict for {index slice} $slices {
        set south_line [expr {min($south_line, [[$slice getBBox] yMin])}]
    }
    set levels [dict create]
    foreach flop $segment_flops {
        lassign [$flop getLocation] x y
        set level [expr {$y < $south_line ? 0 : 1}]
        foreach height [lrange $heights 1 end] {
            if {$y >= $height} { incr level }
        }
        dict lappend levels $level [list $flop $x]
    }
    set segments [dict create]
    for {set chain 0} {$chain < $core_chains} {incr chain} { dict set segments $chain {} }
    dict for {level members} $levels {
        set limit [lindex $heights [expr {max(0, $level - 1)}]]
        set level_chains [lsort -integer -index 1 [lmap target $targets {
            expr {[lindex $target 2] <= $limit + 20 * $dbu ? [list [lindex $target 0] [lindex $target 1]] : [continue]}
        }]]
        set members [lsort -integer -index 1 $members]
        set share [expr {double([llength $members]) / [llength $level_chains]}]
        set position 0
        foreach level_chain $level_chains {
            set part [lrange $members [expr {round($position * $share)}] [expr {round(($position + 1) * $share) - 1}]]
            dict lappend segments [lindex $level_chain 0] {*}[lmap member $part { lindex $member 0 }]
            incr position
        }
    }

    # Stitch the core chains through the slices
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set slice [dict get $slices [expr {$chain / 2}]]
        set slice_in  [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
        set slice_out [$slice findITerm "scan_out\[[expr {$chain % 2}]\]"]
        lassign [order_segment [dict get $segments $chain] [lrange [lindex $targets $chain] 1 2]] down up

        set previous [[$block findBTerm "scan_in\[$chain\]"]  getNet]
        set previous [link_flops [concat [list [lindex $starts $chain]] $down] $previous]
        set tied [$slice_in getNet]
        $slice_in disconnect
        $slice_in connect $previous
        if {$tied ne "NULL" && $tied ne $previous} { remove_dangling_tie $tied }
        set previous [$slice_out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
            $slice_out connect $previous
        }
        set previous [link_flops [concat $up [list [lindex $finishes $chain]]] $previous]
        connect_scan_out $chain $previous
        puts "scan: chain $chain has [expr {[llength $down] + [llength $up] + 2}] spine flops and [$slice getName] chain [expr {$chain % 2}]"
    }

    # The apb_pclk chain, from the flop nearest to its input pin onwards by
    # nearest neighbour, ending on the flop nearest to its output pin
    set chain $core_chains
    set apb_ends [lmap flop $apb_flops { expr {[first_stage $flop] ? [continue] : $flop} }]
    set finish [take_nearest apb_ends [pin_location [$block findBTerm "scan_out\[$chain\]"]]]
    set rest [lsearch -all -inline -not -exact $apb_flops $finish]
    set order [list [take_nearest rest [pin_location [$block findBTerm "scan_in\[$chain\]"]]]]
    while {[llength $rest]} {
        lappend order [take_nearest rest [[lindex $order end] getLocation]]
    }
    lappend order $finish
    set previous [link_flops $order [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    connect_scan_out $chain $previous
    puts "scan: chain $chain has [llength $order] apb_pclk flops"

    set stitched [expr {[llength $core_flops] + [llength $apb_flops]}]
    set total 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
    }
    if {$stitched != $total} {
        error "scan: [expr {$total - $stitched}] scan flops are on no clock domain"
    }
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# SI of each flop from the net before it; returns the last QN net
proc link_flops {flops previous} {
    set block [ord::get_db_block]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        }
        set previous [$qn getNet]
    }
    return $previous
}

proc connect_scan_out {chain net} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne $net} {
        $port disconnect
        $port connect $net
        if {$tied ne "NULL"} { remove_dangling_tie $tied }
    }
}

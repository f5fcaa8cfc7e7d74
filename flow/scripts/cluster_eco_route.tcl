# ============================================================================
# cluster_eco_route.tcl
# Routed repair of the cluster by resizing, buffering and incremental routing
# ============================================================================
# Run by cluster_eco.tcl in a session of its own after the flavour swaps, on
# the database that they wrote (ECO_ODB) and its extracted parasitics
# (ECO_SPEF); it writes ECO_OUT after the first route, with the nets that
# the route changed (eco_routed.txt). Flavour swaps keep every footprint and so
# every wire, but they cannot mend a path whose wires are long and thin: on
# cluster-e10 the enable of slice 7's collection middle-stage gate ran 500 um
# through five SLVT BUFx3 on M3 and missed setup by 68.4 ps at SS after the
# swaps, and two nets that detailed routing had detoured, each driven by a
# BUFx24, gave their sinks 532 ps and 327 ps of slew against 320. Here:
#   1. repair_design buffers the nets over the capacitance and slew limits,
#   2. a net whose sinks still see more than the slew bound by the
#      extracted parasitics gets a buffer halfway from its driver to its
#      worst sink: repair_design estimates a routed net by its straight
#      line, so it does not see a detour,
#   3. repair_timing resizes and buffers the paths with less than the setup
#      margin, without cloning or pin swaps,
#   3a. a leaf buffer far from its registers, whose registers see too much
#      clock-pin slew, moves to their centroid,
#   4. the new, resized and moved cells are legalised with every other cell
#      locked,
#   5. the nets of those cells lose their wires and are routed again,
#      global then detailed, by the router's incremental mode, which takes
#      every other routed net as its own route and moves it only where it
#      meets a violation (eco_incremental.tcl),
# and then, each step in a session of its own (eco_rounds.tcl, eco_round.tcl):
#   5a. the router's checker runs over the region of the nets that the
#      route changed, and the nets at its markers are routed again the same
#      way, in up to three rounds,
#   6. the result is extracted in a child session and timed from that SPEF.
#
# A plain detailed_route on a routed database routes every net again (a
# trial on cluster-e10 took 38 minutes and 27 GB for its first of many
# iterations, for 34 changed nets). The repair of commit 0b4e9f7 held
# every net away from the change as special wiring instead, and the router
# does not judge the convex corners of special wires against its own
# routes: cluster-e17 kept 46 corner-spacing markers at the edge of the
# held region after three marker rounds (cluster-s17).

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_incremental.tcl]

read_db $::env(ECO_ODB)
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] cluster_rc.tcl]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set eco_sdc [file normalize [file join [file dirname [info script]] ../../constraints/wdec_cluster_eco.sdc]]

set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF) }
puts "eco_route: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Location, orientation and master of every cell before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name] && [dict get $::before $name] eq
        [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]}]
}

# ----------------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------------
# Sinks are read by the extracted parasitics, before any edit. The buffer
# takes the sinks over the bound; it stands halfway along the straight line
# from the driver to the worst of them, so that each half is routed anew.
proc detour_buffers {bound_ps cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set plans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set loads {}
        set worst 0.0
        set worst_iterm ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= $bound_ps} continue
            lappend loads $pin
            if {$slew > $worst} { set worst $slew; set worst_iterm $iterm }
        }
        if {![llength $loads]} continue
        lassign [$driver getAvgXY] found dx dy
        lassign [$worst_iterm getAvgXY] found sx sy
        set x [expr {($dx + $sx) / 2.0 / $dbu}]
        set y [expr {($dy + $sy) / 2.0 / $dbu}]
        lappend plans [list [$net getName] $loads $x $y $worst]
    }
    set index 0
    foreach plan $plans {
        lassign $plan name loads x y worst
        incr index
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list $x $y] -buffer_name eco_detour_$index -net_name eco_detour_net_$index
        puts [format "eco_route: net %s (%.1f ps of slew at %d sinks) buffered at (%.1f, %.1f)" \
            $name $worst [llength $loads] $x $y]
    }
    return [llength $plans]
}

# ----------------------------------------------------------------------------
# Leaf buffers far from their registers
# ----------------------------------------------------------------------------
# The tree stage places each leaf buffer from estimated wires, and nothing
# later moves it. On cluster-e15 a BUFx12f stood 38 um (x plus y) from the
# middle of its 21 registers, which it reached over 60.5 um of wire; they
# read 68.6 ps of clock-pin slew at SS here and 66.0 ps at TT in sign-off,
# against 60 (cluster-s16). A clock net whose loads are all registers, two
# or more, whose driver is a buffer more than distance_um from the loads'
# centroid and whose worst register sees more than slew_ps at the slow
# corner has its buffer put at the centroid; legalisation places it there,
# and both its nets are routed again with the other touched nets. A scratch
# trial of this move on cluster-e15 read 24 ps at those registers at SS and
# left the worst hold at FF at +1.09 ps.
proc centre_far_leaves {distance_um slew_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set loads {}
        set registers 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set registers 0; break }
            lappend loads $iterm
        }
        if {!$registers || [llength $loads] < 2} continue
        set sx 0.0
        set sy 0.0
        set worst 0.0
        foreach iterm $loads {
            set box [$iterm getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        set cx [expr {$sx / [llength $loads]}]
        set cy [expr {$sy / [llength $loads]}]
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $cx)
                             + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)) / $dbu}]
        if {$distance <= $distance_um || $worst <= $slew_ps} continue
        set master [$inst getMaster]
        $inst setLocation [expr {round($cx - [$master getWidth] / 2.0)}] \
            [expr {round($cy - [$master getHeight] / 2.0)}]
        incr moved
        puts [format "eco_route: leaf buffer %s moved %.1f um to the centroid of its %d registers (%.1f ps of slew at SS)" \
            [$inst getName] $distance [llength $loads] $worst]
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Delay cells (HB*) and the weakest sizes are kept out, as in synthesis:
# without that, the first trial buffered the detoured net with five HB1xp67.
# The setup margin covers the change of wire when the touched nets are
# routed again: their old parasitics stand for them until then, and a new
# buffer's nets have none.
# repair_design takes no wire length limit here: a new buffer's nets have no
# parasitics (EST-0027, wire load models), so a buffer that splits a long
# wire is timed as if its wires were free. On cluster-e13 it put a BUFx2 on
# the reset net from north_reset to the core registers, 150 um ahead of a
# BUFx3 with 40 sinks, and a path that had +36.0 ps at SS before the repair
# read -42.2 ps once routed and extracted, where repair_timing had counted
# +16.2 ps. The extracted parasitics already give each routed net's slew
# and capacitance, which the limits below judge.
set setup_margin_ps 15
set_dont_use [get_lib_cells {*/HB* */*xp*_ASAP7* */*x1p*_ASAP7*}]
global_route -start_incremental
set detoured [detour_buffers 300.0 BUFx4f_ASAP7_75t_SL]
puts "eco_route: $detoured detoured nets buffered"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning -skip_pin_swap
puts "eco_route: [centre_far_leaves 30.0 60.0] leaf buffers moved to their registers"

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed {}
set touched {}
foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    lappend changed [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco_route: [llength $changed] cells new, resized or moved, $removed removed, [llength $touched] nets routed again"
foreach name $changed { puts "eco_route: changed $name [[[$block findInst $name] getMaster] getName]" }
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_route.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
clear_access_points $block
set signatures [wire_signatures $block]
set left [incremental_route $reports/eco_route_drc.rpt 40]
set changed_nets [changed_nets $block $signatures]
puts "eco_route: first route, $left router markers, [llength $changed_nets] nets routed"
write_nets $changed_nets $build_dir/eco_routed.txt
write_db $::env(ECO_OUT)
puts "eco_route: first route written to $::env(ECO_OUT)"

# ============================================================================
# cluster_cts.tcl
# Cluster clock trees, post-tree repair and clock report
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
open_stage detail
source [file join [file dirname [info script]] cluster_rc.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Sinks off core_clk
# ----------------------------------------------------------------------------
# Every load of core_clk is taken off the port net. The slice clock pins go
# onto an H-tree, and the spine's clock gates and ungated flops go onto taps
# of a delay ladder beside each slice row, so that each register group can be
# moved to the tap whose arrival suits its own depth.
set root_net    [[$block findBTerm core_clk] getNet]
set slice_pins  {}
set spine_sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "wdec_slice"} {
        lappend slice_pins $iterm
    } elseif {[string match ICG* $master] || [string match SDF* $master]} {
        lappend spine_sinks $iterm
    } else {
        error "cts: core_clk drives [$inst getName] ($master)"
    }
    $iterm disconnect
}
puts "cts: [llength $slice_pins] slice clock pins, [llength $spine_sinks] spine sinks taken off core_clk"

# ----------------------------------------------------------------------------
# Slice H-tree
# ----------------------------------------------------------------------------
# From a root buffer at the core_clk pin a trunk runs up the middle of the
# spine to the centre of the slice rows. There the tree splits north and
# south, twice, so that every slice row is reached over the same length of
# wire and the same number of buffers. A leaf buffer on the row drives the
# west and east slice pins, 15 um away on either side. With LVT repeaters
# every 150 um on the lower layers the slice pins arrived 530 ps after
# core_clk (flat-3), about 0.5 ps/um over the 750 um to the north row. The
# tree now has SLVT repeaters, and its buffers stand in a lane between two
# M7 supply straps, where its nets are routed on wide M7 (clock_trunk.tcl).
set tree_cell    BUFx16f_ASAP7_75t_SL
set max_segment  150.0
set tree_buffers {}

proc place_buffer {cell name x y input_net} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend ::tree_buffers $buffer
    return $output
}

# Repeaters from one height to another along the spine middle
proc run_wire {prefix x from_y to_y net} {
    set steps [expr {max(1, int(ceil(abs($to_y - $from_y) / $::max_segment)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
        set net [place_buffer $::tree_cell ${prefix}_$step $x $y $net]
    }
    return $net
}

# Split a sorted list of row heights around their centre, recursively
proc branch {prefix x y net rows} {
    if {[llength $rows] == 1} {
        set row [lindex $rows 0]
        dict set ::row_nets $row $net
        set leaf [place_buffer $::tree_cell ${prefix}_leaf $x $row $net]
        foreach pin [dict get $::row_pins $row] { $pin connect $leaf }
        return
    }
    set half [expr {[llength $rows] / 2}]
    foreach side {south north} part [list [lrange $rows 0 [expr {$half - 1}]] [lrange $rows $half end]] {
        set centre [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        # A row's leaf takes the branch net itself: a repeater at the row
        # would stand beside the leaf with no wire between them (24 ps for
        # nothing, lane probe).
        if {[llength $part] == 1} {
            branch ${prefix}_$side $x $centre $net $part
        } else {
            branch ${prefix}_$side $x $centre [run_wire ${prefix}_$side $x $y $centre $net] $part
        }
    }
}

set row_pins {}
set pin_xs   {}
foreach pin $slice_pins {
    set box [$pin getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    dict lappend row_pins $y $pin
    lappend pin_xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
set rows [lsort -real [dict keys $row_pins]]
if {[llength $rows] & ([llength $rows] - 1)} {
    error "cts: [llength $rows] slice rows, an H-tree needs a power of two"
}
set tree_x   [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
lassign [lane_centres $tree_x] lane_x strip_lane_x
puts [format "cts: lanes at x %.3f um (H-tree) and %.3f um (south strip trunk)" $lane_x $strip_lane_x]
set centre_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
set port_box [[$block findBTerm core_clk] getBBox]
set port_y   [expr {double([$port_box yMax]) / $dbu + 1.0}]

set row_nets {}
set slice_root [place_buffer $tree_cell slice_clk_root $lane_x $port_y $root_net]
set trunk [run_wire slice_clk_trunk $lane_x $port_y $centre_y $slice_root]
branch slice_clk $lane_x $centre_y $trunk $rows
puts [format "cts: slice H-tree of %d buffers, trunk at x %.2f um up to %.2f um" \
    [llength $tree_buffers] $lane_x $centre_y]


# ----------------------------------------------------------------------------
# Spine ladders and taps
# ----------------------------------------------------------------------------
# The slice flops settle about 210 to 290 ps after their pin at the slow corner,
# so the spine's register groups must start well after the H-tree leaves.
# Beside each row leaf a ladder of BUFx4 rungs, about 26 ps apart, continues
# from the leaf's input net. Every register group (each clock gate, and each
# band of ungated flops) has a tap buffer of its own on one rung, and belongs
# to the row nearest it.
set ladder_cell  BUFx4_ASAP7_75t_L
set tap_cell     BUFx12f_ASAP7_75t_SL
set near_cell    BUFx8_ASAP7_75t_SL
set ladder_steps 32
set first_rung   10

# The south strip holds the weight link's segment registers, 120 um below
# the first slice row. Hung on that row's ladder, the
# strip's groups could start no earlier than the row leaf, and segment 0
# arrived 65 ps after its target at the slow corner even from the first
# rung (cluster-s5: port-register skew 84.4 ps against 45.5). The strip has
# a ladder of its own, started from the root buffer beside it, so that its
# groups can be set as early as they need.
set core_box  [$block getCoreArea]
set strip_top [tcl::mathfunc::min {*}[lmap pin $slice_pins {
    expr {double([[[$pin getInst] getBBox] yMin]) / $dbu}}]]
set strip_y   [expr {(double([$core_box yMin]) / $dbu + $strip_top) / 2}]
dict set row_nets $strip_y [[[$block findInst slice_clk_root] findITerm Y] getNet]
lappend rows $strip_y
set rows [lsort -real $rows]

# The strip's ladder was first all LVT BUFx4 rungs side by side, about 580
# ps of cell delay, while a row's ladder starts from the H-tree, which is
# half wire. Cell delay shrinks more at FF than wire delay does, so the
# strip's registers came 60 ps earlier, against the mean register, at FF than
# at SS (cluster-s6: port-register skew 85.8 ps at FF). Its ladder now starts
# with trunk rungs, the H-tree's own cell 150 um apart, which stand in for the
# H-tree up to a row leaf's input (cluster-c10 showed such rungs keep their
# offset across corners), and goes on with rungs like a row's.
#
# Those trunk rungs first stood 75 um either side of the spine's middle in
# the strip, so that each hop was a 150 um horizontal wire. Routed, the
# router put the hops on minimum-width M4 and M6 in the strip, where they
# took 48.5 to 64.1 ps of wire delay against 39.9 to 41.3 ps in the tree
# stage's estimate, while the H-tree's vertical M5 hops of the same length
# took 31.6 to 43.4 ps against 40.0 to 40.2 (cluster-r8 against cluster-c14
# at SS). Every group of the strip therefore came 64 to 76 ps later than
# estimated, the rest within -17.8 to +20.1 ps, and the strip's registers
# missed hold at FF by 35.4 ps (cluster-s9). The trunk rungs now run up the
# spine beside the H-tree's trunk and back, in vertical hops of 150 um and
# two of 75 um at the end, so that the strip's trunk is wire of the kind
# that the estimate already matches, with about the same length of wire and
# number of stages as before. They stand in a lane of their own, beside the
# H-tree's, and are routed on wide M7 like it.
set strip_trunk_heights {150 300 150 0 75}
set strip_trunk_x $strip_lane_x
set rungs {}
foreach row $rows {
    set net [dict get $row_nets $row]
    set nets [list $net]
    if {$row == $strip_y} {
        set step 0
        foreach height $strip_trunk_heights {
            incr step
            set net [place_buffer $tree_cell [format "spine_clk_strip_trunk%d" $step] \
                $strip_trunk_x [expr {$row + $height}] $net]
        }
        set nets [list $net]
    }
    for {set step 1} {$step <= $ladder_steps} {incr step} {
        set net [place_buffer $ladder_cell [format "spine_clk_row%d_rung%d" [lsearch $rows $row] $step] \
            [expr {$tree_x - 4}] $row $net]
        lappend nets $net
    }
    dict set rungs $row $nets
}

proc nearest_row {y} {
    set best ""
    foreach row $::rows {
        if {$best eq "" || abs($row - $y) < abs($best - $y)} { set best $row }
    }
    return $best
}

# Ungated flops are grouped in bands of 50 um, so that each tap tree stays
# compact and is balanced on its own.
set band 50.0
set groups {}
foreach sink $spine_sinks {
    set inst [$sink getInst]
    set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
    set row [nearest_row $y]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set name "spine_clk_tap_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
        dict set groups $name [list $row [list $sink]]
    } else {
        set name [format "spine_clk_tap_ungated_%d" [expr {int($y / $band)}]]
        if {[dict exists $groups $name]} {
            dict set groups $name [list $row [concat [lindex [dict get $groups $name] 1] [list $sink]]]
        } else {
            dict set groups $name [list $row [list $sink]]
        }
    }
}

# A BUFx4 tap drove the wire to a gate up to 150 um away with 250 ps of
# slew at the gate (cluster-r4), and the wire estimate missed a third of its
# delay. Taps are SLVT and larger, and a group more than 60 um from its tap
# gets a repeater beside it.
set tap_nets {}
set near_count 0
dict for {name group} $groups {
    lassign $group row sinks
    set rung [lindex [dict get $rungs $row] $first_rung]
    set tap_x [expr {$tree_x + 4}]
    set net [place_buffer $tap_cell $name $tap_x $row $rung]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        set sum_x [expr {$sum_x + double($x) / $dbu}]
        set sum_y [expr {$sum_y + double($y) / $dbu}]
    }
    set group_x [expr {$sum_x / [llength $sinks]}]
    set group_y [expr {$sum_y / [llength $sinks]}]
    if {abs($group_x - $tap_x) + abs($group_y - $row) > 60.0} {
        set net [place_buffer $near_cell ${name}_near \
            [expr {$group_x + 0.15 * ($tap_x - $group_x)}] [expr {$group_y + 0.15 * ($row - $group_y)}] $net]
        incr near_count
    }
    foreach sink $sinks { $sink connect $net }
    # A gate's tap net has its gate for only sink, and the builder made a
    # tree of four levels across 300 um for one such net (cluster-r5).
    if {[llength $sinks] > 1} { lappend tap_nets [$net getName] }
}
puts "cts: $near_count groups with a repeater beside them"
puts "cts: [dict size $groups] spine register groups on ladders of $ladder_steps rungs"

global_connect
detailed_placement
foreach buffer $tree_buffers { $buffer setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Group trees
# ----------------------------------------------------------------------------
# The builder makes a tree below every tap, below every clock gate and for
# apb_pclk. LVT buffers, clock wires on M5 (set in open_stage). The net names
# go in as one plain string, because a Tcl list braces the escaped bus names
# and the builder then finds none of them (CTS-0056).
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend gated_nets [$output getName] }
}
set apb_net [[[$block findBTerm apb_pclk] getNet] getName]

clock_tree_synthesis \
    -clk_nets [join [concat $tap_nets $gated_nets $apb_net] " "] \
    -root_buf BUFx4_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40

# One capture group's leaf left three flops 60 ps after the rest
# (cluster-c6), as in the slice.
source [file join [file dirname [info script]] clock_leaves.tcl]
split_long_leaves 45.0

# ----------------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------------
# The builder comes back with a copy of a clock gate whose registers lie far
# apart: two registers of the collection's capture group 6 are placed in the
# south strip, 530 um from the rest, and the copy beside them (clone_1_...)
# hung on the original's tap net. Its clock then ran 530 um through three
# wire buffers, arrived 300 ps after the group's, and 52 scan hops into the
# group missed hold by 60 ps at FF (cluster-s5). Each copy becomes a group of
# its own, with a tap on its nearest row's ladder and a repeater beside it,
# and the rung choice below balances it like the others.
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match clone* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set old_net [$clock getNet]
    if {$old_net eq "NULL" || ![string match spine_clk_tap_* [$old_net getName]]} {
        puts "cts: warning: gate copy [$inst getName] is clocked from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}]"
    }
    $clock disconnect
    lassign [$inst getLocation] x y
    set gate_x [expr {double($x) / $dbu}]
    set gate_y [expr {double($y) / $dbu}]
    set row [nearest_row $gate_y]
    set name "spine_clk_tap_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set tap_x [expr {$tree_x + 4}]
    set net [place_buffer $tap_cell $name $tap_x $row [lindex [dict get $rungs $row] $first_rung]]
    if {abs($gate_x - $tap_x) + abs($gate_y - $row) > 60.0} {
        set net [place_buffer $near_cell ${name}_near \
            [expr {$gate_x + 0.15 * ($tap_x - $gate_x)}] [expr {$gate_y + 0.15 * ($row - $gate_y)}] $net]
    }
    $clock connect $net
    dict set groups $name [list $row [list $clock]]
    incr copies
    puts [format "cts: gate copy %s at (%.1f, %.1f) um gets tap %s on row %.1f" \
        [$inst getName] $gate_x $gate_y $name $row]
}
puts "cts: $copies gate copies made groups of their own"

# The builder also moves each gate towards its registers: the gate of link
# segment 0 went 53 um west, while its repeater stayed beside the old place,
# so 90 um of wire ran from the repeater to the gate, and the segment's
# registers arrived 50 ps after the other segments' (cluster-s5, port skew
# 84.4 ps against 45.5). Each gate's repeater now moves beside the gate's
# new place, and a gate that has moved more than 60 um from its tap gets one.
set near_moved 0
set near_added 0
dict for {name group} $groups {
    lassign $group row sinks
    if {[llength $sinks] != 1} continue
    set gate [[lindex $sinks 0] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    lassign [$gate getLocation] x y
    set gate_x [expr {double($x) / $dbu}]
    set gate_y [expr {double($y) / $dbu}]
    set tap_x [expr {$tree_x + 4}]
    set near_x [expr {$gate_x + 0.15 * ($tap_x - $gate_x)}]
    set near_y [expr {$gate_y + 0.15 * ($row - $gate_y)}]
    set near [$block findInst ${name}_near]
    if {$near ne "NULL"} {
        set master [$near getMaster]
        $near setPlacementStatus PLACED
        $near setLocation [expr {round($near_x * $dbu - [$master getWidth] / 2)}] \
            [expr {round($near_y * $dbu - [$master getHeight] / 2)}]
        incr near_moved
    } elseif {abs($gate_x - $tap_x) + abs($gate_y - $row) > 60.0} {
        set clock [lindex $sinks 0]
        set tap_net [$clock getNet]
        $clock disconnect
        $clock connect [place_buffer $near_cell ${name}_near $near_x $near_y $tap_net]
        incr near_added
    }
}
puts "cts: $near_moved gate repeaters moved beside their gates, $near_added added"
foreach buffer $tree_buffers { $buffer setPlacementStatus PLACED }
detailed_placement
foreach buffer $tree_buffers { $buffer setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The port budgets' reference register is chosen when the constraints are
# read with the tree built, from the arrivals of that moment. They are read
# once the taps sit on their rungs (before the timing repair below), and with
# the parasitics estimated, as sign-off reads its parasitics before the SDC.
# Until then the clocks of the stage's first reading are propagated.
set_propagated_clock [all_clocks]
# Estimated again first: without it repair_clock_nets stopped with EST-0104
# once the gates' tap nets were left out of the builder's list.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrival of core_clk at the spine flops and at the slice clock pins, slow
# corner. A slice's own flops see its pin arrival plus the clock tree path
# of its model, so the flat spread is estimated from both.
proc model_clock_path {type} {
    set channel [open $::env(SLICE_LIB_SLOW)]
    set text [read $channel]
    close $channel
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "cts: no $type in $::env(SLICE_LIB_SLOW)"
    }
    return $value
}

proc spine_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {"core_clk" ni [get_property [get_property $pin clocks] full_name]} continue
        lappend pins $pin
    }
    return $pins
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

proc clock_report {file} {
    set internal_min [model_clock_path min_clock_tree_path]
    set internal_max [model_clock_path max_clock_tree_path]

    set spine [lsort -real [lmap pin [spine_clock_pins] { arrival $pin }]]
    set pins {}
    foreach pin [get_pins u_slice*/clk] {
        lappend pins [list [get_full_name $pin] [arrival $pin]]
    }
    set arrivals [lsort -real [lmap entry $pins { lindex $entry 1 }]]
    set flat_min [expr {min([lindex $spine 0], [lindex $arrivals 0] + $internal_min)}]
    set flat_max [expr {max([lindex $spine end], [lindex $arrivals end] + $internal_max)}]

    set out [open $file w]
    puts $out [format "%-40s %9s %9s %9s" group min_ps max_ps spread_ps]
    foreach {label low high} [list \
        "spine flops ([llength $spine])"       [lindex $spine 0] [lindex $spine end] \
        "slice clock pins ([llength $pins])"   [lindex $arrivals 0] [lindex $arrivals end] \
        "slice internal, model"                $internal_min $internal_max \
        "slice flops, estimate"                [expr {[lindex $arrivals 0] + $internal_min}] [expr {[lindex $arrivals end] + $internal_max}] \
        "flat estimate, spine and slice flops" $flat_min $flat_max] {
        puts $out [format "%-40s %9.1f %9.1f %9.1f" $label $low $high [expr {$high - $low}]]
    }
    puts $out ""
    foreach entry $pins {
        puts $out [format "%-40s %9.1f" {*}$entry]
    }
    close $out
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# ----------------------------------------------------------------------------
# Groups onto their rungs
# ----------------------------------------------------------------------------
# A group's depth runs from its tap input to the middle of its flops'
# arrivals at the slow corner. Each tap is moved to the rung whose arrival
# plus that depth comes closest to the middle of the slice flops' range.
# Moving taps changes the rungs' loads, so the choice is repeated.
proc clock_sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend sinks [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^(BUF|ICG|CLKBUF)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $sinks
}

set slice_clock_pins [get_pins u_slice*/clk]

# The slice's mean register arrival after its clock pin, at the pin's slew
# (slice_clock.tcl). The spine's groups aim at the slice pin plus that mean,
# so that the spine's registers and the slice's share one mean, as the port
# budgets and flat timing count from it. The middle of the timing model's
# clock tree paths (191.0 to 245.0 ps on slice-e5) is the mean at an ideal
# edge. Flat timing's reference register, a slice register, sat 26 ps after
# the cluster's own, a spine register (flat-9), and an input path that met
# in the cluster's own timing missed by 3.2 ps flat.
proc read_slice_clock {file} {
    set table {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9]+)\s*$} $line -> slew mean]} {
            error "cts: unparsed line in $file: $line"
        }
        lappend table [list $slew $mean]
    }
    close $channel
    if {[llength $table] < 2} { error "cts: no slew table in $file" }
    return [lsort -real -index 0 $table]
}

proc slice_internal_mean {slew} {
    set table $::slice_clock_table
    set last [expr {[llength $table] - 1}]
    if {$slew <= [lindex $table 0 0]} { return [lindex $table 0 1] }
    if {$slew >= [lindex $table $last 0]} {
        error "cts: slice pin slew $slew ps lies beyond the slice clock table"
    }
    for {set i 1} {$i <= $last} {incr i} {
        lassign [lindex $table [expr {$i - 1}]] s0 m0
        lassign [lindex $table $i] s1 m1
        if {$slew <= $s1} { return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}] }
    }
}

set slice_clock_table [read_slice_clock [file join [file dirname $::env(SLICE_LIB_SLOW)] wdec_slice_clock.txt]]

# Mean over the slice pins of the pin's arrival plus the slice's mean
proc slice_register_mean {} {
    set sum 0.0
    foreach pin $::slice_clock_pins {
        set slew [get_property $pin slew_max_rise]
        set sum [expr {$sum + [arrival $pin] + [slice_internal_mean $slew]}]
    }
    return [expr {$sum / [llength $::slice_clock_pins]}]
}
set group_sinks {}
dict for {name group} $groups {
    dict set group_sinks $name [clock_sinks_below [[[$block findInst $name] findITerm Y] getNet]]
}

# Middle of a group's arrivals
proc group_middle {name} {
    set times [lmap pin [dict get $::group_sinks $name] { arrival $pin }]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Arrival at a rung net, read at any of its loads
proc rung_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return [arrival [get_pins [[$iterm getInst] getName]/A]] }
    }
    return ""
}

# Each tap to the rung nearest its target, keeping its rung unless another
# is better by 3 ps
proc choose_rungs {target} {
    set moved 0
    dict for {name group} $::groups {
        set tap [[ord::get_db_block] findInst $name]
        set depth [expr {[group_middle $name] - [arrival [get_pins $name/A]]}]
        set best [[$tap findITerm A] getNet]
        set best_error [expr {abs([group_middle $name] - $target) - 3.0}]
        foreach net [dict get $::rungs [lindex $group 0]] {
            set time [rung_arrival $net]
            if {$time eq ""} continue
            if {abs($time + $depth - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($time + $depth - $target)}]
            }
        }
        if {$best ne [[$tap findITerm A] getNet]} {
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $best
            incr moved
        }
    }
    return $moved
}

# Rungs are 25 ps apart, so a tap that stays more than 6 ps off its target
# is then sized one step up (earlier) or down (later). A tap is sized in one
# direction only, to avoid chasing the changing rung loads.
set tap_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tap_trend {}
proc size_taps {target} {
    set sized 0
    dict for {name group} $::groups {
        set tap [[ord::get_db_block] findInst $name]
        set error [expr {[group_middle $name] - $target}]
        set size [lsearch $::tap_sizes [[$tap getMaster] getName]]
        set step [expr {$error > 6 ? 1 : $error < -6 ? -1 : 0}]
        if {$step == 0 || ($step > 0 && $size == [llength $::tap_sizes] - 1) || ($step < 0 && $size == 0)} continue
        if {[dict exists $::tap_trend $name] && [dict get $::tap_trend $name] != $step} continue
        dict set ::tap_trend $name $step
        $tap swapMaster [[ord::get_db] findMaster [lindex $::tap_sizes [expr {$size + $step}]]]
        incr sized
    }
    return $sized
}

# A rung drives every tap on it. On cluster-c12 the north row's first
# rung carried 29 taps (60 fF) and took 109 ps where a rung takes about 26,
# so its groups came 45 ps late or, one rung earlier, 70 ps early. A rung with more than four taps takes an SLVT
# BUFx8, and one with more than eight a BUFx16f.
proc size_rungs {} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spine_clk_row[0-9]+_rung[0-9]+$} [$inst getName]]} continue
        set taps 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match spine_clk_tap_* [[$iterm getInst] getName]]} { incr taps }
        }
        set master [expr {$taps > 8 ? "BUFx16f_ASAP7_75t_SL" : $taps > 4 ? "BUFx8_ASAP7_75t_SL" : $::ladder_cell}]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr sized
        }
    }
    return $sized
}

set target [slice_register_mean]
puts [format "cts: spine target %.1f ps (slice pins %.1f ps on average, model middle %.1f ps after them)" $target \
    [mean_arrival $slice_clock_pins] \
    [expr {([model_clock_path min_clock_tree_path] + [model_clock_path max_clock_tree_path]) / 2}]]
for {set pass 1} {$pass <= 4} {incr pass} {
    set moved [choose_rungs $target]
    set sized [size_rungs]
    estimate_parasitics -placement
        puts [format "cts: rung pass %d, %d taps moved, %d rungs sized, target %.1f ps" $pass $moved $sized $target]
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set sized [size_taps $target]
    estimate_parasitics -placement
        set moved [choose_rungs $target]
    size_rungs
    estimate_parasitics -placement
        puts [format "cts: size pass %d, %d taps sized, %d moved" $pass $sized $moved]
}

# ----------------------------------------------------------------------------
# Port register groups at both corners
# ----------------------------------------------------------------------------
# Sign-off holds each register on a port path within 5% of the period of the
# mean register arrival, at every corner. The choice above works at SS, and a
# group whose clock path has more wire than the mean's drifts late at FF: the
# stream registers, 100 um above the north row's ladder, sat 12 to 20 ps after
# the mean at SS and 26 to 35 ps after it at FF (cluster-s6, which also read
# 229 stream inputs short of hold at FF). The groups that hold port registers
# therefore take the rung and tap size for which the larger of the group
# middle's distances from the mean, at SS and at FF, is least. Both corners
# are loaded, so the late arrival is SS's and the early one FF's.
proc port_groups {} {
    set block [ord::get_db_block]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [regexp {clk|^scan_|^apb_|rst} $name]} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend inputs $name } else { lappend outputs $name }
    }
    set registers {}
    foreach pin [port_register_clocks $inputs $outputs] {
        dict set registers [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
    }
    set found {}
    dict for {name sinks} $::group_sinks {
        foreach sink $sinks {
            if {[dict exists $registers [get_full_name [get_cells -of_objects $sink]]]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

proc corner_middle {pins property} {
    set times [lmap pin $pins { get_property $pin $property }]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc corner_mean {pins property} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
    return [expr {$sum / [llength $pins]}]
}

proc balance_port_groups {names} {
    set block [ord::get_db_block]
    set spine [spine_clock_pins]
    set mean_slow [corner_mean $spine arrival_max_rise]
    set mean_fast [corner_mean $spine arrival_min_rise]
    set changed 0
    foreach name $names {
        set tap [$block findInst $name]
        set sinks [dict get $::group_sinks $name]
        set input [get_pins $name/A]
        set original [[$tap getMaster] getName]
        set best ""
        foreach size $::tap_sizes {
            $tap swapMaster [[ord::get_db] findMaster $size]
            set depth_slow [expr {[corner_middle $sinks arrival_max_rise] - [get_property $input arrival_max_rise]}]
            set depth_fast [expr {[corner_middle $sinks arrival_min_rise] - [get_property $input arrival_min_rise]}]
            foreach net [dict get $::rungs [lindex [dict get $::groups $name] 0]] {
                set load ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { set load [get_pins [[$iterm getInst] getName]/A]; break }
                }
                if {$load eq ""} continue
                set off_slow [expr {[get_property $load arrival_max_rise] + $depth_slow - $mean_slow}]
                set off_fast [expr {[get_property $load arrival_min_rise] + $depth_fast - $mean_fast}]
                set cost [expr {max(abs($off_slow), abs($off_fast))}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $size $net $off_slow $off_fast]
                }
            }
        }
        lassign $best cost size net off_slow off_fast
        $tap swapMaster [[ord::get_db] findMaster $size]
        if {$size ne $original || [[$tap findITerm A] getNet] ne $net} { incr changed }
        if {[[$tap findITerm A] getNet] ne $net} {
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
        }
        puts [format "cts: port group %s: %s on %s, predicted %+.1f ps at SS and %+.1f ps at FF from the mean" \
            $name $size [$net getName] $off_slow $off_fast]
    }
    return $changed
}

set port_group_names [port_groups]
puts "cts: [llength $port_group_names] groups hold port registers"
for {set pass 1} {$pass <= 3} {incr pass} {
    set changed [balance_port_groups $port_group_names]
    size_rungs
    estimate_parasitics -placement
        puts "cts: port pass $pass, $changed groups changed"
}

# ----------------------------------------------------------------------------
# Ladder tops
# ----------------------------------------------------------------------------
# Rungs above the highest tap of each ladder are removed.
set removed 0
foreach row $rows {
    set nets [dict get $rungs $row]
    set last 0
    for {set step 1} {$step < [llength $nets]} {incr step} {
        foreach iterm [[lindex $nets $step] getITerms] {
            if {[$iterm isInputSignal] && [string match spine_clk_tap_* [[$iterm getInst] getName]]} { set last $step }
        }
    }
    for {set step [expr {[llength $nets] - 1}]} {$step > $last} {incr step -1} {
        set net [lindex $nets $step]
        set rung [[$net getFirstOutput] getInst]
        set tree_buffers [lsearch -all -inline -not -exact $tree_buffers $rung]
        odb::dbInst_destroy $rung
        odb::dbNet_destroy $net
        incr removed
    }
    dict set rungs $row [lrange $nets 0 $last]
}
puts "cts: $removed unused rungs removed"

# Resized taps overlap their neighbours until legalized
foreach buffer $tree_buffers { $buffer setPlacementStatus PLACED }
detailed_placement
foreach buffer $tree_buffers { $buffer setPlacementStatus FIRM }
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
clock_report $reports/clock_tree_before_repair.txt

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Read with the parasitics in place: read before them, the reference register
# was chosen from arrivals without wire delay. On cluster-e2 that choice put
# the stream inputs' hold at FF 18 to 22 ps better than sign-off read it
# (-14.8 against -32.8 ps); read after sign-off's parasitics, the same
# session gives sign-off's -32.8 ps.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with a margin for the flat run. Hold
# repair may not cost setup. The last setup pass keeps every buffer, since
# its buffer removal took out hold buffers and left the stream inputs 8 ps
# short of hold.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
clock_report $reports/clock_tree.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $reports/cts_hold.rpt

write_db $build_dir/cts.odb

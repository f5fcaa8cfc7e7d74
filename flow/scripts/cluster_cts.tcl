# ============================================================================
# cluster_cts.tcl
# Cluster clock trees, post-tree repair and clock report
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage detail

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice clock pins off the spine tree
# ----------------------------------------------------------------------------
# The tree builder puts hardened blocks and clock gates on one macro tree,
# which clocked the spine flops 500 ps apart. The slice clock pins are
# therefore taken off core_clk here and driven by an H-tree of their own
# after the builder has made the spine's tree.
set dbu   [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wdec_slice"} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $root_net} {
        error "cts: [$inst getName]/clk is not on core_clk"
    }
    $pin disconnect
    lappend slice_pins $pin
}
puts "cts: [llength $slice_pins] slice clock pins taken off core_clk"

# ----------------------------------------------------------------------------
# Spine and APB trees
# ----------------------------------------------------------------------------
# LVT buffers, clock wires on M5 (set in open_stage). The root drives the
# clock gates, which each get a tree of their own below. apb_pclk gets a
# tree of its own.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40

# ----------------------------------------------------------------------------
# Slice H-tree
# ----------------------------------------------------------------------------
# From a root buffer at the core_clk pin a trunk runs up the middle of the
# spine to the centre of the slice rows. There the tree splits north and
# south, twice, so that every slice row is reached over the same length of
# wire and the same number of buffers. A leaf buffer on the row drives the
# west and east slice pins, 15 um away on either side.
set tree_cell    [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set max_segment  100.0
set tree_buffers {}

proc place_tree_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set master $::tree_cell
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
    set steps [expr {int(ceil(abs($to_y - $from_y) / $::max_segment))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
        set net [place_tree_buffer ${prefix}_$step $x $y $net]
    }
    return $net
}

# Split a sorted list of row heights around their centre, recursively
proc branch {prefix x y net rows} {
    if {[llength $rows] == 1} {
        foreach pin [dict get $::row_pins [lindex $rows 0]] { $pin connect $net }
        return
    }
    set half [expr {[llength $rows] / 2}]
    foreach side {south north} part [list [lrange $rows 0 [expr {$half - 1}]] [lrange $rows $half end]] {
        set centre [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        branch ${prefix}_$side $x $centre [run_wire ${prefix}_$side $x $y $centre $net] $part
    }
}

set row_pins {}
set pin_xs {}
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
set tree_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set centre_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
set port_box [[$block findBTerm core_clk] getBBox]
set port_y [expr {double([$port_box yMax]) / $dbu + 1.0}]

set slice_root [place_tree_buffer slice_clk_root $tree_x $port_y $root_net]
set trunk [run_wire slice_clk_trunk $tree_x $port_y $centre_y $slice_root]
branch slice_clk $tree_x $centre_y $trunk $rows
puts [format "cts: slice H-tree of %d buffers, trunk at x %.2f um up to %.2f um" \
    [llength $tree_buffers] $tree_x $centre_y]
global_connect
detailed_placement
foreach buffer $tree_buffers { $buffer setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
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

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc clock_report {file} {
    set internal_min [model_clock_path min_clock_tree_path]
    set internal_max [model_clock_path max_clock_tree_path]

    set spine [lmap pin $::spine_pins { get_property $pin arrival_max_rise }]
    set pins {}
    foreach pin [get_pins u_slice*/clk] {
        lappend pins [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    set spine [lsort -real $spine]
    set arrivals [lsort -real [lmap entry $pins { lindex $entry 1 }]]
    set flat_min [expr {min([lindex $spine 0], [lindex $arrivals 0] + $internal_min)}]
    set flat_max [expr {max([lindex $spine end], [lindex $arrivals end] + $internal_max)}]

    set out [open $file w]
    puts $out [format "%-40s %9s %9s %9s" group min_ps max_ps spread_ps]
    foreach {label low high} [list \
        "spine flops ([llength $spine])"       [lindex $spine 0] [lindex $spine end] \
        "slice clock pins ([llength $pins])"   [lindex $arrivals 0] [lindex $arrivals end] \
        "slice internal, model"                $internal_min $internal_max \
        "flat estimate, spine and slice flops" $flat_min $flat_max] {
        puts $out [format "%-40s %9.1f %9.1f %9.1f" $label $low $high [expr {$high - $low}]]
    }
    puts $out ""
    foreach entry $pins {
        puts $out [format "%-40s %9.1f" {*}$entry]
    }
    close $out
}

repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates moved up the tree
# ----------------------------------------------------------------------------
# The builder hangs each clock gate on a leaf of the root tree and builds a
# second tree below it, so gated flops were clocked up to 380 ps after the
# ungated ones. Each gate's clock pin is moved to the net of its ancestor
# buffer whose arrival, plus the delay of the gate and its own tree, comes
# closest to the mean arrival at the ungated flops.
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
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $sinks
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || "core_clk" ni [get_property [get_property [get_pins [$inst getName]/CLK] clocks] full_name]} continue
    set below [clock_sinks_below [[$inst findITerm GCLK] getNet]]
    lappend gates [list $inst $below]
    foreach pin $below { dict set gated [get_full_name $pin] 1 }
}
set spine_pins [spine_clock_pins]
set ungated [lmap pin $spine_pins { expr {[dict exists $gated [get_full_name $pin]] ? [continue] : $pin} }]
set ungated_mean [mean_arrival $ungated]
puts [format "cts: %d clock gates, %d ungated spine flops at %.1f ps" [llength $gates] [llength $ungated] $ungated_mean]

set moved 0
foreach entry $gates {
    lassign $entry gate below
    if {![llength $below]} continue
    set gate_pin [get_pins [$gate getName]/CLK]
    set depth [expr {[mean_arrival $below] - [get_property $gate_pin arrival_max_rise]}]
    set target [expr {$ungated_mean - $depth}]
    set best [[$gate findITerm CLK] getNet]
    set best_error [expr {abs([get_property $gate_pin arrival_max_rise] - $target)}]
    set net $best
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
        if {abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    if {$best ne [[$gate findITerm CLK] getNet]} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
        incr moved
    }
}
puts "cts: $moved clock gates moved up the tree"
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
clock_report $reports/clock_tree_gates.txt

# ----------------------------------------------------------------------------
# Slice pins against the spine flops
# ----------------------------------------------------------------------------
# A slice's flops see its pin arrival plus the clock tree path of its model.
# Delay buffers go ahead of the H-tree root, or ahead of the spine tree's
# root, until the middle of the slice's internal range meets the mean
# arrival at the spine flops.
set slice_clock_pins [get_pins u_slice*/clk]
set internal [expr {([model_clock_path min_clock_tree_path] + [model_clock_path max_clock_tree_path]) / 2}]
set spine_roots [lmap load [$root_net getITerms] {
    expr {[$load getInst] eq [$block findInst slice_clk_root] ? [continue] : [[$load getInst] getName]}
}]
if {![llength $spine_roots]} {
    error "cts: core_clk drives no spine tree"
}
set spine_inputs [get_pins [lmap root $spine_roots { expr {"$root/A"} }]]
report_worst_slack -max
clock_report $reports/clock_tree_unbalanced.txt

set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set first_offset ""
for {set step 0} {$step < 40} {incr step} {
    set offset [expr {[mean_arrival $slice_clock_pins] + $internal - [mean_arrival $spine_pins]}]
    puts [format "cts: slice flops %+.1f ps from the spine flops" $offset]
    if {$first_offset eq ""} { set first_offset $offset }
    if {abs($offset) < 8 || $offset * $first_offset < 0} break
    set inputs [expr {$offset < 0 ? [get_pins slice_clk_root/A] : $spine_inputs}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $inputs 0]] \
        -load_pins $inputs -location [list [expr {$port_x + ($offset < 0 ? 3 : -3)}] $port_y] \
        -buffer_name clock_delay_$step -net_name clock_delay_$step
    # insert_buffer names a buffer of its own choice where a net has one load.
    set delay [[[sta::sta_to_db_pin [lindex $inputs 0]] getNet] getFirstOutput]
    if {$offset > 0} { set spine_inputs [get_pins [[$delay getInst] getName]/A] }
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

report_worst_slack -max
clock_report $reports/clock_tree_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with a margin for the flat run. Hold
# repair may not cost setup.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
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

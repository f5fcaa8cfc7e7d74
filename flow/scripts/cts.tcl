# ============================================================================
# cts.tcl
# Clock tree, SRAM clock pins and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage detail

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the flops. Each SRAM clock pin is taken off its net here and hung,
# once the tree is built, on the leaf net of the same gate whose buffer is
# nearest the pin, so that SRAMs and flops settle at the same insertion
# delay. Hung on the nearest flop's leaf instead, an SRAM sat up to 40 um
# from its leaf buffer and arrived 20 ps after the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { continue }
    set flops {}
    foreach sink [$net getITerms] {
        set flop [$sink getInst]
        if {[string match SDF* [[$flop getMaster] getName]]} { lappend flops [$flop getName] }
    }
    if {![llength $flops]} {
        error "cts: no flop shares the clock net [$net getName] of [$inst getName]"
    }
    $clock_pin disconnect
    lappend sram_clocks [$inst getName] $flops
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates by region
# ----------------------------------------------------------------------------
# Each of the slice's four gates drove a tree across the slice, and the
# registers arrived 377 to 484 ps after the clock pin (slice-r8). With a gate
# for each region of about 21 x 32 um, every gated tree stays local and one
# or two buffer levels deep. Gates and clock buffers are SLVT.
source [file join [file dirname [info script]] clock_gates.tcl]
clone_gates_by_region 6 6 32 ICGx2_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Clock wires on M5 (set in open_stage); the root drives the gates and the
# ungated registers, and each gate gets a tree of its own below.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
foreach {sram flops} $sram_clocks {
    set clock_pin [[$block findInst $sram] findITerm clk]
    lassign [$clock_pin getAvgXY] found sram_x sram_y
    if {!$found} {
        error "cts: no shape on the clock pin of $sram"
    }
    set leaves {}
    foreach flop $flops {
        dict set leaves [[[$block findInst $flop] findITerm CLK] getNet] 1
    }
    set nearest ""
    set best 1e18
    foreach leaf [dict keys $leaves] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $clock_pin connect $nearest
    puts [format "cts: %s clocked from %s, %.1f um from its buffer" $sram [$nearest getName] [expr {$best / $dbu}]]
}

# ----------------------------------------------------------------------------
# Root buffer at the clock pin
# ----------------------------------------------------------------------------
# The builder puts its root buffer at the middle of the sinks, about 60 um
# from the pin, and the pin's driver then took 73 ps with 150 ps of slew to
# reach it. A buffer at the pin drives that wire instead.
set clock_net [[$block findBTerm clk] getNet]
set pin_box   [[$block findBTerm clk] getBBox]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set pin_buffer [odb::dbInst_create $block $root_master clk_pin_buffer]
set pin_net    [odb::dbNet_create $block clk_pin_buffer_out]
$pin_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $pin_net
$pin_buffer setLocation [expr {[$pin_box xMax] + 2 * $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$root_master getHeight] / 2}]
$pin_buffer setPlacementStatus PLACED
global_connect

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_leaves.tcl]
split_long_leaves 45.0

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_arrivals tree

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# The builder balances the ungated branch and the shallower gated ones with
# chains of delay buffers, from its own estimate. With the tree built, the
# port registers sat 21 ps after the mean register arrival at FF and missed
# input hold by 11 ps after global routing. Chains are shortened until each
# branch sits at the mean, and the ungated branch, which holds the port
# registers, 10 ps before it.
trim_delay_chains 10.0
detailed_placement
estimate_parasitics -placement
report_clock_arrivals trimmed

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with a margin for the flat run, whose
# hold inside a block read a few ps worse than the block alone.
# Hold fixes may not cost setup: the input ports lost 270 ps to two hold
# buffers each when they were allowed to.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_arrivals repaired
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/cts.odb

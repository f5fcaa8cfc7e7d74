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
# before the flops. Each SRAM clock pin is taken off its net here and hung on
# the leaf net of its nearest flop of the same net once the tree is built, so
# that SRAMs and flops settle at the same insertion delay.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { continue }

    # nearest to the clock pin, not the macro's centre: from the centre, three
    # SRAMs up to 120 um apart shared one leaf net
    lassign [$clock_pin getAvgXY] found sram_x sram_y
    if {!$found} {
        error "cts: no shape on the clock pin of [$inst getName]"
    }
    set nearest ""
    set best 1e18
    foreach sink [$net getITerms] {
        set flop [$sink getInst]
        if {[[$flop getMaster] isBlock] || ![string match SDF* [[$flop getMaster] getName]]} { continue }
        set distance [expr {abs([lindex [$flop getLocation] 0] - $sram_x) + abs([lindex [$flop getLocation] 1] - $sram_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [$flop getName]
        }
    }
    if {$nearest eq ""} {
        error "cts: no flop shares the clock net [$net getName] of [$inst getName]"
    }
    $clock_pin disconnect
    lappend sram_clocks [$inst getName] $nearest
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# LVT buffers, clock wires on M5 (set in open_stage); the root drives the
# gates, which each get a tree of their own below.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
foreach {sram flop} $sram_clocks {
    set leaf [[[$block findInst $flop] findITerm CLK] getNet]
    [[$block findInst $sram] findITerm clk] connect $leaf
    puts "cts: $sram clocked from [$leaf getName] beside $flop"
}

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
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/cts.odb

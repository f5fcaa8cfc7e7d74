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
# The sink clustering left some leaf nets up to 120 um across, and one of
# them broke the clock slew limit after routing. The far half of such a net
# gets a copy of its leaf buffer, driven from the same parent net, so that
# the number of levels stays the same.
set max_span [expr {45.0 * $dbu}]
set split_count 0
foreach pass {1 2 3} {
    set long_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
            }
        }
        if {$driver eq "" || !$leaf || [llength $sinks] < 4} { continue }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
        set xs {}
        set ys {}
        foreach sink $sinks {
            lassign [[$sink getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span_x + $span_y > $max_span} {
            lappend long_nets [list $net $driver $sinks $xs $ys [expr {$span_x >= $span_y}]]
        }
    }
    if {$long_nets eq {}} { break }

    foreach entry $long_nets {
        lassign $entry net driver sinks xs ys along_x
        set keys [expr {$along_x ? $xs : $ys}]

        # two-means along the longer side
        set low  [tcl::mathfunc::min {*}$keys]
        set high [tcl::mathfunc::max {*}$keys]
        foreach step {1 2 3 4 5 6} {
            set low_sum 0.0
            set low_n 0
            set high_sum 0.0
            set high_n 0
            foreach key $keys {
                if {abs($key - $low) <= abs($key - $high)} {
                    set low_sum [expr {$low_sum + $key}]
                    incr low_n
                } else {
                    set high_sum [expr {$high_sum + $key}]
                    incr high_n
                }
            }
            if {$low_n == 0 || $high_n == 0} { break }
            set low  [expr {$low_sum / $low_n}]
            set high [expr {$high_sum / $high_n}]
        }

        # the group away from the driver moves to the copy
        set driver_inst [$driver getInst]
        lassign [$driver_inst getLocation] driver_x driver_y
        set driver_key [expr {$along_x ? $driver_x : $driver_y}]
        set far_is_high [expr {abs($driver_key - $low) <= abs($driver_key - $high)}]
        set far {}
        set far_x 0.0
        set far_y 0.0
        foreach sink $sinks key $keys x $xs y $ys {
            set is_high [expr {abs($key - $low) > abs($key - $high)}]
            if {$is_high == $far_is_high} {
                lappend far $sink
                set far_x [expr {$far_x + $x}]
                set far_y [expr {$far_y + $y}]
            }
        }
        if {[llength $far] == 0 || [llength $far] == [llength $sinks]} { continue }

        set parent [[$driver_inst findITerm A] getNet]
        set name "[$driver_inst getName]_split$pass"
        set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
        $copy setLocation [expr {int($far_x / [llength $far])}] [expr {int($far_y / [llength $far])}]
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block "[$net getName]_split$pass"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm Y] connect $copy_net
        foreach sink $far {
            $sink disconnect
            $sink connect $copy_net
        }
        incr split_count
        puts "cts: [$net getName] split, [llength $far] of [llength $sinks] sinks to $name"
    }
}
puts "cts: $split_count long leaf nets split"
global_connect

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

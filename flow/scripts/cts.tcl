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
# before the flops. Hung afterwards on the nearest leaf net of their gate,
# four SRAMs sat 46 to 73 um from its buffer and arrived last, 297 ps after
# the pin against a mean of 246 ps (slice-r9). Each SRAM clock pin is taken
# off its gate here and gets a copy of that gate beside it below.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "cts: the clock of [$inst getName] does not come from a clock gate"
    }
    $clock_pin disconnect
    lappend sram_gates [$inst getName] [[$driver getInst] getName]
}
puts "cts: [expr {[llength $sram_gates] / 2}] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates by region
# ----------------------------------------------------------------------------
# Each of the slice's four gates drove a tree across the slice, and the
# registers arrived 377 to 484 ps after the clock pin (slice-r8). With a gate
# for each region of about 21 x 32 um, every gated tree stays local and one
# or two buffer levels deep. Gates and clock buffers are SLVT.
source [file join [file dirname [info script]] clock_gates.tcl]
clone_gates_by_region 6 6 32 ICGx2_ASAP7_75t_SL

# A gate copy beside each SRAM clock pin, which the builder balances with
# the other gates. The copies are ICGx4: an ICGx2 driving the 25 fF SRAM
# clock pin alone gave 68 to 70 ps of slew at TT, against 60.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
if {$sram_gate_master eq "NULL"} { error "cts: no ICGx4_ASAP7_75t_SL in the libraries" }
set copy_index 0
foreach {sram gate} $sram_gates {
    incr copy_index
    set clock_pin [[$block findInst $sram] findITerm clk]
    lassign [$clock_pin getAvgXY] found sram_x sram_y
    if {!$found} { error "cts: no shape on the clock pin of $sram" }
    set original [$block findInst $gate]
    set copy [odb::dbInst_create $block $sram_gate_master "${gate}_sram$copy_index"]
    set net  [odb::dbNet_create $block "[$copy getName]_gclk"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    $clock_pin connect $net
    $copy setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
    $copy setPlacementStatus PLACED
    puts "cts: $sram clocked by its own copy of $gate"
}
global_connect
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
buffer_branch_registers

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
lift_late_loads 10.0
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

# ============================================================================
# cluster_eco.tcl
# Routed repair of the cluster by flavour swaps
# ============================================================================
# cluster-s4 missed hold on scan hops and spine paths at FF (-28.0 ps), where
# the flow's wire estimate had left them met, and the clock-pin slew of one
# capture group. As in the slice's repair (eco.tcl), the routed layout is
# timed from its extracted parasitics and only threshold flavours change,
# which keep each cell's footprint and pins, so the wires stay:
#   1. clock buffers whose sinks see more than 75 ps of slew at the slow
#      corner take SLVT,
#   2. the cells of paths that miss setup take SLVT,
#   3. the buffers of paths short of hold at FF take RVT, where their setup
#      slack allows it,
#   4. the launching registers of paths still short of hold take the next
#      slower flavour, where their setup slack allows it,
#   5. a group that captures an input path with little setup moves later
#      by a slower flavour, for the input budgets seen flat, and the delay
#      cells of such a path take SLVT while its hold allows it.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] cluster_rc.tcl]
file mkdir $build_dir/reports

# A name with a hierarchy divider that no module instance stands for: a
# repair made the cell or net at the top and named it after a cell of the
# hierarchy (clone_1_u_spine/gen_collect\[6\]...). The SPEF reader resolves
# a name through the module instances along its path, so it finds no such
# object, and its nets were timed without parasitics. They take the name
# with each divider, bracket and dot as an underscore.
proc flat_names {} {
    set block [ord::get_db_block]
    set modules [dict create]
    foreach modinst [[$block getTopModule] getChildren] { dict set modules [$modinst getName] 1 }
    set renamed 0
    foreach kind {inst net} {
        foreach object [expr {$kind eq "inst" ? [$block getInsts] : [$block getNets]}] {
            set name [$object getName]
            if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first]} continue
            if {[dict exists $modules $first]} continue
            set new [string trimright [regsub -all {[\\/\[\].]+} $name _] _]
            set found [expr {$kind eq "inst" ? [$block findInst $new] : [$block findNet $new]}]
            if {$found ne "NULL"} { error "eco: $kind $new exists" }
            $object rename $new
            puts "eco: $kind $name renamed $new"
            incr renamed
        }
    }
    return $renamed
}

puts "eco: [flat_names] cells and nets renamed"
write_db $build_dir/eco_named.odb

# Parasitics first, then the constraints, as sign-off reads them: the port
# budgets' reference register is chosen from the arrivals at that moment.
set block [ord::get_db_block]
annotate_from_child $build_dir/eco_named.odb $build_dir/eco.spef
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] ../../constraints/wdec_cluster_eco.sdc]]
set_propagated_clock [all_clocks]
# The SDC's port loads, read after the SPEF, are timed wrongly until the SPEF
# is read again: on cluster-r7 this session read -2,826 ps of setup after the
# swaps, where a fresh session on the same database read -38.3 ps.
foreach corner $corners { read_spef -corner $corner $build_dir/eco.spef }
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Hold by flavour
# ----------------------------------------------------------------------------
# Buffers on the 300 worst paths short of hold take RVT while the setup
# slack at their output stays above the guard. Path ends are collected before any property
# is read, since reading a pin's slack frees the paths found.
proc slower_hold_paths {margin_ps setup_guard_ps} {
    set block [ord::get_db_block]
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin_ps \
                      -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    set cells {}
    foreach end $ends {
        # output ports end paths too, and are not pins
        set pin [get_pins -quiet $end]
        if {$pin eq ""} { continue }
        set path [find_timing_paths -path_delay min -to $pin]
        foreach point [get_property $path points] {
            set inst_name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {$inst_name ni $cells} { lappend cells $inst_name }
        }
    }
    set swapped 0
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
        if {![is_buffer_master [$inst getMaster]]} { continue }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} { continue }
        set slack [get_property [get_pins $name/Y] slack_max]
        if {![string is double -strict $slack] || $slack < $setup_guard_ps} { continue }
        if {[swap_flavour $inst R]} { incr swapped }
    }
    puts "eco: [llength $ends] endpoints short of hold, $swapped path buffers to RVT"
    return $swapped
}

# ----------------------------------------------------------------------------
# Register groups by flavour
# ----------------------------------------------------------------------------
# The tree stage sets each register group on its rung from estimated wires,
# which put the clock nets' capacitance about a third above what the routed
# nets extract, and the trunk's wide M7 wires are not in the estimate at all.
# Routed, the groups moved apart: on cluster-r7 the port registers of the
# north strip's band came 53 ps before the mean register at SS, the link
# segments up to 44 ps after it, setup failed by 38 ps into the north strip
# and hold by 10 ps between groups 55 ps apart. Each group's clock cells are
# taken level by level below its tap (tap, repeater, gate, the builder's
# buffers), and a whole level takes a faster or slower flavour while that
# brings the group's middle nearer the mean: at SS and FF together for a
# group that holds port registers (sign-off holds those within 45.45 ps of
# the mean at every corner), at SS for a group more than 18 ps from it. A
# slower flavour is not taken where it would leave a register's clock slew
# above 75 ps at SS.
proc group_levels {tap} {
    set levels [list [list $tap]]
    set sinks {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    lappend sinks [get_pins [$inst getName]/CLK]
                } elseif {[regexp {^(BUF|ICG|CLKBUF)} $master]} {
                    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                    if {[$output getNet] eq "NULL"} continue
                    lappend level $inst
                    lappend next [$output getNet]
                }
            }
        }
        if {[llength $level]} { lappend levels $level }
        set nets $next
    }
    return [list $levels $sinks]
}

proc sink_middle {pins property} {
    set times [lmap pin $pins { get_property $pin $property }]
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc sink_mean {pins property} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
    return [expr {$sum / [llength $pins]}]
}

proc worst_sink_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
}

proc group_cost {sinks port mean_slow mean_fast} {
    set slow [expr {[sink_middle $sinks arrival_max_rise] - $mean_slow}]
    set fast [expr {[sink_middle $sinks arrival_min_rise] - $mean_fast}]
    set cost [expr {$port ? max(abs($slow), abs($fast)) : abs($slow)}]
    return [list $cost $slow $fast]
}

# The flavour one step faster (-1) or slower (+1), or "" at the end
proc next_flavour {flavour step} {
    set order {R L SL}
    set index [expr {[lsearch $order $flavour] - $step}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    return [lindex $order $index]
}

proc flavour_of {inst} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { return "" }
    return $flavour
}

proc balance_group {name levels sinks port} {
    set spine [lmap pin [get_pins -hierarchical */CLK] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {"core_clk" ni [get_property [get_property $pin clocks] full_name]} continue
        set pin
    }]
    set mean_slow [sink_mean $spine arrival_max_rise]
    set mean_fast [sink_mean $spine arrival_min_rise]
    lassign [group_cost $sinks $port $mean_slow $mean_fast] cost slow fast
    set start [format "%+.1f/%+.1f" $slow $fast]
    if {!$port && $cost <= 18.0} { return 0 }
    set swaps 0
    for {set step 0} {$step < 8 && $cost > 5.0} {incr step} {
        set off [expr {$port && abs($fast) > abs($slow) ? $fast : $slow}]
        set direction [expr {$off > 0 ? -1 : 1}]
        set best ""
        foreach level $levels {
            set old [lmap inst $level { flavour_of $inst }]
            set new [lmap flavour $old { next_flavour $flavour $direction }]
            if {"" in $new || "" in $old} continue
            foreach inst $level flavour $new { swap_flavour $inst $flavour }
            lassign [group_cost $sinks $port $mean_slow $mean_fast] trial
            set slew_ok [expr {$direction < 0 || [worst_sink_slew $sinks] <= 75.0}]
            foreach inst $level flavour $old { swap_flavour $inst $flavour }
            if {$slew_ok && $trial < $cost - 1.0 && ($best eq "" || $trial < [lindex $best 0])} {
                set best [list $trial $level $new]
            }
        }
        if {$best eq ""} break
        lassign $best trial level new
        set old [lmap inst $level { flavour_of $inst }]
        set before [slack_totals]
        foreach inst $level flavour $new { swap_flavour $inst $flavour }
        # A group without port registers moves only while no path of the
        # block loses slack by it.
        if {!$port && ![totals_kept $before [slack_totals]]} {
            foreach inst $level flavour $old { swap_flavour $inst $flavour }
            break
        }
        incr swaps [llength $level]
        lassign [group_cost $sinks $port $mean_slow $mean_fast] cost slow fast
    }
    puts [format "eco: group %s%s from %s to %+.1f/%+.1f ps (SS/FF from the mean), %d cells swapped" \
        $name [expr {$port ? " (ports)" : ""}] $start $slow $fast $swaps]
    return $swaps
}

# Total negative slack of setup and of hold, and the worst of each
proc slack_totals {} {
    return [list [total_negative_slack -max] [total_negative_slack -min] \
        [worst_slack -max] [worst_slack -min]]
}

# Neither total got worse by more than 0.5 ps, nor a worst slack below zero
proc totals_kept {before after} {
    lassign $before setup hold worst_setup worst_hold
    lassign $after new_setup new_hold new_worst_setup new_worst_hold
    return [expr {$new_setup >= $setup - 0.5 && $new_hold >= $hold - 0.5 \
        && $new_worst_setup >= min($worst_setup, 0.0) && $new_worst_hold >= min($worst_hold, 0.0)}]
}

proc balance_groups {} {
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
    set swaps 0
    set groups 0
    foreach tap [$block getInsts] {
        set name [$tap getName]
        if {![string match spine_clk_tap_* $name] || [string match *_near $name]} continue
        lassign [group_levels $tap] levels sinks
        if {![llength $sinks]} continue
        set port 0
        foreach sink $sinks {
            if {[dict exists $registers [get_full_name [get_cells -of_objects $sink]]]} { set port 1; break }
        }
        set count [balance_group $name $levels $sinks $port]
        if {$count} { incr groups }
        incr swaps $count
        if {!$port} { dict set ::group_levels $name $levels }
        foreach sink $sinks { dict set ::sink_group [get_full_name [get_cells -of_objects $sink]] $name }
    }
    puts "eco: $groups register groups moved by $swaps flavour swaps"
}

# ----------------------------------------------------------------------------
# Skew for the paths left short
# ----------------------------------------------------------------------------
# A path still short of setup gets its capture group later, one level one
# flavour slower; one short of hold gets it earlier. Groups with port
# registers stay where the balance above set them. A step is kept only if
# the block's total negative slack of setup and hold together improves and
# no worst slack drops below zero.
set group_levels {}
set sink_group {}
proc skew_repair {side rounds} {
    set direction [expr {$side eq "max" ? 1 : -1}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set groups {}
        foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 200 \
                          -endpoint_path_count 1 -sort_by_slack] {
            set pin [get_property $path endpoint]
            set cells [get_cells -quiet -of_objects $pin]
            if {$cells eq ""} continue
            set name [get_full_name $cells]
            if {[dict exists $::sink_group $name] && [dict exists $::group_levels [dict get $::sink_group $name]]
                && [dict get $::sink_group $name] ni $groups} {
                lappend groups [dict get $::sink_group $name]
            }
        }
        set moved 0
        foreach group $groups {
            foreach level [dict get $::group_levels $group] {
                set old [lmap inst $level { flavour_of $inst }]
                set new [lmap flavour $old { next_flavour $flavour $direction }]
                if {"" in $new || "" in $old} continue
                lassign [set before [slack_totals]] setup hold
                foreach inst $level flavour $new { swap_flavour $inst $flavour }
                lassign [set after [slack_totals]] new_setup new_hold
                if {[totals_kept $before $after] && $new_setup + $new_hold > $setup + $hold + 0.5} {
                    incr moved
                    puts [format "eco: %s skew, group %s %s by one level: setup TNS %.1f to %.1f, hold TNS %.1f to %.1f" \
                        $side $group [expr {$direction > 0 ? "later" : "earlier"}] $setup $new_setup $hold $new_hold]
                    break
                }
                foreach inst $level flavour $old { swap_flavour $inst $flavour }
            }
        }
        if {!$moved} break
    }
}

# ----------------------------------------------------------------------------
# Signal slew by flavour
# ----------------------------------------------------------------------------
# Three repair buffers of the placement stage (BUFx3, LVT) each drive 150 um
# of wire, the repair's wire length bound, to the next one, and their sinks
# read 322.0 to 329.2 ps of slew at SS routed (limit 320, cluster-s9). The
# driver of any signal net whose sinks see more than max_slew_ps at the
# slow corner takes the SLVT flavour of the same size.
proc faster_slow_signals {max_slew_ps} {
    set block [ord::get_db_block]
    set swapped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} { continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { continue }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} { continue }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        if {$worst <= $max_slew_ps} { continue }
        if {[swap_flavour $inst SL]} {
            incr swapped
            puts [format "eco: %s to SLVT (%.1f ps of slew at its sinks)" [$inst getName] $worst]
        }
    }
    puts "eco: $swapped signal drivers to SLVT for slew"
    return $swapped
}

# Hold on a path with no buffer to slow, such as a scan hop from one
# register's QN straight to the next one's SI, is met by the launching
# register taking the next slower flavour while its outputs keep the setup
# guard (as slower_hold_launches does in the slice's repair). The launching
# registers are collected before any swap: a path found before a swap is not
# valid after it, and reading one crashed the timer. On the lane build's
# routed repair one scan hop was left 5.36 ps short of hold at FF with its
# capture register's setup 700 ps clear.
proc slower_hold_starts {margin_ps setup_guard_ps} {
    set starts {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack] {
        set cell [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] 0] pin]]
        if {$cell ne "" && [get_full_name $cell] ni $starts} { lappend starts [get_full_name $cell] }
    }
    set swapped 0
    foreach name $starts {
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { continue }
        if {![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour]} { continue }
        if {![swap_flavour $inst [dict get {SL L L R} $flavour]]} { continue }
        set setup 1e9
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
        }
        if {$setup < $setup_guard_ps} {
            swap_flavour $inst $flavour
            continue
        }
        incr swapped
        puts [format "eco: %s to a slower flavour for hold (setup %.1f ps after)" $name $setup]
    }
    puts "eco: $swapped launching registers to a slower flavour for hold"
    return $swapped
}

# ----------------------------------------------------------------------------
# Input budgets seen flat
# ----------------------------------------------------------------------------
# The input budgets count from the mean register arrival. Here that mean is
# the spine registers' and the slice clock pins'; flat timing takes the
# slice's own registers in, which sit about 25 to 30 ps after the spine's,
# so an input path has that much less setup there: flat-8 read -7.8 ps at SS
# from wl_credit into the link control's credit register, which this repair
# had left met. A group without port registers that captures an input path
# with less than the margin of setup moves later, one level one flavour
# slower at a time, while no path of the block drops below zero and that
# input path gains.
proc later_input_captures {margin_ps max_steps} {
    set block [ord::get_db_block]
    set inputs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
        if {[regexp {clk|^scan_|^apb_|rst} $name]} continue
        lappend inputs $name
    }
    set ends {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -slack_max $margin_ps \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    set moved 0
    foreach end $ends {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $::sink_group $name]} continue
        set group [dict get $::sink_group $name]
        if {![dict exists $::group_levels $group]} continue
        for {set step 0} {$step < $max_steps} {incr step} {
            set slack [get_property $pin slack_max]
            if {$slack >= $margin_ps} break
            set done 0
            foreach level [dict get $::group_levels $group] {
                set old [lmap inst $level { flavour_of $inst }]
                set new [lmap flavour $old { next_flavour $flavour 1 }]
                if {"" in $new || "" in $old} continue
                set before [slack_totals]
                foreach inst $level flavour $new { swap_flavour $inst $flavour }
                set gained [get_property $pin slack_max]
                if {[totals_kept $before [slack_totals]] && $gained > $slack + 1.0} {
                    puts [format "eco: input capture %s, group %s later by one level: setup %.1f to %.1f ps" \
                        $end $group $slack $gained]
                    set done 1
                    incr moved
                    break
                }
                foreach inst $level flavour $old { swap_flavour $inst $flavour }
            }
            if {!$done} break
        }
    }
    puts "eco: $moved level moves for input paths under $margin_ps ps of setup"
    return $moved
}

# Delay cells of hold repair on the input paths take part of those budgets:
# flat-15 read -0.8 ps of setup at SS on s_axis_tdata[123] into the stream
# ingress (+20.8 ps at this level in cluster-s16), through three RVT
# HB4xp67 that left it +103.3 ps of hold at FF, and no capture group could
# move later. On an input path with less than margin_ps of setup, the
# delay cells take SLVT one at a time, from the capture end, while the
# endpoint keeps hold_guard_ps of hold and no path of the block loses by it.
proc faster_input_delays {margin_ps hold_guard_ps} {
    set block [ord::get_db_block]
    set inputs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
        if {[regexp {clk|^scan_|^apb_|rst} $name]} continue
        lappend inputs $name
    }
    set ends {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -slack_max $margin_ps \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    set swapped 0
    foreach end $ends {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} continue
        set cells {}
        foreach point [get_property [find_timing_paths -path_delay max -to $pin] points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[string match HB* [get_property $cell ref_name]] && $name ni $cells} { lappend cells $name }
        }
        set start [get_property $pin slack_max]
        foreach name [lreverse $cells] {
            set slack [get_property $pin slack_max]
            if {$slack >= $margin_ps} break
            set inst [$block findInst $name]
            set old [flavour_of $inst]
            set before [slack_totals]
            if {![swap_flavour $inst SL]} continue
            set hold [get_property $pin slack_min]
            if {$hold < $hold_guard_ps || ![totals_kept $before [slack_totals]]} {
                swap_flavour $inst $old
                continue
            }
            incr swapped
        }
        puts [format "eco: input path to %s, setup %.1f to %.1f ps, hold %.1f ps" \
            $end $start [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    puts "eco: $swapped delay cells on input paths under $margin_ps ps of setup to SLVT"
    return $swapped
}

faster_slow_leaves 75.0
faster_slow_signals 300.0
balance_groups
faster_failing_paths 2.0 6
skew_repair max 6
skew_repair min 6
later_input_captures 35.0 4
faster_input_delays 30.0 20.0
slower_hold_paths 4.0 30.0
slower_hold_starts 3.0 20.0

puts "eco: after the repair (same parasitics)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_db $build_dir/eco_swaps.odb

# ----------------------------------------------------------------------------
# Resizing and incremental routing
# ----------------------------------------------------------------------------
# In a session of its own (cluster_eco_route.tcl): timing in this session
# after the swaps is not to be trusted (see above), and the swaps keep every
# wire, so the parasitics of the routed database stand for the swapped one.
exec env ECO_ODB=$build_dir/eco_swaps.odb ECO_SPEF=$build_dir/eco.spef ECO_OUT=$build_dir/eco.odb \
    openroad -no_init -exit [file join [file dirname [file normalize [info script]]] cluster_eco_route.tcl] \
    > $build_dir/logs/eco_route.log 2>@ stderr
puts "eco: resized and routed again, see logs/eco_route.log"
set ::env(ECO_OUT) $build_dir/eco.odb
source [file join [file dirname [file normalize [info script]]] eco_rounds.tcl]

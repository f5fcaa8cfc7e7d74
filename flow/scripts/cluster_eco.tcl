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
#      slack allows it.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] cluster_rc.tcl]
file mkdir $build_dir/reports

# Parasitics first, then the constraints, as sign-off reads them: the port
# budgets' reference register is chosen from the arrivals at that moment.
set block [ord::get_db_block]
annotate_from_child $build_dir/route.odb $build_dir/eco.spef
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] ../../constraints/wdec_cluster_eco.sdc]]
set_propagated_clock [all_clocks]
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

faster_slow_leaves 75.0
faster_failing_paths 2.0 6
slower_hold_paths 4.0 30.0

puts "eco: after the repair (same parasitics)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_db $build_dir/eco.odb

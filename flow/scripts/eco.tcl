# ============================================================================
# eco.tcl
# Hold repair on the routed database with extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage route

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Timing of the routed database
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold buffers may not cost setup. The margin covers the few picoseconds by
# which timing across both levels read worse than a level alone.
global_route -start_incremental
repair_timing -hold -hold_margin 5 -setup_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute what changed
# ----------------------------------------------------------------------------
# Every net on a new or moved cell loses its wires, and the global and
# detailed routers route those nets again around the rest.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion
detailed_route \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/eco.odb

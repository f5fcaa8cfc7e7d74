# ============================================================================
# eco.tcl
# Routed repair of the slice by flavour swaps, on extracted parasitics
# ============================================================================
# slice-s3, the sign-off run of the routed slice, missed three items that the
# flow's estimates could not see: hold at FF on the input-port registers
# (-10.0 ps), the clock-pin slew at TT (63.6 ps on 3 pins, limit 60) and slew
# at FF (326 ps on 9 pins, limit 320). This stage times the routed layout from
# its extracted parasitics and changes only cells' threshold flavours, which
# keep each cell's footprint and pins, so the routed wires stay as they are:
#   1. clock buffers whose sinks see more than 75 ps of slew at the slow
#      corner (about 54 ps at TT) take SLVT,
#   2. the cells of paths that miss setup take SLVT,
#   3. the buffers of input paths (data and rst_n) whose hold slack at FF is
#      under 4 ps take RVT,
#   4. the launching register of a path under 1 ps of hold slack at FF
#      takes a slower flavour where its setup allows.
# The extraction runs in a session of its own (extract_spef.tcl), since it
# rewrites the wires of the database that it reads.
# A repair that inserted and resized cells was tried first: its incremental
# detailed route began rerouting every net of the slice, with over a million
# violations in the first pass, and was stopped.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set sdc_eco [file normalize [file join [file dirname [info script]] ../../constraints/${level}_eco.sdc]]
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_eco
set_propagated_clock [all_clocks]
# The repairer wants wire values for its buffer checks, though it only swaps.
source $platform_dir/setRC.tcl
file mkdir $build_dir/reports

set block [ord::get_db_block]
annotate_from_child $build_dir/route.odb $build_dir/eco.spef
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set data_inputs {}
set data_outputs {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|scan_)} $name]} { continue }
    if {[$port getIoType] eq "INPUT"} { lappend data_inputs $name } else { lappend data_outputs $name }
}
report_port_lateness [port_register_clocks $data_inputs $data_outputs]

faster_slow_leaves 75.0
faster_failing_paths 2.0 6
# rst_n too: slice-s4 missed hold by 5.0 ps at FF on its first register.
slower_input_paths [concat $data_inputs rst_n] 4.0
slower_hold_launches 1.0 20.0

puts "eco: after the repair (same parasitics)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
# the worst clock-pin slews left
set slews {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 4] {
    puts [format "eco: clock-pin slew %.1f ps at the slow corner on %s" [lindex $entry 1] [lindex $entry 0]]
}
write_db $build_dir/eco.odb

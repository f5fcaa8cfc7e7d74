# ============================================================================
# detail_route.tcl
# Detailed routing
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage global_route

detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ----------------------------------------------------------------------------
# Second pass on the nets left in violation
# ----------------------------------------------------------------------------
# The third pass ended with 20 shorts on two nets that reached into the
# north-west SRAMs. Their wires are taken up and the router runs again
# around everything else, which it keeps.
set block [ord::get_db_block]
set report [open $build_dir/reports/route_drc.rpt]
set offenders [dict create]
while {[gets $report line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            error "route: no net $name from the violation report"
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set offenders [$net getName] $net
    }
}
close $report
puts "route: [dict size $offenders] nets in violation after the first pass"

if {[dict size $offenders]} {
    file copy -force $build_dir/reports/route_drc.rpt $build_dir/reports/route_drc_first.rpt
    dict for {name net} $offenders {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route \
        -output_drc $build_dir/reports/route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

write_db $build_dir/route.odb

# ============================================================================
# report.tcl
# Placed timing, area and congestion at the slow corner
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage detail

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt

set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
puts [format "report: slow corner setup WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Start, end and logic depth of the worst paths. The depth counts the cells
# between the launching register and the capturing pin.
set summary [open $reports/worst_paths.txt w]
puts $summary [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set cells {}
    set after_launch 0
    foreach pin [lreverse [[$path_end path] pins]] {
        if {$pin eq $start} { set after_launch 1; continue }
        set cell [get_full_name [$pin instance]]
        if {$after_launch && $pin ne $end && $cell ni $cells} { lappend cells $cell }
    }
    puts $summary [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] [llength $cells] \
        [get_full_name $start] [get_full_name $end]]
}
close $summary

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
# Plan measure: standard cells with taps, buffers and ties over the core less
# the macros. Sign-off's measure counts the macros too.
set cell_area  0.0
set macro_area 0.0
set cells 0
set flops 0
set gates 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match {FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match SDF* [$master getName]]} { incr flops }
    if {[string match ICG* [$master getName]]} { incr gates }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr vt_count($vt) }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]

set figures [open $reports/figures.txt w]
foreach {label value} [list \
    cells            $cells \
    scan_flops       $flops \
    clock_gates      $gates \
    lvt_pct          [format %.1f [expr {100.0 * $vt_count(L) / $cells}]] \
    rvt_pct          [format %.1f [expr {100.0 * $vt_count(R) / $cells}]] \
    slvt_pct         [format %.1f [expr {100.0 * $vt_count(SL) / $cells}]] \
    cell_area_um2    [format %.1f $cell_area] \
    macro_area_um2   [format %.1f $macro_area] \
    core_area_um2    [format %.1f $core_area] \
    util_plan_pct    [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]] \
    util_signoff_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    wns_ps           [format %.1f $wns] \
    tns_ps           [format %.1f $tns]] {
    puts $figures [format "%-18s %s" $label $value]
    puts [format "report: %-18s %s" $label $value]
}
close $figures

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Default activity at the slow corner, for the cluster's early drop analysis.
report_power -corner slow > $reports/power.rpt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

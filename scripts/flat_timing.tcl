# ============================================================================
# flat_timing.tcl
# Flat timing and clock arrivals across cluster and slices
# ============================================================================
# Run in sta, one corner and one mode a session, with CORNER (slow or fast),
# MODE (func or shift), REPORT (a folder), and the final netlist and
# extracted parasitics of each level (SLICE_NETLIST, SLICE_SPEF,
# CLUSTER_NETLIST, CLUSTER_SPEF). Each slice copy takes the slice parasitics
# under its instance path.

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

foreach name {CORNER MODE SLICE_NETLIST SLICE_SPEF CLUSTER_NETLIST CLUSTER_SPEF REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner      $::env(CORNER)
set mode        $::env(MODE)
set report_dir  $::env(REPORT)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM
set root        [file dirname [file dirname [file normalize [info script]]]]
file mkdir $report_dir

set files [list $::env(SLICE_NETLIST) $::env(CLUSTER_NETLIST) $::env(SLICE_SPEF) \
    $::env(CLUSTER_SPEF) $root/constraints/wdec_cluster_$mode.sdc]
foreach file $files {
    if {![file readable $file]} { fail "missing $file" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_$release.lib*]
        if {![llength $lib]} { fail "no $group $vt library at $flavour" }
        read_liberty [lindex $lib 0]
    }
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design wdec_cluster

set slices [get_cells -quiet u_slice*]
if {[llength $slices] != 8} { fail "[llength $slices] slice instances, 8 expected" }
read_spef $::env(CLUSTER_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $root/constraints/wdec_cluster_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set check [expr {$corner eq "fast" ? "min" : "max"}]
set worst [worst_slack -$check]
set tns   [total_negative_slack -$check]
set violators [llength [lsearch -all -inline -not [lmap path [find_timing_paths -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { get_property $path slack }] {}]]
report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $report_dir/paths_${mode}_$corner.rpt

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Every register clock pin and SRAM clock pin of core_clk, flat. The slice
# clock ports are listed for the hand-off report.
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {"core_clk" in [get_property [get_property $pin clocks] full_name]} { lappend sinks $pin }
}
foreach pin [get_pins -hierarchical */clk] {
    set cell [get_cells -of_objects $pin]
    if {![string match fakeram* [get_property $cell ref_name]]} continue
    lappend sinks $pin
}
if {[llength $sinks] < 1000} { fail "only [llength $sinks] core_clk sinks found" }

# A clock gate held open by scan_en passes no edge in OpenSTA, so in mode
# shift the registers behind it have no arrival. They are counted, and the
# clock targets are judged in mode func, where every sink must have one.
set arrivals {}
set unclocked 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || [string match *inf* $arrival]} {
        incr unclocked
        continue
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
}
if {![llength $arrivals]} { fail "no core_clk sink has an arrival" }
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
set skew     [expr {[lindex $latest 1] - [lindex $earliest 1]}]

# A slice's clock port is a hierarchical pin with no arrival of its own, so
# it is reported at the first cell input on its net inside the slice.
set out [open $report_dir/clock_arrival_${mode}_$corner.txt w]
puts $out [format "%-60s %10s" pin arrival_ps]
foreach slice $slices {
    set loads [get_pins -quiet -of_objects [get_nets [get_full_name $slice]/clk] -filter "direction == input"]
    set port_arrival [lindex [lsort -real [lmap load $loads { get_property $load arrival_max_rise }]] 0]
    if {$port_arrival eq "" || [string match *inf* $port_arrival]} { fail "no arrival at [get_full_name $slice]/clk" }
    puts $out [format "%-60s %10.1f" [get_full_name $slice]/clk $port_arrival]
}
foreach entry $arrivals {
    if {[string match */u_macro/clk [lindex $entry 0]]} {
        puts $out [format "%-60s %10.1f" {*}$entry]
    }
}
close $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $report_dir/summary_${mode}_$corner.txt w]
foreach {label value} [list \
    check $check worst_slack_ps [format %.1f $worst] tns_ps [format %.1f $tns] \
    violating_endpoints $violators clock_sinks [llength $sinks] unclocked_sinks $unclocked \
    earliest_ps [format "%.1f %s" [lindex $earliest 1] [lindex $earliest 0]] \
    latest_ps [format "%.1f %s" [lindex $latest 1] [lindex $latest 0]] \
    skew_ps [format %.1f $skew]] {
    puts $summary [format "%-22s %s" $label $value]
    puts [format "flat_timing: %-22s %s" $label $value]
}
close $summary
if {$worst < 0} { fail "$mode $corner worst $check slack [format %.1f $worst] ps" }
puts "flat_timing: PASS $mode $corner"
exit 0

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

# The cluster constraints name no SRAM, and the SRAMs have a typical view
# only, so they take the slice's derate of twice the cell derate here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $sram_cells] != 2} { fail "[llength $sram_cells] of 2 SRAM library cells found" }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# In mode shift scan_en holds every clock gate open, and OpenSTA passes no
# edge through a gate whose test enable is a constant, so the registers
# behind the gates had no clock (flat-3). The constant goes on the scan
# flops' SE pins instead of the port, which selects the scan path in every
# flop and leaves the gates' enables free, so that the clock passes.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    if {[llength $scan_enables] < 1000} { fail "only [llength $scan_enables] scan flop SE pins found" }
    set_case_analysis 1 $scan_enables
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup and hold are both judged at each corner.
set slack_figures {}
foreach check {max min} {
    set name [dict get {max setup min hold} $check]
    set worst [worst_slack -$check]
    set tns   [total_negative_slack -$check]
    set violators [llength [lsearch -all -inline -not [lmap path [find_timing_paths -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { get_property $path slack }] {}]]
    dict set slack_figures $name [list $worst $tns $violators]
    report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $report_dir/paths_${mode}_${corner}_$name.rpt
}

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

# A sink without an arrival is counted; the clock targets are judged in
# mode func.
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
set groups [dict create slice_clock_pin {} sram_clock_pin {} port_register {}]
foreach slice $slices {
    set loads [get_pins -quiet -of_objects [get_nets [get_full_name $slice]/clk] -filter "direction == input"]
    set port_arrival [lindex [lsort -real [lmap load $loads { get_property $load arrival_max_rise }]] 0]
    if {$port_arrival eq "" || [string match *inf* $port_arrival]} { fail "no arrival at [get_full_name $slice]/clk" }
    puts $out [format "%-60s %10.1f" [get_full_name $slice]/clk $port_arrival]
    dict lappend groups slice_clock_pin $port_arrival
}
foreach entry $arrivals {
    if {[string match */u_macro/clk [lindex $entry 0]]} {
        puts $out [format "%-60s %10.1f" {*}$entry]
        dict lappend groups sram_clock_pin [lindex $entry 1]
    }
}

# Port registers
# The registers behind a slice port are found by walking its net into the
# slice through buffers and gates, forward from an input and backward from
# an output, up to the first register. clk and scan_en reach no single
# register, so they are left out.
proc is_register {cell} {
    return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}
proc port_registers {pin depth} {
    set cell [get_cells -of_objects $pin]
    if {[is_register $cell]} { return [list $cell] }
    if {$depth == 0 || [regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} { return {} }
    set found {}
    set side [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
    foreach other [get_pins -quiet -of_objects $cell -filter "direction == $side"] {
        set net [get_nets -quiet -of_objects $other]
        if {$net eq ""} continue
        foreach next [get_pins -quiet -of_objects $net -filter "direction == [get_property $pin direction]"] {
            if {[get_property [get_cells -of_objects $next] is_hierarchical]} continue
            lappend found {*}[port_registers $next [expr {$depth - 1}]]
        }
    }
    return $found
}
puts $out ""
puts $out [format "%-24s %-76s %10s" port register_clock_pin arrival_ps]
foreach slice $slices {
    set name [get_full_name $slice]
    foreach port [get_pins $name/*] {
        set port_name [string range [get_full_name $port] [string length $name/] end]
        if {$port_name in {clk scan_en}} continue
        set direction [get_property $port direction]
        set ends [get_pins -quiet -of_objects [get_nets $name/$port_name] \
            -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
        set registers {}
        foreach end $ends { lappend registers {*}[port_registers $end 8] }
        if {![llength $registers]} { fail "no register behind $name/$port_name" }
        foreach register [lsort -unique $registers] {
            set clock_pin [get_pins [get_full_name $register]/CLK]
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival eq "" || [string match *inf* $arrival]} { fail "no arrival at [get_full_name $clock_pin]" }
            puts $out [format "%-24s %-76s %10.1f" $name/$port_name [get_full_name $clock_pin] $arrival]
            dict lappend groups port_register $arrival
            dict lappend groups "port_register $name" $arrival
        }
    }
}

# Spread of each group
puts $out ""
puts $out [format "%-24s %6s %10s %10s %10s" group count earliest_ps latest_ps spread_ps]
dict for {group values} $groups {
    set values [lsort -real $values]
    puts $out [format "%-24s %6d %10.1f %10.1f %10.1f" [string map {" " :} $group] [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $out

# ----------------------------------------------------------------------------
# Collection stages
# ----------------------------------------------------------------------------
# Worst slack into each register stage of the 1,024-bit collection, by the
# slice that feeds it: capture, middle and south stages, then the link
# register that drives wl_data.
set stages {capture {gen_collect\[(\d)\]\.u_capture/out_}
            middle  {gen_collect\[(\d)\]\.u_middle/out_}
            south   {gen_collect\[(\d)\]\.u_south/out_}
            link    {u_link_control/gen_segment\[(\d)\]\.data}}
set stage_slack {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    foreach {stage pattern} $stages {
        if {![regexp "u_spine/$pattern" [string map {\\ {}} $name] -> slice]} continue
        set pin [get_pins -quiet $name/D]
        if {$pin eq ""} continue
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
        set key "$stage $slice"
        if {![dict exists $stage_slack $key]} { dict set stage_slack $key [list 0 1e9 1e9] }
        lassign [dict get $stage_slack $key] count setup_low hold_low
        dict set stage_slack $key [list [incr count] [expr {min($setup_low, $setup)}] [expr {min($hold_low, $hold)}]]
    }
}
if {[dict size $stage_slack] != 32} { fail "[dict size $stage_slack] of 32 collection stage groups found" }
set out [open $report_dir/collection_${mode}_$corner.txt w]
puts $out [format "%-8s %5s %10s %12s %12s" stage slice registers setup_ps hold_ps]
foreach {stage pattern} $stages {
    for {set slice 0} {$slice < 8} {incr slice} {
        lassign [dict get $stage_slack "$stage $slice"] count setup_low hold_low
        puts $out [format "%-8s %5d %10d %12.1f %12.1f" $stage $slice $count $setup_low $hold_low]
    }
}
close $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $report_dir/summary_${mode}_$corner.txt w]
set lines {}
dict for {name figures} $slack_figures {
    lassign $figures worst tns violators
    lappend lines ${name}_worst_slack_ps [format %.1f $worst] ${name}_tns_ps [format %.1f $tns] \
        ${name}_violating_endpoints $violators
}
foreach {label value} [list {*}$lines \
    clock_sinks [llength $sinks] unclocked_sinks $unclocked \
    earliest_ps [format "%.1f %s" [lindex $earliest 1] [lindex $earliest 0]] \
    latest_ps [format "%.1f %s" [lindex $latest 1] [lindex $latest 0]] \
    skew_ps [format %.1f $skew]] {
    puts $summary [format "%-26s %s" $label $value]
    puts [format "flat_timing: %-26s %s" $label $value]
}
close $summary
if {$unclocked > 0} { fail "$mode $corner: $unclocked core_clk sinks without a clock arrival" }
set missed {}
dict for {name figures} $slack_figures {
    set worst [lindex $figures 0]
    if {$worst < 0} { lappend missed "worst $name slack [format %.1f $worst] ps" }
}
if {[llength $missed]} { fail "$mode $corner [join $missed {, }]" }
puts "flat_timing: PASS $mode $corner"
exit 0

# ============================================================================
# clock_groups_report.tcl
# Clock arrival of each spine register group
# ============================================================================
# Lists the mean, earliest and latest clock arrival of every spine register
# group (the registers below one ladder tap) and each slice clock pin, at
# the one corner loaded (CORNERS). With SPEF=estimate the tree stage's own
# placement estimate is used.

source [file join [file dirname [info script]] ../flow/scripts/views.tcl]

if {[llength $corners] != 1} { error "groups report: load one corner, not $corners" }
read_db $::env(ODB)
read_sdc $::env(SDC_FLOW)
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "estimate"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    source [file join [file dirname [info script]] ../flow/scripts/cluster_rc.tcl]
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}

set block [ord::get_db_block]

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "groups report: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Registers below a tap, through buffers, repeaters and gates
proc tap_sinks {tap} {
    set sinks {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks [get_pins [$inst getName]/CLK]
                } elseif {[regexp {^(BUF|ICG|CLKBUF)} $master]} {
                    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                    if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report [format "# %s, %s, corner %s" $::env(ODB) $::env(SPEF) [lindex $corners 0]]
puts $report [format "%-44s %6s %9s %9s %9s" group sinks mean_ps min_ps max_ps]
set groups 0
set all {}
foreach tap [$block getInsts] {
    set name [$tap getName]
    if {![string match spine_clk_tap_* $name] || [string match *_near $name]} continue
    set sinks [tap_sinks $tap]
    if {![llength $sinks]} continue
    set times [lmap pin $sinks { arrival $pin }]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    lappend all {*}$times
    puts $report [format "%-44s %6d %9.1f %9.1f %9.1f" $name [llength $times] [expr {$sum / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    incr groups
}
if {!$groups} { error "groups report: no spine register group in $::env(ODB)" }
foreach pin [get_pins u_slice*/clk] {
    puts $report [format "%-44s %6d %9.1f" [get_full_name $pin] 1 [arrival $pin]]
}
set sum 0.0
foreach time $all { set sum [expr {$sum + $time}] }
puts $report [format "%-44s %6d %9.1f %9.1f %9.1f" "all spine groups" [llength $all] [expr {$sum / [llength $all]}] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
close $report
puts "groups report: $groups groups written to $::env(REPORT)"

# ============================================================================
# clock_trunk_report.tcl
# Routed clock trunk by layer, width and stage delay
# ============================================================================
# Reads a routed cluster database and its extracted parasitics (ODB, SPEF)
# and lists every net of the slice H-tree and of the south strip's trunk
# rungs: guide length by layer and the net's rule, and for each stage
# the driver's cell delay and the worst wire delay to a sink at the corner
# loaded (CORNERS). The report goes to REPORT.

source [file join [file dirname [info script]] ../flow/scripts/views.tcl]

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set corner [lindex $corners 0]

proc pin_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "trunk report: no pin $name" }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "trunk report: no clock arrival at $name"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Trunk nets in signal order
# ----------------------------------------------------------------------------
set trunk_nets {}
foreach net [$block getNets] {
    if {[regexp {^(slice_clk_|spine_clk_strip_trunk)} [$net getName]]} { lappend trunk_nets $net }
}
if {![llength $trunk_nets]} { error "trunk report: no trunk net in $::env(ODB)" }
set order {}
foreach net $trunk_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "trunk report: [$net getName] has no driver" }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend order [list [pin_arrival $name] $net $driver]
}
set order [lsort -real -index 0 $order]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report [format "# %s, corner %s" $::env(ODB) $corner]
puts $report [format "%-34s %-24s %8s %8s  %s" net driver cell_ps wire_ps "wire (um)"]
set total_unrouted 0
foreach entry $order {
    lassign $entry driver_arrival net driver
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    set cell_delay 0.0
    if {$input ne "NULL"} {
        set cell_delay [expr {$driver_arrival - [pin_arrival "[$driver_inst getName]/A"]}]
    }
    set worst_wire 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set worst_wire [expr {max($worst_wire, [pin_arrival $sink] - $driver_arrival)}]
    }

    # Layers from the global-route guides, which detailed routing follows
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box   [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + max([$box dx], [$box dy]) / double($dbu)}]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr total_unrouted
        set text "not routed"
    } else {
        set text "guides"
        foreach layer [lsort [dict keys $lengths]] {
            if {[dict get $lengths $layer] >= 2.0} { append text [format " %s %.0f" $layer [dict get $lengths $layer]] }
        }
        set rule [$net getNonDefaultRule]
        append text [expr {$rule eq "NULL" ? ", default rule" : ", rule [$rule getName]"}]
    }
    puts $report [format "%-34s %-24s %8.1f %8.1f  %s" [$net getName] [[$driver_inst getMaster] getName] \
        $cell_delay $worst_wire $text]
}

foreach iterm [$block getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "wdec_slice" || [[$iterm getMTerm] getName] ne "clk"} { continue }
    set name "[[$iterm getInst] getName]/clk"
    puts $report [format "slice pin %-24s %8.1f ps" $name [pin_arrival $name]]
}
close $report
if {$total_unrouted} { error "trunk report: $total_unrouted trunk nets without a routed wire" }
puts "trunk report: [llength $order] nets written to $::env(REPORT)"

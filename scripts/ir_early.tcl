# ============================================================================
# ir_early.tcl
# Early static drop of the placed cluster against its limit
# ============================================================================
# Run from the project root with the cluster flow settings. The drop is set
# up as sign-off sets it up: the kit's sheet and cut resistances, the typical
# supply of 0.7 V, each slice's power on its instance, and each rail fed only
# at the points of signoff/wdec_cluster.sources.toml (or IR_SOURCES). The spine's cells take
# their Liberty power at the slow corner with default activity, which is an
# estimate. With IR_SELFTEST=1 each rail is fed at one bump alone, and the
# run passes only if the check then fails.

set ::env(CORNERS) slow
source flow/scripts/views.tcl

read_db $build_dir/[expr {[info exists ::env(IR_SOURCE)] ? $::env(IR_SOURCE) : "detail"}].odb
read_sdc $::env(SDC_FLOW)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set selftest [expr {[info exists ::env(IR_SELFTEST)] && $::env(IR_SELFTEST)}]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc read_file {name} {
    if {![file readable $name]} { error "ir: cannot read $name" }
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_file signoff/wdec_cluster.limits.toml] -> limit]} {
    error "ir: no ir_drop_pct in signoff/wdec_cluster.limits.toml"
}

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The platform gives each metal in kohm/um at its minimum width, and each cut
# in kohm. The solver wants ohms a square and ohms a cut. M8 and M9 have no
# platform value and are as thin as M7, so they take M7's sheet resistance.
set sheet {}
set cut {}
foreach line [split [read_file $platform_dir/setRC.tcl] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer kohms]} {
        set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        dict set sheet $layer [expr {1000.0 * $kohms * $width}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohms]} {
        dict set cut $layer [expr {1000.0 * $kohms}]
    }
}
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
    set table [expr {[string index $layer 0] eq "M" ? "sheet" : "cut"}]
    if {![dict exists [set $table] $like]} { error "ir: no resistance for $like in setRC.tcl" }
    dict set $table $layer [dict get [set $table] $like]
}
dict for {layer ohms} [dict merge $sheet $cut] {
    [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Slice power
# ----------------------------------------------------------------------------
# Sign-off takes each slice at the power of the slice's own sign-off run. If
# that run is not there, the placed slice's report stands in, with 3 mW for
# each of its eleven SRAMs, and the summary says so. IR_SLICE_REPORT names
# another report.
set slice_report [expr {[info exists ::env(IR_SLICE_REPORT)] ? $::env(IR_SLICE_REPORT) : "build/signoff/wdec_slice/report.json"}]
if {[file readable $slice_report] &&
    [regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $slice_report] -> milliwatts]} {
    set slice_watts [expr {1e-3 * $milliwatts}]
    set slice_origin "slice sign-off run"
} else {
    set text [read_file $::env(SLICE_POWER)]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> slice_total] ||
        ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> slice_macro]} {
        error "ir: no Total or Macro line in $::env(SLICE_POWER)"
    }
    set slice_watts [expr {$slice_total - $slice_macro + 11 * 3.0e-3}]
    set slice_origin "placed estimate"
}
set slices [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "wdec_slice" ? [$inst getName] : [continue]}
}]
if {[llength $slices] != 8} {
    error "ir: expected 8 slices, found [llength $slices]"
}
foreach name $slices {
    set_pdnsim_inst_power -inst $name -power $slice_watts
}
puts [format "ir: slice %.2f mW (%s), 8 slices" [expr {1e3 * $slice_watts}] $slice_origin]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Each point becomes a square of its M9 strap's width. The net's own pins
# turn into plain wires, so that the solver feeds the net at these points
# only.
set supply {VDD 0.7 VSS 0.0}
foreach {net volts} $supply {
    set_pdnsim_net_voltage -net $net -voltage $volts
}
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/wdec_cluster.sources.toml"}]
set sources [read_file $sources_file]

set straps {}
foreach {net volts} $supply {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc strap_under {net x y} {
    foreach strap [dict get $::straps $net] {
        lassign $strap left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return [expr {$right - $left}]
        }
    }
    error "ir: feed point [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] lies on no M9 strap of $net"
}

set stem [expr {$selftest ? "ir_selftest" : "ir"}]
set summary [open $reports/$stem.txt w]
puts $summary "slice power [format %.2f [expr {1e3 * $slice_watts}]] mW each ($slice_origin)"
set worst 0.0
foreach {net volts} $supply {
    if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]\n" $sources -> body]} {
        error "ir: no sources.$net in $sources_file"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    if {$selftest} {
        set points [lrange $points 0 [expr {3 * 5 - 1}]]
    }
    set supply_net [$block findNet $net]
    set wire [odb::dbSWire_create $supply_net ROUTED]
    foreach port [$supply_net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$supply_net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $supply_net ir_source] }
    set pin [odb::dbBPin_create $port]
    foreach {all x y} $points {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set half [expr {[strap_under $net $x $y] / 2}]
        odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM

    tee -file $reports/${stem}_$net.log [list analyze_power_grid -net $net -corner slow \
        -voltage_file $reports/${stem}_$net.csv]
    set text [read_file $reports/${stem}_$net.log]
    if {![regexp {Percentage drop\s*:\s*(\S+)} $text -> percent] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> drop]} {
        error "ir: no drop figure for $net in $reports/${stem}_$net.log"
    }

    # Worst instance
    set at ""
    set far -1.0
    foreach line [lrange [split [read_file $reports/${stem}_$net.csv] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 6} continue
        set away [expr {abs($volts - [lindex $fields 5])}]
        if {$away > $far} {
            set far $away
            set at [lindex $fields 0]
        }
    }
    puts $summary [format "%-4s %5d points  worst drop %.2f mV  %.2f%%  at %s" \
        $net [expr {[llength $points] / 3}] [expr {1e3 * $drop}] $percent $at]
    set worst [expr {max($worst, $percent)}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set verdict [expr {$worst <= $limit ? "pass" : "FAIL"}]
puts $summary [format "ir: worst %.2f%% against %s%%: %s%s" $worst $limit $verdict \
    [expr {$selftest ? " (self-test, one bump a rail)" : ""}]]
close $summary
puts [read_file $reports/$stem.txt]
if {$selftest} {
    if {$verdict eq "pass"} {
        puts "ir: self-test: a grid fed at one bump a rail passed"
        exit 1
    }
    puts "ir: self-test pass, the grid fed at one bump a rail failed"
    exit 0
}
exit [expr {$verdict eq "pass" ? 0 : 1}]

# ============================================================================
# check_floorplan.tcl
# Holds a placed level to its floorplan and scan targets
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl with LEVEL, ODB and
# LIMITS set. Every finding is printed, and any failure exits with status 1.

set level  $::env(LEVEL)
set limits $::env(LIMITS)
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set passed 0
set failed 0

proc um {value} { return [expr {double($value) / $::dbu}] }

proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells with taps, buffers and ties over the core less the macros.
set cell_area  0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match FILL* $name] && ![string match DECAP* $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* $name]} { lappend flops $inst }
    if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend plain_flops $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]

# Before routing, the growth that the floorplan allows for (GROWTH, 1.06 at
# placement) is applied, since the target is the routed slice's.
if {$level eq "wdec_slice"} {
    set growth [expr {[info exists ::env(GROWTH)] ? $::env(GROWTH) : 1.0}]
    set expected [expr {$utilization * $growth}]
    judge utilization [expr {abs($expected - 52.0) <= 2.0}] \
        [format "%.1f%% of the core less macros%s, target 52 +/- 2" $utilization \
            [expr {$growth == 1.0 ? "" : [format ", %.1f%% with %.0f%% of growth" $expected [expr {100 * ($growth - 1)}]]}]]
}

# ----------------------------------------------------------------------------
# Macro orientation and keep-outs
# ----------------------------------------------------------------------------
# A macro is flush with a core edge or at least 14 um from it. Two macros
# facing each other leave a channel of at least 14 um, or one too narrow for
# a cell row between their 1 um halos (under 2.27 um). In the cluster the
# slice rows leave channels of at most 12 um.
set bad_orient {}
set bad_edge {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orient "[$inst getName] [$inst getOrient]" }
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        set gap [um $gap]
        if {$gap > 0.001 && $gap < 14.0 && $level eq "wdec_slice"} {
            lappend bad_edge [format "%s %.2f um" [$inst getName] $gap]
        }
    }
}
judge orientation [expr {![llength $bad_orient]}] \
    [expr {[llength $bad_orient] ? [join $bad_orient {, }] : "[llength $macros] macros in R0 or MY"}]
if {$level eq "wdec_slice"} {
    judge core_edges [expr {![llength $bad_edge]}] \
        [expr {[llength $bad_edge] ? [join $bad_edge {, }] : "every macro flush or 14 um clear"}]
}

set narrow {}
set wide {}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        set overlap_y [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
        set overlap_x [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
        set gap_x [um [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]]
        set gap_y [um [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]]
        if {$overlap_y > 0 && $gap_x >= 2.27 && $gap_x < 14.0} {
            lappend narrow [format "%s and %s %.2f um apart" [$a getName] [$b getName] $gap_x]
        }
        if {$overlap_x > 0 && $gap_y >= 2.27 && $gap_y < 14.0 && $level eq "wdec_slice"} {
            lappend narrow [format "%s and %s %.2f um apart" [$a getName] [$b getName] $gap_y]
        }
        if {$overlap_x > 0 && $gap_y > 12.0 && $gap_y < 100.0 && $level eq "wdec_cluster"} {
            lappend wide [format "%s and %s %.2f um apart" [$a getName] [$b getName] $gap_y]
        }
    }
}
if {$level eq "wdec_slice"} {
    judge channels [expr {![llength $narrow]}] \
        [expr {[llength $narrow] ? [join [lrange $narrow 0 4] {, }] : "every channel under one row or 14 um wide"}]
} else {
    judge slice_rows [expr {![llength $wide]}] \
        [expr {[llength $wide] ? [join [lrange $wide 0 4] {, }] : "channels between slice rows at most 12 um"}]
    set misplaced {}
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $macros {
        set west [expr {[[$inst getBBox] xMax] <= $centre}]
        if {$west != ([$inst getOrient] eq "MY")} { lappend misplaced [$inst getName] }
    }
    judge slice_columns [expr {![llength $misplaced]}] \
        [expr {[llength $misplaced] ? [join $misplaced {, }] : "west copies MY, east copies R0"}]
}

# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wrong_side {}
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    lappend signal_pins [list $name $side [pin_y $bterm]]
    if {$level eq "wdec_slice"} {
        set expected west
    } elseif {[regexp {^(s_axis_|apb_|scan_)} $name]} {
        set expected north
    } else {
        set expected south
    }
    if {$side ne $expected} { lappend wrong_side "$name on $side" }
}
judge pin_sides [expr {![llength $wrong_side]}] \
    [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] {, }] : "[llength $signal_pins] pins on their edges"}]

# South to north on the slice: out_, then clock, reset, scan and idle, then in_.
if {$level eq "wdec_slice"} {
    set previous -1
    set disorder {}
    foreach pin [lsort -integer -index 2 $signal_pins] {
        set name [lindex $pin 0]
        set group [expr {[string match out_* $name] ? 0 : ([string match in_* $name] ? 2 : 1)}]
        if {$group < $previous} { lappend disorder $name }
        set previous [expr {max($previous, $group)}]
    }
    judge pin_order [expr {![llength $disorder]}] \
        [expr {[llength $disorder] ? "out of order: [join [lrange $disorder 0 9] {, }]" : "out_, control, in_ from south to north"}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set file [open $limits]
set text [read $file]
close $file
if {![regexp {top_layer\s*=\s*"(M\d)"} $text -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> top_supply_layer]} {
    error "check: no top_layer or top_supply_layer in $limits"
}
set top_level    [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]

judge flow_top_layer [expr {$::env(TOP_LAYER) eq $top_layer}] \
    "flow routes signals to $::env(TOP_LAYER), limit $top_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
judge pin_layers [expr {![llength $high_pins]}] \
    [expr {[llength $high_pins] ? [join [lrange $high_pins 0 9] {, }] : "no signal pin above $top_layer"}]

set high_supply 0
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$box isVia]} continue
            if {[$layer getName] ni $supply_layers} { lappend supply_layers [$layer getName] }
            if {[$layer getRoutingLevel] > $supply_level} { incr high_supply }
        }
    }
}
judge supply_layers [expr {$high_supply == 0 && [llength $supply_layers]}] \
    "supply wires on [lsort $supply_layers], limit $top_supply_layer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
judge scan_flops [expr {![llength $plain_flops] && [llength $flops]}] \
    "[llength $flops] scan flops, [llength $plain_flops] flops without scan"

# Each chain is followed from scan_in[k] through SI and QN to scan_out[k],
# across the buffers, inverters and hold delay cells that repair put on its
# nets. At the cluster a chain enters a slice at its scan_in[j] and goes on
# from the same slice's scan_out[j].
proc chain_fanout {net} {
    set scan_inputs {}
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [llength $seen] < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend seen $net
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend scan_inputs [list $inst QN]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend scan_inputs [list $inst "scan_out\[$index\]"]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [list $scan_inputs $ports]
}

set chains 0
set on_chain 0
set crossed 0
set broken {}
while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
    set net [$port getNet]
    set length 0
    set visited {}
    set ended 0
    while {1} {
        lassign [chain_fanout $net] next ports
        if {"scan_out\[$chains\]" in $ports} { set ended 1 }
        if {[llength $next] != 1} break
        lassign [lindex $next 0] flop output
        if {$flop in $visited} break
        lappend visited $flop
        if {[[$flop getMaster] isBlock]} {
            incr crossed
        } else {
            incr length
        }
        set net [[$flop findITerm $output] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0 || !$ended} {
        lappend broken "chain $chains stops after $length flops"
    }
    incr on_chain $length
    incr chains
}
set inner [expr {$level eq "wdec_cluster" ? "spine " : ""}]
judge scan_chains [expr {![llength $broken] && $on_chain == [llength $flops]}] \
    [expr {[llength $broken] ? [join $broken {, }] : "$chains chains hold all $on_chain ${inner}scan flops and cross $crossed slice chains"}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }

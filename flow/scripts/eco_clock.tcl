# ============================================================================
# eco_clock.tcl
# Flavour swaps and clock records on the routed block, from extracted timing
# ============================================================================
# The sign-off helpers that the SDC sources define a mean_clock_arrival of
# their own, so the mean here has another name.
proc mean_sink_arrival {pins} {
    set sum 0.0
    set count 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { continue }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "eco: no clock arrival among [llength $pins] pins" }
    return [expr {$sum / $count}]
}

# Registers that take a data input port or drive an output port, by their
# clock pins. Every slice port is registered, behind at most a pin buffer
# and hold buffers (an inverter behind a QN output), so the search follows
# buffers and inverters only.
proc is_buffer_master {master} {
    return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc port_register_clocks {inputs outputs} {
    set block [ord::get_db_block]
    set registers {}
    foreach name $inputs {
        set nets [list [[$block findBTerm $name] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { continue }
                    set inst [$iterm getInst]
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend registers [$inst getName]
                    } elseif {[is_buffer_master [$inst getMaster]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    foreach name $outputs {
        set net [[$block findBTerm $name] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { break }
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend registers [$driver getName]
                break
            }
            if {![is_buffer_master [$driver getMaster]]} { break }
            set net [[$driver findITerm A] getNet]
        }
    }
    set clocks {}
    foreach inst [lsort -unique $registers] {
        lappend clocks "$inst/CLK"
    }
    if {![llength $clocks]} { error "eco: no port register found" }
    return $clocks
}

# Port registers' place in the tree, as a record: with extracted parasitics,
# slice-s3's port registers sat 20 ps after the mean register arrival at the
# slow corner (23 to 26 ps at each sign-off corner).
proc report_port_lateness {port_clocks} {
    set all_pins {}
    foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
        lappend all_pins [get_full_name $pin]
    }
    set late [expr {[mean_sink_arrival $port_clocks] - [mean_sink_arrival $all_pins]}]
    puts [format "eco: %d port registers %.1f ps after the mean register arrival of %d at the slow corner" \
        [llength $port_clocks] $late [llength $all_pins]]
}

# Flavour swaps keep a cell's footprint and pins, so the routed wires stay.
proc swap_flavour {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem old]} { return 0 }
    if {$old eq $flavour} { return 0 }
    set master [[ord::get_db] findMaster $stem$flavour]
    if {$master eq "NULL"} { return 0 }
    $inst swapMaster $master
    return 1
}

# Clock buffers whose sinks see more than max_slew_ps at the slow corner
# take the SLVT flavour of the same size.
proc faster_slow_leaves {max_slew_ps} {
    set block [ord::get_db_block]
    set swapped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} { continue }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        if {$driver eq "" || $worst <= $max_slew_ps} { continue }
        if {![string match BUF* [[$driver getMaster] getName]]} { continue }
        if {[swap_flavour $driver SL]} {
            incr swapped
            puts [format "eco: %s to SLVT (%.1f ps at its sinks)" [$driver getName] $worst]
        }
    }
    puts "eco: $swapped clock buffers to SLVT"
    return $swapped
}

# The buffers between a data input port and its register take the RVT
# flavour while the register's hold slack at the fast corner is under the
# margin.
proc slower_input_paths {inputs margin_ps} {
    set block [ord::get_db_block]
    set swapped 0
    foreach name $inputs {
        set path {}
        set register ""
        set net [[$block findBTerm $name] getNet]
        while {$net ne "NULL" && $register eq ""} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    set register "[$inst getName]/[[$iterm getMTerm] getName]"
                } elseif {[is_buffer_master [$inst getMaster]] && $next eq "NULL"} {
                    lappend path $inst
                    set next [[$inst findITerm Y] getNet]
                }
            }
            set net $next
        }
        if {$register eq ""} { continue }
        set slack [get_property [get_pins $register] slack_min]
        if {![string is double -strict $slack] || $slack >= $margin_ps} { continue }
        foreach inst $path {
            if {[swap_flavour $inst R]} {
                incr swapped
                puts [format "eco: %s to RVT (%s hold slack %.1f ps)" [$inst getName] $name $slack]
            }
        }
    }
    puts "eco: $swapped input-path buffers to RVT"
    return $swapped
}

# Setup by flavour alone: the cells on each path that misses the margin at
# the slow corner take SLVT, worst path first. The repairer's own flavour
# move stops with a crash on a database loaded without global routing.
proc faster_failing_paths {margin_ps max_rounds} {
    set block [ord::get_db_block]
    set swapped 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
        if {![llength $paths]} { break }
        set round_swaps 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set inst_name [get_full_name [get_cells -of_objects $pin]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
                if {[$inst findITerm CLK] ne "NULL"} { continue }
                if {[swap_flavour $inst SL]} { incr round_swaps }
            }
        }
        incr swapped $round_swaps
        puts "eco: setup round $round, [llength $paths] paths under $margin_ps ps, $round_swaps cells to SLVT"
        if {$round_swaps == 0} { break }
    }
    puts "eco: $swapped cells to SLVT for setup"
    return $swapped
}

# Hold on a path with no buffer to slow, such as a scan connection from one
# register's output straight to the next one's SI, is met by the launching
# register: it takes the next slower flavour (SLVT to LVT, LVT to RVT), and
# keeps it only while its own outputs keep the setup guard at the slow
# corner. slice-e4 missed hold by 0.43 ps at FF on such a connection.
proc slower_hold_launches {margin_ps setup_guard_ps} {
    set block [ord::get_db_block]
    set swapped 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack] {
        set start [get_property [lindex [get_property $path points] 0] pin]
        set cell [get_cells -quiet -of_objects $start]
        if {$cell eq ""} { continue }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { continue }
        set old [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|SL)$} $old -> flavour]} { continue }
        if {![swap_flavour $inst [dict get {SL L L R} $flavour]]} { continue }
        set setup 1e9
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
        }
        if {$setup < $setup_guard_ps} {
            swap_flavour $inst $flavour
            continue
        }
        incr swapped
        puts [format "eco: %s to a slower flavour for hold (setup %.1f ps after)" [$inst getName] $setup]
    }
    puts "eco: $swapped launching registers to a slower flavour for hold"
    return $swapped
}

# ============================================================================
# clock_leaves.tcl
# Long clock leaf nets split by location
# ============================================================================

# The sink clustering left some leaf nets up to 120 um across, and one of
# them broke the clock slew limit after routing. The far half of such a net
# gets a copy of its leaf buffer, driven from the same parent net, so that
# the number of levels stays the same.
proc split_long_leaves {max_span_um} {
    set block [ord::get_db_block]
    set max_span [expr {$max_span_um * [$block getDbUnitsPerMicron]}]
    set split_count 0
    foreach pass {1 2 3} {
        set long_nets {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} { continue }
            set driver ""
            set sinks {}
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    lappend sinks $iterm
                    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
                }
            }
            if {$driver eq "" || !$leaf || [llength $sinks] < 4} { continue }
            if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
            set xs {}
            set ys {}
            foreach sink $sinks {
                lassign [[$sink getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span_x + $span_y > $max_span} {
                lappend long_nets [list $net $driver $sinks $xs $ys [expr {$span_x >= $span_y}]]
            }
        }
        if {$long_nets eq {}} { break }

        foreach entry $long_nets {
            lassign $entry net driver sinks xs ys along_x
            set keys [expr {$along_x ? $xs : $ys}]

            # two-means along the longer side
            set low  [tcl::mathfunc::min {*}$keys]
            set high [tcl::mathfunc::max {*}$keys]
            foreach step {1 2 3 4 5 6} {
                set low_sum 0.0
                set low_n 0
                set high_sum 0.0
                set high_n 0
                foreach key $keys {
                    if {abs($key - $low) <= abs($key - $high)} {
                        set low_sum [expr {$low_sum + $key}]
                        incr low_n
                    } else {
                        set high_sum [expr {$high_sum + $key}]
                        incr high_n
                    }
                }
                if {$low_n == 0 || $high_n == 0} { break }
                set low  [expr {$low_sum / $low_n}]
                set high [expr {$high_sum / $high_n}]
            }

            # the group away from the driver moves to the copy
            set driver_inst [$driver getInst]
            lassign [$driver_inst getLocation] driver_x driver_y
            set driver_key [expr {$along_x ? $driver_x : $driver_y}]
            set far_is_high [expr {abs($driver_key - $low) <= abs($driver_key - $high)}]
            set far {}
            set far_x 0.0
            set far_y 0.0
            foreach sink $sinks key $keys x $xs y $ys {
                set is_high [expr {abs($key - $low) > abs($key - $high)}]
                if {$is_high == $far_is_high} {
                    lappend far $sink
                    set far_x [expr {$far_x + $x}]
                    set far_y [expr {$far_y + $y}]
                }
            }
            if {[llength $far] == 0 || [llength $far] == [llength $sinks]} { continue }

            set parent [[$driver_inst findITerm A] getNet]
            set name "[$driver_inst getName]_split$pass"
            set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
            $copy setLocation [expr {int($far_x / [llength $far])}] [expr {int($far_y / [llength $far])}]
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block "[$net getName]_split$pass"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $parent
            [$copy findITerm Y] connect $copy_net
            foreach sink $far {
                $sink disconnect
                $sink connect $copy_net
            }
            incr split_count
            puts "cts: [$net getName] split, [llength $far] of [llength $sinks] sinks to $name"
        }
    }
    puts "cts: $split_count long leaf nets split"
    global_connect
}

# ----------------------------------------------------------------------------
# Delay chains on the ungated branch
# ----------------------------------------------------------------------------
# The tree builder balances a gated branch against the free one with a chain
# of delay buffers, from its own delay estimate. In slice-s3 the registers
# behind the free branch (the port registers among them) sat 23 to 26 ps
# after the mean register arrival at every corner, and the input ports then
# missed hold by 10 ps at FF. Here each chain loses buffers from its end
# while the registers behind it arrive later than the mean of all registers
# by more than half a buffer's delay, timed at the slow corner with the
# constraints and parasitics already loaded.
proc chain_sinks {net} {
    # register clock pins at any depth below a clock net
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} { continue }
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
                }
                if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                    if {$output ne ""} { lappend next $output }
                } else {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set nets $next
    }
    return $pins
}

proc mean_clock_arrival {pins} {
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
    if {$count == 0} { error "cts: no clock arrival among [llength $pins] pins" }
    return [expr {$sum / $count}]
}

proc trim_delay_chains {} {
    set block [ord::get_db_block]
    set all_pins {}
    foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
        lappend all_pins [get_full_name $pin]
    }
    set removed 0
    # the last buffer of each chain drives a net that no delay buffer loads
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} { continue }
        set out [[$inst findITerm Y] getNet]
        set ends_chain 1
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set ends_chain 0 }
        }
        if {!$ends_chain} { continue }
        set last $inst
        while {1} {
            set all_mean [mean_clock_arrival $all_pins]
            set out [[$last findITerm Y] getNet]
            set in  [[$last findITerm A] getNet]
            set branch_mean [mean_clock_arrival [chain_sinks $out]]
            set delay [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] \
                           - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
            set late [expr {$branch_mean - $all_mean}]
            puts [format "cts: chain end %s, branch %.1f ps after the mean, buffer %.1f ps" \
                [$last getName] $late $delay]
            if {$late <= $delay / 2.0} { break }
            # the chain's previous buffer (or the gate) now drives the loads
            set previous [$in getName]
            foreach iterm [$out getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                $iterm disconnect
                $iterm connect $in
            }
            [$last findITerm A] disconnect
            set name [$last getName]
            odb::dbInst_destroy $last
            odb::dbNet_destroy $out
            incr removed
            puts "cts: $name removed"
            estimate_parasitics -placement
            # next buffer up the chain, if it is one
            set driver ""
            foreach iterm [$in getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} { break }
            set last $driver
        }
    }
    puts "cts: $removed delay buffers removed"
}

# ----------------------------------------------------------------------------
# Leaf drivers for the clock-pin slew
# ----------------------------------------------------------------------------
# slice-s3 read 63.6 ps of clock-pin slew at TT (limit 60) on 3 pins of one
# leaf, 87.6 ps at SS. Each clock buffer whose sinks see more than the given
# slew at the slow corner (about 0.72 of it at TT) is sized up one step.
proc strengthen_slow_leaves {max_slew_ps} {
    set block [ord::get_db_block]
    set steps {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
               BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set resized 0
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
        set master [[$driver getMaster] getName]
        if {![dict exists $steps $master]} { continue }
        $driver swapMaster [[ord::get_db] findMaster [dict get $steps $master]]
        incr resized
        puts [format "cts: %s %s -> %s (%.1f ps at its sinks)" [$driver getName] $master [dict get $steps $master] $worst]
    }
    puts "cts: $resized clock buffers sized up"
    return $resized
}

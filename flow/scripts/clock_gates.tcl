# ============================================================================
# clock_gates.tcl
# Clock gates cloned by region, and clock arrival figures
# ============================================================================

# A unit that spans the slice gets one gate for each region that holds its
# registers, so that every gate drives a short local tree. The core is cut
# into a grid of regions. A region with fewer than min_sinks of a gate's
# registers joins the nearest larger group of the same gate. Each group gets
# a copy of the gate with the same inputs, placed at the group's centre; the
# largest keeps the original. Every gate takes the given master.
proc clone_gates_by_region {columns rows min_sinks master_name} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock gates: no master $master_name" }
    set region_width  [expr {double([$core dx]) / $columns}]
    set region_height [expr {double([$core dy]) / $rows}]

    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }

    set clone_count 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set groups [dict create]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            lassign [[$iterm getInst] getLocation] x y
            set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $region_width)))}]
            set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $region_height)))}]
            dict lappend groups "$column $row" [list $iterm $x $y]
        }

        # small groups join the nearest large one
        set centres [dict create]
        dict for {key members} $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            dict set centres $key [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        set large {}
        dict for {key members} $groups {
            if {[llength $members] >= $min_sinks} { lappend large $key }
        }
        if {![llength $large]} {
            set largest ""
            dict for {key members} $groups {
                if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} { set largest $key }
            }
            set large [list $largest]
        }
        set merged [dict create]
        foreach key $large { dict set merged $key [dict get $groups $key] }
        dict for {key members} $groups {
            if {$key in $large} { continue }
            lassign [dict get $centres $key] x y
            set nearest ""
            set best 1e30
            foreach other $large {
                lassign [dict get $centres $other] other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $other
                }
            }
            dict set merged $nearest [concat [dict get $merged $nearest] $members]
        }

        # the largest group stays on the original gate
        set keys [lsort -command [list apply {{groups a b} {
            expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
        }} $merged] [dict keys $merged]]
        $gate swapMaster $master
        set first 1
        foreach key $keys {
            set members [dict get $merged $key]
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            set centre_x [expr {int($sum_x / [llength $members])}]
            set centre_y [expr {int($sum_y / [llength $members])}]
            if {$first} {
                $gate setLocation $centre_x $centre_y
                $gate setPlacementStatus PLACED
                set first 0
                puts "clock gates: [$gate getName] keeps [llength $members] registers of region $key"
                continue
            }
            set suffix "r[join $key _]"
            set clone [odb::dbInst_create $block $master "[$gate getName]_$suffix"]
            set net [odb::dbNet_create $block "[$output getName]_$suffix"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $centre_x $centre_y
            $clone setPlacementStatus PLACED
            incr clone_count
            puts "clock gates: [$clone getName] takes [llength $members] registers of region $key"
        }
    }
    puts "clock gates: [llength $gates] gates, $clone_count copies"
    global_connect
}

# Earliest, latest and mean clock arrival at the register and SRAM clock
# pins, at the slow corner, with the parasitics already loaded.
proc report_clock_arrivals {label} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
        if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} { continue }
        if {[$iterm getNet] eq "NULL"} { continue }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { continue }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
        lappend arrivals [list $arrival [$inst getName]]
    }
    if {![llength $arrivals]} { error "clock arrivals: none found" }
    set arrivals [lsort -real -index 0 $arrivals]
    set sum 0.0
    foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
    lassign [lindex $arrivals 0] early early_name
    lassign [lindex $arrivals end] late late_name
    puts [format "clock arrivals %s: %d pins, earliest %.1f ps (%s), latest %.1f ps (%s), mean %.1f ps, spread %.1f ps" \
        $label [llength $arrivals] $early $early_name $late $late_name [expr {$sum / [llength $arrivals]}] [expr {$late - $early}]]
}

# Clock arrivals of the register and SRAM clock pins below a clock net,
# through buffers and gates, and whether a gate lies on the way.
proc arrivals_below {net} {
    set arrivals {}
    set gated 0
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    set gated 1
                    set output [[$inst findITerm GCLK] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                } else {
                    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                    if {$pin eq ""} { continue }
                    set arrival [get_property $pin arrival_max_rise]
                    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
                }
            }
        }
        set nets $next
    }
    return [list $arrivals $gated]
}

proc mean_of {values} {
    if {![llength $values]} { error "clock arrivals: empty group" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each chain of the builder's delay buffers loses buffers from its end while
# the registers behind it arrive later than their target by more than half
# a buffer's delay. The target is the mean arrival of all registers, less
# the given lead for the ungated branch. Timed at the slow corner with the
# constraints and parasitics already loaded.
proc trim_delay_chains {ungated_lead} {
    set block [ord::get_db_block]
    set root  [[$block findBTerm clk] getNet]
    set all_mean [mean_of [lindex [arrivals_below $root] 0]]
    set removed 0
    set chain_ends {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} { continue }
        set out [[$inst findITerm Y] getNet]
        set ends_chain 1
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set ends_chain 0 }
        }
        if {$ends_chain} { lappend chain_ends [$inst getName] }
    }
    foreach name $chain_ends {
        set last [$block findInst $name]
        if {$last eq "NULL"} { continue }
        while {1} {
            set out [[$last findITerm Y] getNet]
            set in  [[$last findITerm A] getNet]
            lassign [arrivals_below $out] arrivals gated
            set target [expr {$gated ? $all_mean : $all_mean - $ungated_lead}]
            set late  [expr {[mean_of $arrivals] - $target}]
            set delay [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] \
                           - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
            puts [format "cts: chain end %s, %d sinks %.1f ps after their target, buffer %.1f ps" \
                [$last getName] [llength $arrivals] $late $delay]
            if {$late <= $delay / 2.0} { break }

            # the buffer's loads move to its input net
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
            estimate_parasitics -placement
            set all_mean [mean_of [lindex [arrivals_below $root] 0]]

            set driver [$in getFirstOutput]
            if {$driver eq "NULL" || $driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} { break }
            set last [$driver getInst]
        }
    }
    puts "cts: $removed delay buffers removed"
}

# A load of a delay buffer whose registers arrive later than their target by
# more than half the buffer's delay moves to the buffer's input net. The
# chains are shared by gates whose trees differ in depth, so trimming a
# chain by its whole group's mean left one gate's registers 26 ps after the
# mean behind two delay buffers (slice-r11). A buffer left without loads is
# removed.
proc lift_late_loads {ungated_lead} {
    set block [ord::get_db_block]
    set root  [[$block findBTerm clk] getNet]
    set lifted 0
    set changed 1
    while {$changed} {
        set changed 0
        set all_mean [mean_of [lindex [arrivals_below $root] 0]]
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]]} { continue }
            set out [[$inst findITerm Y] getNet]
            set in  [[$inst findITerm A] getNet]
            set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
                           - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            foreach iterm [$out getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set load   [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match ICG* $master]} {
                    lassign [arrivals_below [[$load findITerm GCLK] getNet]] arrivals
                    set gated 1
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lassign [arrivals_below [[$load findITerm Y] getNet]] arrivals gated
                } else {
                    set arrivals [list [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]]
                    set gated 0
                }
                if {![llength $arrivals]} { continue }
                set target [expr {$gated ? $all_mean : $all_mean - $ungated_lead}]
                set late [expr {[mean_of $arrivals] - $target}]
                if {$late <= $delay / 2.0} { continue }
                puts [format "cts: %s lifted above %s, %d sinks %.1f ps after their target, buffer %.1f ps" \
                    [$load getName] [$inst getName] [llength $arrivals] $late $delay]
                $iterm disconnect
                $iterm connect $in
                incr lifted
                set changed 1
            }
            if {$changed} {
                if {[llength [$out getITerms]] == 1} {
                    [$inst findITerm A] disconnect
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $out
                }
                estimate_parasitics -placement
                break
            }
        }
    }
    puts "cts: $lifted loads lifted above their delay buffers"
}

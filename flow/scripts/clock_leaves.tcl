# ============================================================================
# clock_leaves.tcl
# Long clock leaf nets split by location
# ============================================================================

# The sink clustering left some leaf nets up to 120 um across, and one of
# them broke the clock slew limit after routing. The far half of such a net
# gets a copy of its leaf buffer, driven from the same parent net, so that
# the number of levels stays the same.
# An SRAM's clock pin lies far from its origin, so a macro sink counts at
# its pin.
proc sink_location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list $x $y] }
    }
    return [$inst getLocation]
}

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
                    # the builder's dummy loads do not make a net a branch
                    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]
                        && ![string match clkload* [[$iterm getInst] getName]]} { set leaf 0 }
                }
            }
            if {$driver eq "" || !$leaf || [llength $sinks] < 4} { continue }
            if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
            set xs {}
            set ys {}
            foreach sink $sinks {
                lassign [sink_location $sink] x y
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

# The builder leaves a few registers on a net that also drives the next
# buffer level, so that they arrive a level early. The slice gate's enable
# register was the slice's earliest sink that way, 45 ps before the mean
# (slice-r9). Each such net's registers get a leaf buffer of their own, a
# copy of one of the net's buffers, at their centre.
proc buffer_branch_registers {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        if {![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} { continue }
        set buffer_master ""
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] && ![string match clkload* [$inst getName]]} {
                set buffer_master $master
            } elseif {[string match SDF* [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {$buffer_master eq "" || ![llength $registers]} { continue }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name "[$net getName]_leaf"
        set leaf [odb::dbInst_create $block $buffer_master $name]
        $leaf setLocation [expr {int($sum_x / [llength $registers])}] [expr {int($sum_y / [llength $registers])}]
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block "${name}_clk"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr count
        puts "cts: [llength $registers] registers of [$net getName] moved to a leaf buffer of their own"
    }
    puts "cts: $count branch nets gave their registers a leaf buffer"
    global_connect
}

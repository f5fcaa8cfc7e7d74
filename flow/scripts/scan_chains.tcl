# ============================================================================
# scan_chains.tcl
# Scan flop replacement and chain stitching by odb
# ============================================================================
# The flow's scan_replace fails on ASAP7, so the swap is done here. SDFH has
# only QN, so every stage of a chain inverts.

# ----------------------------------------------------------------------------
# Replace plain flops by their scan twins
# ----------------------------------------------------------------------------
proc replace_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set replaced 0
    set others {}

    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
            if {[regexp {^(DFF|DHL|DLL|SDF)} $name] && ![string match SDFH* $name]} {
                lappend others "[$inst getName] ($name)"
            }
            continue
        }

        # Keep the name and the nets, rebuild the instance on the scan master
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        incr replaced
    }

    if {[llength $others]} {
        error "flops with no scan twin: [join [lrange $others 0 9] {, }]"
    }
    puts "scan: $replaced flops replaced"
}

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------
# Every chain stays in one clock domain. Where apb_pclk exists, its flops
# take the last chain.
proc scan_domains {} {
    set chains [llength [get_ports {scan_in[*]}]]
    if {[llength [get_clocks -quiet apb_pclk]]} {
        return [list core_clk [expr {$chains - 1}] apb_pclk 1]
    }
    return [list core_clk $chains]
}

proc stitch_scan_chains {} {
    set first 0
    set stitched 0
    set edge [port_edge {scan_in[0]}]
    foreach {clock count} [scan_domains] {
        set flops [scan_flops_of_clock $clock]
        stitch_chains [order_by_location $flops $count $edge] $first
        incr first $count
        incr stitched [llength $flops]
    }
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
    }
    if {$stitched != $total} {
        error "scan: [expr {$total - $stitched}] scan flops are on no clock domain"
    }
}

proc scan_flops_of_clock {clock} {
    set flops {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are cut into chains along the edge that holds the scan pins. Each
# chain runs away from the edge through one half of its strip and back
# through the other, so that it starts and ends beside its pins. Before
# placement every flop stands at the origin and netlist order remains.
proc order_by_location {flops chains edge} {
    set die [[ord::get_db_block] getDieArea]
    set located {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        switch $edge {
            west  { set along $y; set depth [expr {$x - [$die xMin]}] }
            east  { set along $y; set depth [expr {[$die xMax] - $x}] }
            south { set along $x; set depth [expr {$y - [$die yMin]}] }
            north { set along $x; set depth [expr {[$die yMax] - $y}] }
        }
        lappend located [list $flop $along $depth]
    }
    set located [lsort -integer -index 1 $located]
    set size [expr {int(ceil(double([llength $located]) / $chains))}]

    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half [expr {[llength $members] / 2}]
        set out  [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        lappend ordered [lmap member [concat $out $back] { lindex $member 0 }]
    }
    return $ordered
}

# The die edge that holds a port
proc port_edge {name} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set bpins [[$block findBTerm $name] getBPins]
    if {![llength $bpins]} { return west }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return north
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Chain k runs from port scan_in[k] to port scan_out[k]. A scan output that
# the RTL tied low is taken off its tie cell first.
proc stitch_chains {chains {first 0}} {
    set block [ord::get_db_block]
    set index $first
    foreach chain $chains {
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $chain {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$flop findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            }
            set previous [$qn getNet]
        }

        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        if {$tied ne $previous} {
            $port disconnect
            $port connect $previous
            if {$tied ne "NULL"} { remove_dangling_tie $tied }
        }
        puts "scan: chain $index has [llength $chain] flops"
        incr index
    }
}

proc remove_dangling_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}

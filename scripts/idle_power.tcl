# ============================================================================
# idle_power.tcl
# Typical-corner power of one activity window
# ============================================================================
# Run by idle_power.sh with ODB, SDC, CLOCK_PORT, PARASITICS (spef or
# placement), SPEF, VCD, SCOPE and REPORTS set.

set ::env(CORNERS) typical
source [file join [file dirname [file normalize [info script]]] .. flow scripts views.tcl]

read_db $::env(ODB)

# Clocks are propagated once the tree is built. Before it, the clock port's
# net drives hundreds of flops, and its propagated slew would be unreal.
set clock_port $::env(CLOCK_PORT)
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set clock_loads [llength [$clock_net getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 8}]
puts "idle_power: $clock_port drives $clock_loads pins, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The placement estimate serves only an unrouted database during development.
# A SPEF file of another layout is read with warnings alone, so partly
# covered nets and drivers left without parasitics while their net has a
# load are counted, and more than 0.1% of the nets stops the run. A matching
# file leaves out drivers without a load (clkload cells, spare outputs) and a
# few nets of cloned cells whose flat names hold a slash and escaped
# brackets, which write_spef and read_spef escape differently.
set reports $::env(REPORTS)
file mkdir $reports
if {$::env(PARASITICS) eq "spef"} {
    read_spef $::env(SPEF)
    report_parasitic_annotation -report_unannotated > $reports/parasitics.txt
    set file [open $reports/parasitics.txt]
    set text [read $file]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "idle_power: unparsed parasitic annotation report $reports/parasitics.txt"
    }
    set loaded 0
    set allowed [expr {0.001 * [llength [get_nets -hierarchical *]]}]
    foreach line [split $text \n] {
        if {$partial + $loaded > $allowed} {
            break
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            incr loaded
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr loaded
        }
    }
    puts "idle_power: $missing drivers without parasitics ($loaded with a load), $partial nets partly covered"
    if {$partial + $loaded > $allowed} {
        error "idle_power: $::env(SPEF) does not match $::env(ODB): $loaded loaded drivers without parasitics, $partial nets partly covered"
    }
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_vcd -scope $::env(SCOPE) $::env(VCD)

report_activity_annotation > $reports/annotation.txt

set file [open $reports/pins.txt w]
puts $file "pins  [llength [get_pins -hierarchical *]]"
puts $file "ports [llength [get_ports *]]"
close $file

# Slice instances, which the cluster verdict must each find a report for
if {$level eq "wdec_cluster"} {
    set file [open $reports/slices.txt w]
    set names {}
    foreach cell [get_cells -filter "ref_name == wdec_slice"] {
        lappend names [get_full_name $cell]
    }
    foreach name [lsort -dictionary $names] {
        puts $file $name
    }
    close $file
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 4 > $reports/power.txt
report_power -digits 6 -format json > $reports/power.json

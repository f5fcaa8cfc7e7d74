# ============================================================================
# idle_power.tcl
# Typical-corner power of one activity window
# ============================================================================
# Run by idle_power.sh with ODB, SDC, PARASITICS (spef or placement), SPEF,
# VCD, SCOPE and REPORTS set.

set ::env(CORNERS) typical
source [file join [file dirname [file normalize [info script]]] .. flow scripts views.tcl]

read_db $::env(ODB)

# Clocks are propagated once the tree is built. Before it, the clock port's
# net drives hundreds of flops, and its propagated slew would be unreal.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads [llength [$clock_net getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 8}]
puts "idle_power: clk drives $clock_loads pins, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The placement estimate serves only an unrouted database during development.
if {$::env(PARASITICS) eq "spef"} {
    read_spef $::env(SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_vcd -scope $::env(SCOPE) $::env(VCD)

set reports $::env(REPORTS)
file mkdir $reports
report_activity_annotation > $reports/annotation.txt

set file [open $reports/pins.txt w]
puts $file "pins  [llength [get_pins -hierarchical *]]"
puts $file "ports [llength [get_ports *]]"
close $file

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 4 > $reports/power.txt
report_power -digits 6 -format json > $reports/power.json

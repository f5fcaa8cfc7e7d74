# ============================================================================
# idle_power_prepare.tcl
# Simulation netlist and parasitics of one layout
# ============================================================================
# Run by idle_power.sh with ODB, NETLIST, SPEF_OUT and PARASITICS set.

set ::env(CORNERS) typical
source [file join [file dirname [file normalize [info script]]] .. flow scripts views.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and other cells without a signal pin are left out, because
# they have no simulation model.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical $name
    }
}
puts "prepare: left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# PARASITICS is given (a SPEF file comes with the database), extract, or
# routed_or_placement, which lets an unrouted database take placement
# estimates during development. The platform ships one set of extraction
# rules, which is taken with the typical cells.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "prepare: $routed nets with routed wires"

if {$::env(PARASITICS) eq "given"} {
    puts "prepare: parasitics given"
} elseif {$routed > 0} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)
    puts "prepare: parasitics extracted"
} elseif {$::env(PARASITICS) eq "routed_or_placement"} {
    puts "prepare: parasitics placement"
} else {
    error "prepare: $::env(ODB) has no routed wires to extract"
}

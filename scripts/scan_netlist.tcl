# ============================================================================
# scan_netlist.tcl
# Verilog netlist of a layout database for scan simulation
# ============================================================================

read_db $::env(SCAN_DATABASE)

# A net that keeps a port's name after the port moved to a scan chain would
# be joined to that port in Verilog. It is renamed, as in the finishing
# stage, so that the netlist shows the connections of the database.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set name [$port getName]
    set namesake [$block findNet $name]
    if {$namesake ne "NULL" && $namesake ne [$port getNet]} {
        $namesake rename "${name}_internal"
        puts "scan_netlist: net $name renamed to ${name}_internal, it is not on its port"
    }
}

write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(SCAN_NETLIST)

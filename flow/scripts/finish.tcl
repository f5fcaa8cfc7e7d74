# ============================================================================
# finish.tcl
# Filler cells and the final database, netlist and DEF
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
# Each level's routed repair (eco.tcl, cluster_eco.tcl) comes between
# routing and fill.
open_stage eco

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net that an RTL tie left behind can keep a port's name after the port was
# moved to its scan chain. The Verilog netlist would then join the two, so
# such a net is renamed.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set namesake [$block findNet [$port getName]]
    if {$namesake ne "NULL" && $namesake ne [$port getNet]} {
        $namesake rename "[$port getName]_internal"
        puts "finish: net [$port getName] renamed, it is not on its port"
    }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER*} $build_dir/final.v

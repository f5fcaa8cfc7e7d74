# ============================================================================
# finish.tcl
# Filler cells and the final database, netlist and DEF
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER*} $build_dir/final.v

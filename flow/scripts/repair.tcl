# ============================================================================
# repair.tcl
# Port buffers, tie cells and electrical repair
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage place

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and ties
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20

write_db $build_dir/repair.odb

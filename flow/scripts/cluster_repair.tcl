# ============================================================================
# cluster_repair.tcl
# Cluster port buffers, ties, electrical and setup repair
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage place

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and ties
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The spine's paths run up to 800 um between the strips, so the long nets
# get their repeaters here, before the tree, where the slice needs none.
repair_timing -setup -setup_margin 0
report_worst_slack -max
report_tns

write_db $build_dir/repair.odb

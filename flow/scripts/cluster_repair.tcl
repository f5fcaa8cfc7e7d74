# ============================================================================
# cluster_repair.tcl
# Cluster port buffers, ties, electrical and setup repair
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage place
source [file join [file dirname [info script]] cluster_rc.tcl]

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
# Nets longer than 150 um get repeaters whatever their estimated slew. The
# nets from the feeders to the slice input pins run up to 220 um on M7, where
# the extracted wire capacitance is about twice the estimate, and one of them
# reached 407 ps at SS against the limit of 320 (cluster-s4).
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The spine's paths run up to 800 um between the strips, so the long nets
# get their repeaters here, before the tree, where the slice needs none.
# Gate cloning stays off in every cluster repair: it copied a capture
# group's clock gate 130 um from its registers, and that group's clock-pin
# slew reached 189.6 ps at TT against 60 (cluster-s4).
repair_timing -setup -setup_margin 0 -skip_gate_cloning
report_worst_slack -max
report_tns

write_db $build_dir/repair.odb

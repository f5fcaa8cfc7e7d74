# ============================================================================
# cluster_rc.tcl
# Cluster wire parasitics fitted to extraction
# ============================================================================
# Sourced after the platform's setRC.tcl, and replaces its M2 to M7 values
# and wire RC. The figures are least-squares fits to sign-off's extracted
# parasitics of cluster-r4 (run cluster-s4) over its signal nets of 10 um
# and more: capacitance against global-route length per layer, resistance
# against routed length per layer with the vias taken out (nets of 20 um and
# more), and the signal wire RC against the Steiner length of the placement
# estimate.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Units are fF/um and kohm/um. The platform's M7 capacitance (0.147) read
# 26% low on the median long cluster net. A group of 216 um M7 feeder
# nets (net11849 among them) still extracts about a third above these values.
set_layer_rc -layer M2 -capacitance 0.1627 -resistance 0.02977
set_layer_rc -layer M3 -capacitance 0.1730 -resistance 0.03127
set_layer_rc -layer M4 -capacitance 0.1828 -resistance 0.01811
set_layer_rc -layer M5 -capacitance 0.2003 -resistance 0.01895
set_layer_rc -layer M6 -capacitance 0.1852 -resistance 0.01185
set_layer_rc -layer M7 -capacitance 0.2001 -resistance 0.01248

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------
# The signal resistance includes the vias, which the placement estimate
# leaves out. Clock wires take the fitted M5 values, which match the long
# tap nets. Clock nets built with a non-default rule (double spacing)
# extract near 0.13 fF/um and are overestimated by it.
set_wire_rc -signal -capacitance 0.198 -resistance 0.0269
set_wire_rc -clock  -layer M5

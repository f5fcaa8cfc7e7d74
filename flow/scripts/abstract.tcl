# ============================================================================
# abstract.tcl
# Slice abstract and timing model of one corner
# ============================================================================
# Run once for each corner, with CORNERS naming it alone. The abstract is
# written with the slow corner's model. It is taken after the tree, so that
# the cluster's own tree can allow for the slice's insertion delay before the
# slice is routed.

source [file join [file dirname [info script]] views.tcl]

read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_MODEL)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $build_dir/${level}_$corner.lib

# Signal layers are blocked whole where the slice uses them, so that the
# cluster routes over the slice on M6 and M7 only.
if {$corner eq "slow"} {
    write_slice_abstract $build_dir/$level.lef
}

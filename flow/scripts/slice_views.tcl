# ============================================================================
# slice_views.tcl
# Routed slice abstract and timing model of one corner
# ============================================================================
# Run once for each corner, with CORNERS naming it alone: with several
# corners loaded, the fast model takes the slow clock-to-output and hides
# hold misses at the cluster.

source [file join [file dirname [info script]] views.tcl]

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_MODEL)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]
file mkdir $build_dir/views
annotate_extracted $build_dir/views/final_[lindex $corners 0].spef

set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $build_dir/views/${level}_$corner.lib

# Signal layers are blocked whole over the slice, so that the cluster
# routes across it on M6 and M7 only.
if {$corner eq "slow"} {
    write_slice_abstract $build_dir/views/$level.lef
}

# ============================================================================
# write_spef.tcl
# Extracted parasitics of a level's final database
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
read_db $build_dir/final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# ============================================================================
# parasitics.tcl
# Extracted parasitics, written out and read back for each corner
# ============================================================================
# In this OpenROAD, timing straight after extract_parasitics in the same
# session read far more optimistic than timing from the SPEF that the same
# extraction writes. On the routed slice of slice-s3, one session gave a
# setup slack of +110 ps and a port register's clock at 353 ps at the slow
# corner, while the written SPEF read back gave +27.1 ps and 446 ps, as the
# sign-off run did (+27.1 ps). So every extracted figure is read from the
# written file, with the same file at each corner.
proc annotate_extracted {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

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

# As annotate_extracted, for a session that writes its database afterwards:
# the extraction runs on the database file in a child session, since it
# rewrites the wires of the database that it reads (extract_spef.tcl).
set ::extract_spef_script [file join [file dirname [file normalize [info script]]] extract_spef.tcl]
proc annotate_from_child {odb spef} {
    set script $::extract_spef_script
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit $script \
        > [file rootname $spef].log 2>@ stderr
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

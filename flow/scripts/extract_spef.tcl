# ============================================================================
# extract_spef.tcl
# Extracted parasitics of a database, in a session of their own
# ============================================================================
# Run by annotate_from_child (parasitics.tcl) with EXTRACT_ODB and
# EXTRACT_SPEF set. The extraction rewrites the nets' wires in the database
# it reads: a routed slice written after it lost the router's minimum-area
# patches and short end segments (slice-s4: 13,703 minimum-area markers on
# M2 in sign-off's routing check, and six M2 shapes missing from the GDS).
# So the database is read here and never written.

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

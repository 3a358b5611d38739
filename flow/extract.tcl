# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed database
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)

# Extraction changes the router's patches in the database, so it runs in a
# session of its own and the database is not written back.
read_physical $hardened_blocks
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)

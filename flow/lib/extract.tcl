source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

# A session of its own, because extraction rewrites the routed wires and drops the router's patches, and the
# database that it leaves must not be written.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

# EXTRACTION
# The kit has one extraction model, so the slow and the fast file carry the same wires. Both are
# written from one extraction, with no scaling of either.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_SLOW)
write_spef $::env(SPEF_FAST)

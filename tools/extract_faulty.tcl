set platform $::env(PLATFORM_DIR)

read_db $::env(EXTRACT_DB)

# A development layout may still hold router faults, which would stop the
# extraction; they are kept and counted, and the parasitics serve power only.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $::env(EXTRACT_SPEF)
puts "extracted: $::env(EXTRACT_DB) to $::env(EXTRACT_SPEF)"

# Parasitic extraction in a session of its own

# Extraction rewrites the routed wires in memory, so a stage that edits the layout reads
# the SPEF from this session and never extracts before it saves.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

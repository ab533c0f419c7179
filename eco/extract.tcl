# Extraction of an ECO database in a session of its own, for
# eco/flush_counters.tcl: extract_parasitics re-encodes the wires it
# measures, so the stage's own session never runs it.
source flow/load_corners.tcl
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file size $::env(EXTRACT_SPEF)] bytes of SPEF from $::env(EXTRACT_DB)"

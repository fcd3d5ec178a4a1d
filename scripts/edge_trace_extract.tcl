# Extraction for the edge-path trace

source [file join [file dirname [file normalize [info script]]] .. flow eco cuts.tcl]

# Extract one routed level as sign-off does, with the given rules
read_db $::env(TRACE_DB)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRACE_RULES)
write_spef $::env(TRACE_SPEF)
puts "edge_trace: extracted $::env(TRACE_DB) with $::env(TRACE_RULES)"

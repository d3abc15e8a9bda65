# DEF and extraction of the metal-only revision's final database

source $::env(FLOW_SCRIPTS)/platform.tcl
read_db $::env(FLOW_RESULTS)/6_final.odb

# Extraction orders the wires and drops the router's patches, so the DEF for
# the GDS is written first.
write_def $::env(FLOW_RESULTS)/final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/6_final.spef

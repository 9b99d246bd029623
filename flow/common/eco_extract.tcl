# ============================================================================
# eco_extract.tcl - parasitics of a routed database for a late ECO
# ============================================================================
#
# Extraction rewrites the wires it reads, so it runs in a session of its own
# and the ECO reads the SPEF written here. Vias get their resistance
# (via_rc.tcl), which the flow's own final report leaves out.

read_db $::env(LSQ_ECO_ODB)
source [file join [file dirname [info script]] via_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LSQ_ECO_SPEF_OUT)
puts "eco_extract: wrote $::env(LSQ_ECO_SPEF_OUT)"

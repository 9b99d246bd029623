# ============================================================================
# eco_extract.tcl - parasitics of a routed database for a late ECO
# ============================================================================
#
# Extraction with the vias' resistance (via_rc.tcl) of a database whose
# final report did not count it, in a session of its own: LSQ_ECO_ODB in,
# LSQ_ECO_SPEF_OUT out. The final reports count it themselves
# (final_report_pre.tcl), so no stage of the flow calls this; it serves
# databases made before.

read_db $::env(LSQ_ECO_ODB)
source [file join [file dirname [info script]] via_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LSQ_ECO_SPEF_OUT)
puts "eco_extract: wrote $::env(LSQ_ECO_SPEF_OUT)"

# ============================================================================
# final_report.tcl - constraints, via and top-metal resistance for the report
# ============================================================================

source [file join [file dirname [info script]] .. common final_report_pre.tcl]

# M8 and M9 carry the grid but have no resistance in the platform, so the
# drop analysis takes the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

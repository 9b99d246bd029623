# ============================================================================
# post_grt.tcl - repair after global routing, east clamps released
# ============================================================================

source [file join [file dirname [info script]] clamp_hold.tcl]
lsq_hold_clamps PLACED
source [file join [file dirname [info script]] .. common post_grt.tcl]
lsq_hold_clamps FIRM

# Global-route parasitics, for timing the stage outside the flow
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef

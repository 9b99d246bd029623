# ============================================================================
# final_report_pre.tcl - constraints and via resistance for the final report
# ============================================================================
#
# The final report extracts the routed block into 6_final.spef, which the
# ECO stages, the bank's views and the flat-timing check read. The cut
# layers get their resistance first (via_rc.tcl), as sign-off's extraction
# does.

source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] via_rc.tcl]

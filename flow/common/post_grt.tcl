# ============================================================================
# post_grt.tcl - repair on global-route parasitics, with a bound on hold
# ============================================================================

# The flow's own repair after global routing (SKIP_INCREMENTAL_REPAIR) runs
# hold repair without a pass limit, which spins on a hold miss that setup
# leaves no room for. This is the same sequence with two hold passes and a
# setup margin, and the misses left are mended on their short branches.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp*]
source [file join [file dirname [info script]] setup_repair.tcl]
lsq_repair_setup
set hold_setup_margin [expr { [info exists ::env(LSQ_HOLD_SETUP_MARGIN)] ? $::env(LSQ_HOLD_SETUP_MARGIN) : 20 }]
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 2 -verbose
source [file join [file dirname [info script]] hold_branches.tcl]
lsq_repair_hold_branches -setup_margin $hold_setup_margin -parasitics global_routing
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# The guides written before this hook miss the repaired nets.
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] connect_supplies.tcl]

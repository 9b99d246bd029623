# ============================================================================
# post_cts.tcl - port budgets on the built tree, then repair
# ============================================================================

# The SDC measures the port budgets from the mean arrival at the registers,
# which exists only once the tree is built, so it is read again here before
# the flow repairs setup and hold. LSQ_SDC_FILE carries its path, because
# the flow unsets SDC_FILE after synthesis.
set ::clock_tree_built 1
read_sdc $::env(LSQ_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

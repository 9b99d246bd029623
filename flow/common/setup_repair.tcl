# ============================================================================
# setup_repair.tcl - setup repair in the level's repair mode
# ============================================================================

# Func is the flow's mode with scan_en and test_mode held at 0. Reading the
# func SDC for the repair left its case analysis in the session and in the
# SDC that the stage writes, so every later repair ran with the scan
# controls held (slew repair skipped the scan-enable nets). The SDC can't be
# read again once the tree is built either, since its port delays hold
# reference pins. The controls are therefore held for this repair only.
proc lsq_repair_setup {} {
  set mode [expr { [info exists ::env(LSQ_SETUP_REPAIR_MODE)] ? $::env(LSQ_SETUP_REPAIR_MODE) : "" }]
  if { $mode eq "" } {
    repair_timing_helper -setup
    return
  }
  if { $mode ne "func" } {
    error "setup_repair.tcl: LSQ_SETUP_REPAIR_MODE $mode is not supported, only func"
  }

  set scan_controls [get_ports {scan_en test_mode}]
  if { [llength $scan_controls] != 2 } {
    error "setup_repair.tcl: scan_en and test_mode not found"
  }
  set_case_analysis 0 $scan_controls
  repair_timing_helper -setup
  unset_case_analysis $scan_controls
}

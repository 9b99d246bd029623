# ============================================================================
# read_constraints.tcl - the project's SDC at the start of a stage
# ============================================================================

# The SDC that ORFS writes between stages drops every timing derate, so each
# stage applies the project's file again. Before the tree is built the whole
# file is read. After it, the port delays hold reference pins, which OpenSTA
# can't replace, so only the file's set_timing_derate lines are applied.
if {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
  set handle [open $::env(LSQ_SDC_FILE)]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      uplevel #0 $line
    }
  }
} else {
  read_sdc $::env(LSQ_SDC_FILE)
}

# Scaled wire capacitance, where the level sets it
if {[info exists ::env(LSQ_WIRE_CAP_SCALE)] && $::env(LSQ_WIRE_CAP_SCALE) ne ""} {
  source [file join [file dirname [info script]] set_rc.tcl]
}

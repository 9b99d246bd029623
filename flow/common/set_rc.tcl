# ============================================================================
# set_rc.tcl - platform wire RC with the wire capacitance scaled
# ============================================================================

# The platform's layer capacitances come from a correlation on other
# designs. On the routed bank, OpenRCX gave nets above 2 fF 12.6% more wire
# capacitance than the global-route estimate, and the worst path 105 ps more
# delay, so the estimates that placement, the tree and repair use are scaled
# by LSQ_WIRE_CAP_SCALE (runs/bank_closure.rst).
set scale [expr { [info exists ::env(LSQ_WIRE_CAP_SCALE)] ? $::env(LSQ_WIRE_CAP_SCALE) : 1.0 }]

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $handle] \n]
close $handle

set scaled 0
foreach line $lines {
  if { [regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance] } {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr { $capacitance * $scale }]" line
    incr scaled
  }
  if { [regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] } {
    eval $line
  }
}
if { !$scaled } {
  error "set_rc.tcl: no capacitance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "wire capacitance of $scaled layer and wire settings scaled by $scale"

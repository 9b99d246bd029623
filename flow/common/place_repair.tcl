# ============================================================================
# place_repair.tcl - setup repair before the placed database is saved
# ============================================================================

# Placement alone leaves the top about 380 ps short at SS (the static clamp
# enables fan out to some 270 clamps for each east bank on a chain that only
# slew repair has buffered) and the bank about 60 ps (the violation report
# register). Setup is repaired here, so that the placed database that the
# clock tree starts from already meets the placement margin.
#
# The repair reads the SDC in the func mode, which this session keeps to its
# end. In the flow's own mode, with the scan controls free, the ring chains'
# scan outputs ask for about -3.2 ns that no repair can give (the 1111 ps
# bound from clk plus their 4 ns output delay), and repair_timing spent its
# effort there.
set ::env(LSQ_SDC_MODE) func
read_sdc $::env(LSQ_SDC_FILE)

# The detailed placement step sources the platform's wire RC again.
if { [info exists ::env(LSQ_WIRE_CAP_SCALE)] && $::env(LSQ_WIRE_CAP_SCALE) ne "" } {
  source [file join [file dirname [info script]] set_rc.tcl]
}
estimate_parasitics -placement
set repair_options {}
if { [info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP) } {
  lappend repair_options -skip_pin_swap
}
if { [info exists ::env(SKIP_GATE_CLONING)] && $::env(SKIP_GATE_CLONING) } {
  lappend repair_options -skip_gate_cloning
}
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_options

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

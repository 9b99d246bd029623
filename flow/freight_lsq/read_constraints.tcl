# ============================================================================
# read_constraints.tcl - project SDC, bank clock pins early before CTS
# ============================================================================

source [file join [file dirname [info script]] .. common read_constraints.tcl]
source [file join [file dirname [info script]] bank_insertion.tcl]

# Until the tree is built the core clock is ideal, while the clock arcs of
# the bank's Liberty view carry the bank's own tree. The trunk will bring
# each bank's clock pin in early by the bank's mean register arrival behind
# the pin (bank_insertion.tcl), so the pins get that latency, negative,
# and paths across the bank edge are timed as they will be after the tree.
# clock_tree_pre.tcl removes it again.
if {![get_property [get_clocks clk] is_propagated]} {
  set bank_clock_pins {}
  foreach bank [get_cells -filter "ref_name == lsq_bank" *] {
    lappend bank_clock_pins [get_pins [get_full_name $bank]/clk]
  }
  if {[llength $bank_clock_pins] != 4} {
    error "found [llength $bank_clock_pins] bank clock pins, not 4"
  }
  set insertion [bank_clock_insertion]
  set_clock_latency -$insertion $bank_clock_pins
  puts "bank clock pins at -$insertion ps ideal latency"
}

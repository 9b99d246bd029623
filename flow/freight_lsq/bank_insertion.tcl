# ============================================================================
# bank_insertion.tcl - the bank's mean clock arrival behind its pin
# ============================================================================

# The bank's views carry the mean arrival at its registers behind the clk
# pin, at SS, beside the slow Liberty view (scripts/bank_abstract.tcl).
proc bank_clock_insertion {} {
  set path $::env(BANK_VIEW_DIR)/lsq_bank_slow_clock.txt
  if {![file readable $path]} {
    error "no bank clock figures in $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {^clk registers [0-9]+ min [0-9.]+ mean ([0-9.]+) max [0-9.]+\s*$} $text -> mean]} {
    error "$path: unread line '[string trim $text]'"
  }
  if {$mean <= 0} {
    error "$path was written with ideal clocks"
  }
  return $mean
}

# ============================================================================
# bank_insertion.tcl - the bank's mean clock arrival behind its pin
# ============================================================================

# The bank's views carry the mean arrival at its registers behind the clk
# pin, at SS, beside the slow Liberty view (scripts/bank_abstract.tcl).
# The views are written without derates, since the top's SDC derates the
# bank like any other cell, so the figure takes the top's late derate here.
# Timed flat on the routed top of run T with the bank of run V,
# each bank's mean register came 221.8 to 221.9 ps after the input of its
# root buffer at SS, against the view's 208.6 ps; 1.05 times the figure is
# 219.0 ps, and the rest is the slew at the pin, which the view takes as
# ideal.
proc bank_clock_derate {sdc_file} {
  set handle [open $sdc_file]
  set lines [split [read $handle] \n]
  close $handle
  set derates {}
  foreach line $lines {
    if {[regexp {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> value kind]} {
      dict set derates $kind $value
    }
  }
  foreach kind {cell net} {
    if {![dict exists $derates $kind]} {
      error "$sdc_file sets no global late ${kind} derate"
    }
  }
  if {[dict get $derates cell] != [dict get $derates net]} {
    error "$sdc_file: late cell derate [dict get $derates cell] differs from net derate [dict get $derates net]"
  }
  return [dict get $derates cell]
}

proc bank_clock_insertion {{view slow}} {
  set path $::env(BANK_VIEW_DIR)/lsq_bank_${view}_clock.txt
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
  return [expr {$mean * [bank_clock_derate $::env(LSQ_SDC_FILE)]}]
}

# ============================================================================
# tap_arrivals.tcl - each clock tap's arrival, estimated and extracted
# ============================================================================

# Each tap's and clock sink's mean arrival on a routed database, with the
# placement estimate that balance_clock_taps uses and with the routed SPEF,
# at the one corner in CORNERS (SS or FF, a session each). A tap whose
# shift exceeds LSQ_TAP_SHIFT_LIMIT fails the run.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common clock_taps.tcl]
source [file join [file dirname [info script]] bank_insertion.tcl]
source [file join [file dirname [info script]] clock_estimate.tcl]
if {[llength $::env(CORNERS)] != 1} {
  error "tap_arrivals: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "tap_arrivals: corner $corner is none of [dict keys $corner_tags]"
}
set ::bank_insertion [bank_clock_insertion $corner]

proc tap_groups {} {
  set taps {}
  set register_trees {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[regexp {^clock_tap_(west|sram|[0-9]+)$} $name]} {
      lappend taps $name
    } elseif {[regexp {^(clock_tap_(west|[0-9]+))_regs$} $name -> tap]} {
      lappend register_trees $tap
    }
  }
  if {![llength $taps]} {
    error "tap_arrivals: no clock tap nets"
  }
  return [list [lsort $taps] [lsort $register_trees]]
}

proc measure {parasitics} {
  lassign [tap_groups] taps register_trees
  set means [clock_tap_arrivals $taps $parasitics]
  foreach tap $register_trees {
    set pair [clock_tap_arrivals [concat $taps ${tap}_regs] $parasitics]
    dict set means ${tap}_gated [dict get $pair $tap]
    dict set means ${tap}_regs  [dict get $pair ${tap}_regs]
  }
  dict for {sink entry} [clock_sink_arrivals $taps] {
    dict set means $sink [lindex $entry 1]
  }
  return $means
}

# Placement estimate, as the balance sees it, then extraction
read_db $::env(LSQ_TAP_ROUTED_ODB)
source [file join [file dirname [info script]] .. common set_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(LSQ_SDC_FILE)
set estimated [measure placement]

read_spef -corner $corner $::env(LSQ_TAP_ROUTED_SPEF)
set extracted [measure spef]

set limit $::env(LSQ_TAP_SHIFT_LIMIT)
set handle [open $::env(LSQ_TAP_SHIFT_FILE) w]
puts $handle "# Clock arrival shift from the placement estimate to extraction, ps, at [dict get $corner_tags $corner]"
puts $handle "# Written by make -f flow/freight_lsq/Makefile tap_arrivals on the routed top"
puts [format "%-48s %10s %10s %8s" group estimated extracted shift]
set worst_tap ""
set worst 0.0
dict for {group value} $estimated {
  if {![dict exists $extracted $group]} {
    error "tap_arrivals: $group is missing on the routed database"
  }
  set difference [expr {[dict get $extracted $group] - $value}]
  puts [format "%-48s %10.1f %10.1f %8.1f" $group $value [dict get $extracted $group] $difference]
  puts $handle [format "%-48s %8.1f" $group $difference]
  if {[regexp {^clock_tap_} $group] && abs($difference) >= abs($worst)} {
    set worst $difference
    set worst_tap $group
  }
}
close $handle
if {$worst_tap eq ""} {
  error "tap_arrivals: no tap measured"
}
if {abs($worst) > $limit} {
  puts [format "FAIL: tap %s shifts %.1f ps from the estimate to extraction at %s, over %.1f ps" $worst_tap $worst \
    [dict get $corner_tags $corner] $limit]
  exit 1
}
puts [format "PASS: every tap within %.1f ps of its estimate at %s (worst %s, %.1f ps)" $limit \
  [dict get $corner_tags $corner] $worst_tap $worst]
puts "tap_arrivals: shifts written to $::env(LSQ_TAP_SHIFT_FILE)"

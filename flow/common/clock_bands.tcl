# ============================================================================
# clock_bands.tcl - leaf buffers and taps of one clock band
# ============================================================================

# A buffer driving a new clock net, placed at x y (DBU). The instance is
# the net's name with _buffer, since a SPEF reader takes NAME:1 for a pin
# of instance NAME rather than a node of net NAME.
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc cluster_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc hang {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Free registers of a band get leaf buffers of their own, at most 24
# within 20 um, as a split clock gate drives its registers, and the gates
# and leaves of the band hang on taps of at most 8 within 25 um. The taps
# hang in turn on band buffers of at most 8 taps within 40 um, each at
# the centre of its taps, or on the line x = line_x where that is given,
# so that every register is three stages below the input net. Band 3 of
# the bank, with its 27 taps on one band buffer, left 225 ps of slew at
# its far taps after routing. Returns the tap nets.
proc clock_band_taps {input_net gated free band_master leaf_master tap_master band_prefix leaf_prefix tap_prefix {line_x ""} {avoid {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_sinks $gated
  set index 0
  foreach cluster [expr {[llength $free] ? [clock_sink_clusters $free [expr {round(20 * $dbu)}] 24] : {}}] {
    lassign [cluster_centre $cluster] x y
    set net [clock_buffer $leaf_master ${leaf_prefix}_$index $input_net $x $y]
    hang $cluster $net
    lappend tap_sinks [[$block findInst ${leaf_prefix}_${index}_buffer] findITerm A]
    incr index
    incr ::clock_leaf_count
  }

  set taps {}
  set tap_inputs {}
  set index 0
  foreach cluster [expr {[llength $tap_sinks] ? [clock_sink_clusters $tap_sinks [expr {round(25 * $dbu)}] 8] : {}}] {
    lassign [cluster_centre $cluster] x y
    set name ${tap_prefix}_$index
    set net [clock_buffer $tap_master $name $input_net $x $y]
    hang $cluster $net
    lappend taps $name
    lappend tap_inputs [[$block findInst ${name}_buffer] findITerm A]
    puts [format "%s: %d gates and leaves, tap at %.1f %.1f um" $name [llength $cluster] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }

  set clusters [expr {[llength $tap_inputs] ? [clock_sink_clusters $tap_inputs [expr {round(40 * $dbu)}] 8] : {}}]
  set places [lmap cluster $clusters { cluster_centre $cluster }]
  if {$line_x ne ""} {
    set places [clock_line_places $places $line_x [expr {round($::clock_band_buffer_gap_um * $dbu)}]]
  }
  set index 0
  set placed $avoid
  foreach cluster $clusters place $places {
    lassign $place x y
    if {$line_x ne ""} {
      lassign [clock_clear_of_macros $band_master $x $y $placed] x y
      lappend placed [list $x $y]
    }
    set net [clock_buffer $band_master ${band_prefix}_$index $input_net $x $y]
    hang $cluster $net
    incr index
  }
  return $taps
}

# Band buffers on a line stand at least gap apart along it, in the order of
# their taps' centres and about their mean. In the bank the band buffers of
# a band stood within a few um of each other at their taps' mean height,
# and the static drop there reached 0.64% on VDD and 0.72% on VSS beside
# the north band's two buffers, against 0.5%, where no other cell came
# above 0.4% (bank run V, signoff ir).
set ::clock_band_buffer_gap_um 8.0

proc clock_line_places {places line_x gap} {
  set order [lsort -integer -indices [lmap place $places { lindex $place 1 }]]
  set ys [lmap i $order { lindex $places $i 1 }]
  set spread {}
  foreach y $ys {
    if {[llength $spread] && $y < [lindex $spread end] + $gap} {
      set y [expr {[lindex $spread end] + $gap}]
    }
    lappend spread $y
  }
  set shift [expr {round(([tcl::mathop::+ {*}$ys] - [tcl::mathop::+ {*}$spread]) / double([llength $ys]))}]
  set result $places
  foreach i $order y $spread {
    lset result $i [list $line_x [expr {$y + $shift}]]
  }
  return $result
}

# Clock buffers clear of the rows beside a macro
# The rows stop 2.16 um short of a register file's side, and the core's M5
# straps within the grid's halo are cut, so a cell at a row's end draws
# its current along the M1 and M2 rails from one strap up to 5.4 um away.
# Bank run X legalized the north band's buffer and the register files'
# buffer there, beside the middle register file, and read 0.64% of static
# drop on VDD and 0.66% on VSS at them, against 0.5%; at the places that
# this rule gives, on a copy of its database, they left 0.29% and 0.35%
# (runs/bank_closure.rst, section 17). A buffer whose place falls
# within clock_macro_clearance_um of a macro's side, or 1.08 um of its
# top or bottom, goes to the nearest place outside, at least
# clock_band_buffer_gap_um from each point of avoid.
set ::clock_macro_clearance_um 6.2

proc clock_clear_of_macros {master x y avoid} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance [expr {round($::clock_macro_clearance_um * $dbu)}]
  set margin [expr {round(1.08 * $dbu)}]
  set gap [expr {round($::clock_band_buffer_gap_um * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $clearance - $width}] [expr {[$box yMin] - $margin - $height}] \
                          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $margin}]]
    }
  }
  set candidates [list [list $x $y]]
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    lappend candidates [list $low_x $y] [list $high_x $y] [list $x $low_y] [list $x $high_y]
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate candidate_x candidate_y
    if {$candidate_x < [$core xMin] || $candidate_x + $width > [$core xMax]
        || $candidate_y < [$core yMin] || $candidate_y + $height > [$core yMax]} {
      continue
    }
    set clear 1
    foreach box $boxes {
      lassign $box low_x low_y high_x high_y
      if {$candidate_x > $low_x && $candidate_x < $high_x && $candidate_y > $low_y && $candidate_y < $high_y} {
        set clear 0
      }
    }
    foreach point $avoid {
      if {abs($candidate_x - [lindex $point 0]) + abs($candidate_y - [lindex $point 1]) < $gap} {
        set clear 0
      }
    }
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$clear && ($best eq "" || $distance < [lindex $best 2])} {
      set best [list $candidate_x $candidate_y $distance]
    }
  }
  if {$best eq ""} {
    error "clock_clear_of_macros: no place for a [$master getName] near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
  }
  if {[lindex $best 2] > 0} {
    puts [format "clock buffer at %.1f %.1f um moved %.1f um, clear of the macros" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}]]
  }
  return [lrange $best 0 1]
}

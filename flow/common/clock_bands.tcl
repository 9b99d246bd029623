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
proc clock_band_taps {input_net gated free band_master leaf_master tap_master band_prefix leaf_prefix tap_prefix {line_x ""}} {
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
  foreach cluster $clusters place $places {
    lassign $place x y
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

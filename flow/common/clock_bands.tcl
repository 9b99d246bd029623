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

  set index 0
  foreach cluster [expr {[llength $tap_inputs] ? [clock_sink_clusters $tap_inputs [expr {round(40 * $dbu)}] 8] : {}}] {
    lassign [cluster_centre $cluster] x y
    if {$line_x ne ""} {
      set x $line_x
    }
    set net [clock_buffer $band_master ${band_prefix}_$index $input_net $x $y]
    hang $cluster $net
    incr index
  }
  return $taps
}

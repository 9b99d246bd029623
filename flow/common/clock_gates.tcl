# ============================================================================
# clock_gates.tcl - clock gates split by the placement of their registers
# ============================================================================
# Sourced by a level's trunk or spine script before the tree is built. A
# gate drives its registers over a wire from wherever its enable logic put
# it, and the registers of one gate can spread over much of a level (a
# bank's load-queue payload gates over 70 x 60 um). Each gate's sinks are
# therefore halved along the longer side, at the median, until every
# cluster fits the diameter and the sink limit. The first cluster keeps the
# gate and every other one gets a copy with the same clock, enable and scan
# enable, each placed at the centre of its cluster.

# Clusters of sink pins (dbITerm), as a list of lists. diameter in DBU.
proc clock_sink_clusters {sinks diameter limit} {
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $dx <= $diameter && $dy <= $diameter)} {
    return [list $sinks]
  }
  set points [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  set first  [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 2 }]
  set second [lmap point [lrange $points $half end] { lindex $point 2 }]
  return [concat [clock_sink_clusters $first $diameter $limit] [clock_sink_clusters $second $diameter $limit]]
}

# Splits one gate by its sinks and returns its parts, the gate first. A
# part's name is the gate's with _partN. Each part is placed at the mean
# of its sinks' locations.
proc split_clock_gate {gate diameter limit} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    return {}
  }
  set parts {}
  set index 0
  foreach cluster [clock_sink_clusters $sinks $diameter $limit] {
    if {$index == 0} {
      set part $gate
    } else {
      set part [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        [$part findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
      $part_net setSigType CLOCK
      [$part findITerm GCLK] connect $part_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $part_net
      }
    }
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $part setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $part setPlacementStatus PLACED
    lappend parts $part
    incr index
  }

  # Equivalence proves the copies in the functional mode only, so a copy
  # whose scan enable were on another net would pass it.
  foreach part $parts {
    foreach pin {CLK ENA SE} {
      if {[[$part findITerm $pin] getNet] ne [[$gate findITerm $pin] getNet]} {
        error "[$part getName]/$pin is not on the net of [$gate getName]/$pin"
      }
    }
  }
  return $parts
}

# Parts with more than 12 registers get ICGx8DC, the others ICGx5: into
# 23 fF at TT an ICGx5 gives 40 ps of slew and an ICGx8DC 25 ps, against
# the 60 ps clock-pin limit, and an ICGx8DC has 6.2 fF on its clock pin
# against 2.3 fF. Returns the number of large parts.
proc size_clock_gate_parts {parts} {
  set small [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  set large [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  set count 0
  foreach part $parts {
    set loads [expr {[llength [[[$part findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads > 12} {
      $part swapMaster $large
      incr count
    } else {
      $part swapMaster $small
    }
  }
  return $count
}

# Every gate split into parts of at most 28 registers within 22 um, which
# each part drives directly, and the parts sized. Returns the parts.
proc split_clock_gates {gates} {
  set diameter [expr {round(22 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set parts {}
  foreach gate $gates {
    lappend parts {*}[split_clock_gate $gate $diameter 28]
  }
  set large [size_clock_gate_parts $parts]
  puts "clock gates: [llength $gates], split into [llength $parts] by their registers, $large of them ICGx8DC"
  return $parts
}

# ============================================================================
# eco_local_route.tcl - routing of an ECO's nets beside the kept wiring
# ============================================================================
#
# Sourced by the late ECO stages, which change a handful of cells on a
# routed database. Only the nets named, and those of the cells around the
# changed ones, lose their wires and are routed again. Each round of
# detailed routing that leaves markers on the nets it routed takes the
# wires off the nets that those markers name, and off the nets of every
# cell under them, and routes again, up to LSQ_ECO_ROUTE_ROUNDS rounds. Such
# a marker left after the last round stops the stage. Markers on wiring
# that the stage kept are listed apart (see eco_route_locally): on run Y's
# bank the router flagged 28 of them along the bank's clock spine, whose
# wires the whole route before had left with no marker.

# Nets of the cells whose outlines come within halo um of a box, in dbu
proc eco_nets_near_box {block x0 y0 x1 y1 halo} {
  set dbu [$block getDbUnitsPerMicron]
  set h [expr {int($halo * $dbu)}]
  set x0 [expr {$x0 - $h}]
  set y0 [expr {$y0 - $h}]
  set x1 [expr {$x1 + $h}]
  set y1 [expr {$y1 + $h}]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # Clock nets keep their wires, since their routes set the tree's
      # arrivals, and so do dont_touch nets (the clamps' inputs).
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Nets of the cells within halo um of each cell named
proc eco_nets_near_insts {block insts halo} {
  set nets {}
  foreach inst $insts {
    set box [$inst getBBox]
    set nets [dict merge $nets [eco_nets_near_box $block [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo]]
  }
  return $nets
}

# Wires off a dict of nets, and the nets handed to the incremental global
# router, which gives each new guides
#
# The global router reroutes a net that is marked by taking one pin off and
# back on. A net without guides (one made by the ECO) is unknown to it, so
# a new net made inside the window takes over its pins and name. Returns
# the dict with the nets as they stand after.
proc eco_unroute_nets {block nets} {
  global_route -start_incremental
  set routed {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[llength [$net getGuides]]} {
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    } else {
      set copy [odb::dbNet_create $block ${name}_eco]
      $copy setSigType [$net getSigType]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $copy
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $copy
      }
      odb::dbNet_destroy $net
      $copy rename $name
      set net $copy
    }
    $net setDoNotTouch $keep
    dict set routed $name $net
  }
  global_route -end_incremental
  set nets $routed
  set unguided {}
  dict for {name net} $nets {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no guides, the first [lrange $unguided 0 9]"
  }
  return $nets
}

# Markers of a detailed-routing report: a list of {type nets x0 y0 x1 y1}
proc eco_read_markers {report} {
  if {![file exists $report]} {
    error "no routing report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  set type ""
  set srcs {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> names]} {
      set srcs {}
      foreach token [split [string trim $names]] {
        if {[regexp {^net:(.+)$} $token -> name]} {
          lappend srcs [string map {\\ ""} $name]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $type $srcs $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
      error "routing report $report: line not understood: $line"
    }
  }
  return $markers
}

# Route the nets of a dict, widening the set at each marker
proc eco_route_locally {block nets tag} {
  set rounds [expr {[info exists ::env(LSQ_ECO_ROUTE_ROUNDS)] ? $::env(LSQ_ECO_ROUTE_ROUNDS) : 4}]
  set iterations [expr {[info exists ::env(LSQ_ECO_ROUTE_ITERATIONS)] ? $::env(LSQ_ECO_ROUTE_ITERATIONS) : 20}]
  set dbu [$block getDbUnitsPerMicron]
  if {![dict size $nets]} {
    puts "ECO: no nets to route"
    return
  }
  set routed_all {}
  file delete -force $::env(REPORTS_DIR)/5_route_drc_${tag}_kept.rpt
  for {set round 1} {$round <= $rounds} {incr round} {
    puts "ECO: routing round $round, [dict size $nets] nets"
    set nets [eco_unroute_nets $block $nets]
    set routed_all [dict merge $routed_all $nets]
    set report $::env(REPORTS_DIR)/5_route_drc_${tag}_$round.rpt
    file delete -force $report
    set args [list -output_drc $report -verbose 1 -droute_end_iter $iterations]
    if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
      lappend args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$args
    set markers [eco_read_markers $report]
    # A marker that names only nets whose wires this stage kept in every
    # round (clock trunks, supplies and nets outside the sets) lies on
    # wiring that the ECO did not change; it is logged and written to TAG_kept.rpt, and
    # neither stops the stage nor widens the set. A marker that names a net
    # routed here, or no net at all, is the ECO's.
    set own {}
    set kept {}
    foreach marker $markers {
      set srcs [lindex $marker 1]
      set routed_here [expr {![llength $srcs]}]
      foreach name $srcs {
        if {[dict exists $routed_all $name]} {
          set routed_here 1
        }
      }
      if {$routed_here} {
        lappend own $marker
      } else {
        lappend kept $marker
      }
    }
    if {[llength $kept]} {
      set handle [open $::env(REPORTS_DIR)/5_route_drc_${tag}_kept.rpt a]
      foreach marker $kept {
        lassign $marker type srcs x0 y0 x1 y1
        puts "ECO:   on kept wiring: $type at ($x0, $y0) on [join $srcs {, }]"
        puts $handle "round $round: $type at ($x0, $y0) - ($x1, $y1) on [join $srcs {, }]"
      }
      close $handle
    }
    if {![llength $own]} {
      puts "ECO: routing round $round left no marker on the nets routed ([llength $kept] on kept wiring)"
      return
    }
    puts "ECO: routing round $round left [llength $own] markers on the nets routed ([llength $kept] on kept wiring)"
    set nets {}
    foreach marker $own {
      lassign $marker type srcs x0 y0 x1 y1
      puts "ECO:   $type at ($x0, $y0) on [join $srcs {, }]"
      foreach name $srcs {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
      set nets [dict merge $nets [eco_nets_near_box $block \
        [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] 1.0]]
    }
    if {![dict size $nets]} {
      error "routing markers name no signal net to route again"
    }
  }
  error "routing markers left after $rounds rounds of the local route"
}

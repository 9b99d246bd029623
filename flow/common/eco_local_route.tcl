# ============================================================================
# eco_local_route.tcl - routing of an ECO's nets beside the kept wiring
# ============================================================================
#
# Sourced by the late ECO stages, which change a handful of cells on a
# routed database. Only the nets named, and those of the cells around the
# changed ones, lose their wires and are routed again. Each round of
# detailed routing that leaves markers takes the wires off the nets that the
# markers name, and off the nets of every cell under a marker, and routes
# again, up to LSQ_ECO_ROUTE_ROUNDS rounds. A marker left after the last
# round stops the stage: routing faults are never passed on.

source [file join [file dirname [info script]] eco_cells.tcl]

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

# The cell pin that a router message names, or NULL. The log prints the
# name with the escapes that the database may or may not hold, so the cell
# is looked up as printed, without the escapes, and by a search of every
# cell's name without escapes.
proc eco_find_iterm {block pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 1} {
    return NULL
  }
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set term_name [string range $pin_name [expr {$slash + 1}] end]
  set plain [string map {\\ ""} $inst_name]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst $plain]
  }
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[string map {\\ ""} [$candidate getName]] eq $plain} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $term_name]
}

# Nets that a stop of the router on DRT-1231 added to a route, kept in a
# file of the results folder, one name a line, so that a new session of the
# stage (the flow's target runs it again once the file has grown) routes
# them from its first round
proc eco_extra_nets_file {tag} {
  return $::env(RESULTS_DIR)/eco_route_extra_nets_$tag.txt
}

proc eco_extra_nets {block tag} {
  set nets {}
  set file [eco_extra_nets_file $tag]
  if {![file exists $file]} {
    return $nets
  }
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$file names $name, which is no net of the block"
    }
    dict set nets $name $net
  }
  return $nets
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
  set extra [eco_extra_nets $block $tag]
  if {[dict size $extra]} {
    puts "ECO: [dict size $extra] nets added by an earlier session's stops on DRT-1231: [join [dict keys $extra] {, }]"
    set nets [dict merge $nets $extra]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    puts "ECO: routing round $round, [dict size $nets] nets"
    set nets [eco_unroute_nets $block $nets]
    set report $::env(REPORTS_DIR)/5_route_drc_${tag}_$round.rpt
    file delete -force $report
    set args [list -output_drc $report -verbose 1 -droute_end_iter $iterations]
    if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
      lappend args -or_seed $::env(OR_SEED)
    }
    # A pin that loses its access points beside the new wiring stops the
    # router (DRT-1231), on nets that the set did not hold (run Z's top:
    # the scan enable of an unchanged register). The router's log is read
    # for the pin, whose net joins the set, and the round is run again; it
    # counts as one of the rounds. Any other error stops the stage.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      if {$message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error $message
      }
      set iterm [eco_find_iterm $block $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin_name, which is no connected pin of a cell"
      }
      set net [$iterm getNet]
      if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
        error "DRT-1231 at $pin_name, on a net that the set holds already or that is no signal net"
      }
      puts "ECO: routing round $round stopped at $pin_name without access point, [$net getName] joins the set"
      dict set nets [$net getName] $net
      # Kept for a new session of the stage, should this one not survive
      # the router's stop
      set handle [open [eco_extra_nets_file $tag] a]
      puts $handle [$net getName]
      close $handle
      continue
    }
    set markers [eco_read_markers $report]
    if {![llength $markers]} {
      puts "ECO: routing round $round left no markers"
      return
    }
    puts "ECO: routing round $round left [llength $markers] markers"
    set nets {}
    foreach marker $markers {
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

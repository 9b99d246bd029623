# ============================================================================
# eco_drc.tcl - metal ECO at the deck's via markers on the routed top
# ============================================================================
#
# Reads the final routed top that LSQ_ECO_ODB names and mends markers of
# the kit's deck that the detailed router does not check, by moving a pin's
# access via. Each entry of LSQ_DRC_VIA_MOVES is NET:AX,AY:BX,BY in um:
# NET reaches a pin at A through a via stack from its M3 wire down to M1
# (VIA23 over VIA12, with any M2 patch there); the stack is taken out, the
# M3 wire that ends at A runs on along its track to B, and a VIA23 at B
# lands on the pin's own M2 shape. Only NET's wire changes; no cell is
# added, moved or resized, and no other net is touched.
#
# The net's route is read from the flow's DEF of the same database
# (LSQ_ECO_DEF), whose paths must equal the database's wire, since the
# database's reader gives no patch sizes; the net is then written again,
# path by path, as the router writes it.
#
# Run AB's top routed whole had one V1.S.2 marker (corner-to-corner spacing
# of two V1 cuts with M2 end-caps, 23 nm) at (14.25, 78.67) um: the VIA12
# by which clock_branch_west_0_7 reached the M1 part of an ICGx8DC's CLK
# pin, 4 nm across and 18 nm above the V1 cut inside the pin. A VIA23 at
# the same x on the pin's M2, 36 nm further along the net's M3 track,
# leaves no V1 of the net there.
#
# The stage stops when an entry does not match the database: no net, a
# non-default rule, no such stack at A, no M3 wire ending at A on B's track,
# B off the pin's M2, or the DEF's paths differing from the wire.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {LSQ_ECO_ODB LSQ_ECO_DEF LSQ_DRC_VIA_MOVES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco_drc.tcl needs $name"
  }
}

read_db $::env(LSQ_ECO_ODB)
set block [ord::get_db_block]
set ::tech [[ord::get_db] getTech]
set ::dbu  [$block getDbUnitsPerMicron]

# ============================================================================
# A net's route: a list of paths {layer points vias rects}, where points are
# {x y ext} ("" for the default extension), and each via or rect follows
# the point before it: {index name} and {index dx1 dy1 dx2 dy2}
# ============================================================================

# From the DEF: the text of one net's ROUTED statement
proc drc_def_paths {def_file name} {
  set handle [open $def_file]
  set text ""
  set inside 0
  set in_nets 0
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {!$inside && [regexp {^\s*- (\S+)} $line -> found] && [string map {\\ ""} $found] eq $name} {
      set inside 1
    }
    if {$inside} {
      append text " $line"
      if {[regexp {;\s*$} $line]} {
        break
      }
    }
  }
  close $handle
  if {!$inside} {
    error "$def_file has no net $name"
  }
  set routed [string first "+ ROUTED" $text]
  if {$routed < 0} {
    error "$def_file gives $name no ROUTED wiring"
  }
  set tokens [regexp -all -inline {\S+} [string range $text [expr {$routed + 8}] end]]
  set paths {}
  set path {}
  set x ""
  set y ""
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "NEW" || $token eq ";"} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path {}
      if {$token eq ";"} {
        break
      }
      continue
    }
    if {![llength $path]} {
      set path [list $token {} {} {}]
      continue
    }
    if {$token eq "("} {
      set values {}
      incr i
      while {[lindex $tokens $i] ne ")"} {
        lappend values [lindex $tokens $i]
        incr i
      }
      if {[llength $values] < 2 || [llength $values] > 3} {
        error "$name: point ( $values ) not understood"
      }
      lassign $values px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      lset path 1 [concat [lindex $path 1] [list [list $x $y $ext]]]
      continue
    }
    if {$token eq "RECT"} {
      if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
        error "$name: RECT not understood"
      }
      set at [expr {[llength [lindex $path 1]] - 1}]
      lset path 3 [concat [lindex $path 3] [list [concat $at [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]]]]
      incr i 6
      continue
    }
    if {[$::tech findVia $token] eq "NULL"} {
      error "$name: $token is neither a point, a patch nor a via of the technology"
    }
    set at [expr {[llength [lindex $path 1]] - 1}]
    lset path 2 [concat [lindex $path 2] [list [list $at $token]]]
  }
  return $paths
}

# From the database: the same, without patch sizes, to hold the DEF to it
proc drc_db_paths {net} {
  foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set op([set ::odb::dbWireDecoder_$code]) $code
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set path {}
  while 1 {
    set code $op([$decoder next])
    switch $code {
      PATH {
        if {[llength $path]} { lappend paths $path }
        set path [list [[$decoder getLayer] getName] {} {} {}]
      }
      POINT {
        lset path 1 [concat [lindex $path 1] [list [concat [$decoder getPoint] [list ""]]]]
      }
      POINT_EXT {
        lset path 1 [concat [lindex $path 1] [list [$decoder getPoint_ext]]]
      }
      TECH_VIA {
        set at [expr {[llength [lindex $path 1]] - 1}]
        lset path 2 [concat [lindex $path 2] [list [list $at [[$decoder getTechVia] getName]]]]
      }
      RECT {
        set at [expr {[llength [lindex $path 1]] - 1}]
        lset path 3 [concat [lindex $path 3] [list [list $at]]]
      }
      END_DECODE {
        if {[llength $path]} { lappend paths $path }
        break
      }
      default {
        error "[$net getName]: the wire holds a $code, which the ECO does not copy"
      }
    }
  }
  return $paths
}

# Paths without patch sizes, to compare the two readings
proc drc_bare {paths} {
  set bare {}
  foreach path $paths {
    lassign $path layer points vias rects
    lappend bare [list $layer $points $vias [lmap rect $rects {lindex $rect 0}]]
  }
  return $bare
}

# Write a net's wire again from its paths, one path at a time
proc drc_write_paths {net paths} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name points vias rects
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "[$net getName]: no layer $layer_name"
    }
    $encoder newPath $layer ROUTED
    for {set k 0} {$k < [llength $points]} {incr k} {
      lassign [lindex $points $k] x y ext
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
      foreach via $vias {
        if {[lindex $via 0] == $k} {
          $encoder addTechVia [$::tech findVia [lindex $via 1]]
        }
      }
      foreach rect $rects {
        if {[lindex $rect 0] == $k} {
          $encoder addRect {*}[lrange $rect 1 4]
        }
      }
    }
  }
  $encoder end
}

# Cuts of a net's wire: {layer x0 y0 x1 y1} in dbu
proc drc_net_cuts {net} {
  set cuts {}
  set walk  [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set s [odb::dbWirePathShape_shape_get $shape]
      if {![$s isVia] || [set via [$s getTechVia]] eq "NULL"} {
        continue
      }
      set boxes [$via getBoxes]
      set ox [expr {[$s xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
      set oy [expr {[$s yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          lappend cuts [list [$layer getName] [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
                                              [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
        }
      }
    }
  }
  return $cuts
}

# The box of a via's layer placed at a point: {x0 y0 x1 y1}
proc drc_via_box {via_name layer_name x y} {
  set via [$::tech findVia $via_name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  error "via $via_name has no $layer_name box"
}

# A box of a cell's master placed with the cell: {x0 y0 x1 y1}
proc drc_placed_box {inst box} {
  lassign [$inst getOrigin] ox oy
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX   { return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
    MY   { return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
    default { error "[$inst getName] has the orientation [$inst getOrient], which the ECO does not read" }
  }
}

proc drc_um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# ============================================================================
# Moves
# ============================================================================

set moves 0
foreach entry $::env(LSQ_DRC_VIA_MOVES) {
  if {![regexp {^([^:]+):([-0-9.]+),([-0-9.]+):([-0-9.]+),([-0-9.]+)$} $entry -> name ax ay bx by]} {
    error "LSQ_DRC_VIA_MOVES: $entry is not NET:AX,AY:BX,BY"
  }
  lassign [list [drc_um $ax] [drc_um $ay] [drc_um $bx] [drc_um $by]] ax ay bx by
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "$entry: $name is no routed net"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "$entry: $name has a non-default rule, which the ECO does not copy"
  }
  set paths [drc_def_paths $::env(LSQ_ECO_DEF) $name]
  if {[drc_bare $paths] ne [drc_bare [drc_db_paths $net]]} {
    error "$entry: the paths of $name in $::env(LSQ_ECO_DEF) differ from the database's wire"
  }

  # The stack at A and the M3 wire that ends there
  set kept {}
  set stack {}
  set wire_at -1
  foreach path $paths {
    lassign $path layer points vias rects
    set first [lindex $points 0]
    set at_a [expr {[llength $points] == 1 && [lindex $first 0] == $ax && [lindex $first 1] == $ay}]
    if {$at_a && $layer eq "M1" && [lmap via $vias {lindex $via 1}] eq "VIA12" && ![llength $rects]} {
      lappend stack VIA12
      continue
    }
    if {$at_a && $layer eq "M2" && [lmap via $vias {lindex $via 1}] eq "VIA23" && ![llength $rects]} {
      lappend stack VIA23
      continue
    }
    if {$at_a && $layer eq "M2" && ![llength $vias]} {
      lappend stack patch
      continue
    }
    if {$layer eq "M3" && [llength $points] == 2 && ![llength $vias] && ![llength $rects]} {
      lassign $points p q
      if {[lindex $p 0] == $ax && [lindex $q 0] == $ax && $bx == $ax && ([lindex $q 1] == $ay || [lindex $p 1] == $ay)} {
        if {$wire_at >= 0} {
          error "$entry: two M3 wires of $name end at A"
        }
        set end [expr {[lindex $q 1] == $ay ? 1 : 0}]
        lset points $end 1 $by
        lset path 1 $points
        set wire_at [llength $kept]
      }
    }
    lappend kept $path
  }
  if {[lsort $stack] ni {{VIA12 VIA23} {VIA12 VIA23 patch}}} {
    error "$entry: $name has no VIA23 over VIA12 at A (found: $stack)"
  }
  if {$wire_at < 0} {
    error "$entry: no M3 wire of $name ends at A on B's track"
  }

  # B on the M2 of one of the net's pins, the via's M2 inside it
  lassign [drc_via_box VIA23 M2 $bx $by] vx0 vy0 vx1 vy1
  set landing ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} {
          continue
        }
        lassign [drc_placed_box $inst $box] px0 py0 px1 py1
        if {$px0 <= $vx0 && $py0 <= $vy0 && $px1 >= $vx1 && $py1 >= $vy1} {
          set landing "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$landing eq ""} {
    error "$entry: a VIA23 at B does not land inside the M2 of a pin of $name"
  }
  lappend kept [list M2 [list [list $bx $by ""]] [list [list 0 VIA23]] {}]
  drc_write_paths $net $kept

  # The net's V1 at A is gone, its V2 stands at B
  set left 0
  set landed 0
  foreach cut [drc_net_cuts $net] {
    lassign $cut layer x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    if {$cx == $ax && $cy == $ay} {
      incr left
    }
    if {$layer eq "V2" && $cx == $bx && $cy == $by} {
      incr landed
    }
  }
  if {$left || $landed != 1} {
    error "$entry: after the move $name has $left cuts at A and $landed V2 at B"
  }
  puts [format "ECO: %s: the via stack at (%.3f, %.3f) is now a VIA23 at (%.3f, %.3f) on %s (%s)" \
    $name [expr {$ax / double($::dbu)}] [expr {$ay / double($::dbu)}] [expr {$bx / double($::dbu)}] [expr {$by / double($::dbu)}] \
    $landing [join $stack " and "]]
  incr moves
}
puts "ECO: $moves via stacks moved"

write_db $::env(RESULTS_DIR)/6_1_fill.odb

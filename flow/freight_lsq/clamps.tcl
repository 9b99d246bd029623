# ============================================================================
# clamps.tcl - east clamps at their bank pins, channel between them blocked
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Channel of the switched pair
# ----------------------------------------------------------------------------
# The VDD_SW region runs from the west edge of u_bank2 to the east edge of
# u_bank3, so the channel between them keeps no row. Its end caps and taps
# go with the rows, since a blockage would leave them outside any row.
set west_bank [[$block findInst u_bank2] getBBox]
set east_bank [[$block findInst u_bank3] getBBox]
set channel_x0 [$west_bank xMax]
set channel_x1 [$east_bank xMin]
set channel_y0 [$west_bank yMin]
set channel_y1 [$west_bank yMax]

set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1 } {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1 } {
    if { ![regexp {^(TAPCELL|PHY_EDGE|PHY_TAP)} [$inst getName]] && ![[$inst getMaster] isEndCap] } {
      error "[$inst getName] stands in the channel of the switched pair"
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts [format "channel %.3f %.3f %.3f %.3f: %d rows and %d end caps and taps removed" \
  {*}[lmap value [list $channel_x0 $channel_y0 $channel_x1 $channel_y1] { expr { $value / double($dbu) } }] \
  $removed_rows $removed_cells]

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------
# Each output of an east bank must meet its clamp before any always-on cell,
# so its input net is kept from repair buffering. The clamp takes the
# nearest free site beside the pin in the first row outward from the bank
# edge, which is a legal place, and is then held FIRM: placement left a
# PLACED clamp free to drift toward its loads, 53 fF away. FIRM is a
# placement status only, so the enable nets are still buffered and the
# clamp outputs repaired.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# Occupied intervals of each row, from the cells placed so far
set occupied [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc lsq_free { occupied y x0 x1 } {
  if { ![dict exists $occupied $y] } {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span span_x0 span_x1
    if { $x0 < $span_x1 && $x1 > $span_x0 } {
      return 0
    }
  }
  return 1
}

set placed 0
foreach bank {u_bank2 u_bank3} {
  set inst [$block findInst $bank]
  set box  [$inst getBBox]

  # Clamp inputs by edge, with their pin positions
  set north {}
  set south {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set clamp NULL
    foreach load [$net getITerms] {
      if { [$load getInst] ne $inst && [regexp {^u_iso[23]_(north|south)} [[$load getInst] getName]] } {
        set clamp [$load getInst]
      }
    }
    if { $clamp eq "NULL" } {
      error "$bank/[[$iterm getMTerm] getName] has no clamp"
    }
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      error "$bank/[[$iterm getMTerm] getName] reaches more than its clamp"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { $pin_y > ([$box yMin] + [$box yMax]) / 2 } {
      lappend north [list $pin_x $clamp $net]
    } else {
      lappend south [list $pin_x $clamp $net]
    }
  }

  foreach {edge entries} [list north $north south $south] {
    # Rows outward from the bank edge
    set edge_rows {}
    foreach row $rows {
      set row_box [$row getBBox]
      if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
        continue
      }
      if { $edge eq "north" && [$row_box yMin] >= [$box yMax] } {
        lappend edge_rows [list [expr { [$row_box yMin] - [$box yMax] }] $row]
      } elseif { $edge eq "south" && [$row_box yMax] <= [$box yMin] } {
        lappend edge_rows [list [expr { [$box yMin] - [$row_box yMax] }] $row]
      }
    }
    set edge_rows [lmap entry [lsort -integer -index 0 $edge_rows] { lindex $entry 1 }]
    if { [llength $edge_rows] == 0 } {
      error "no row on the $edge side of $bank"
    }

    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry pin_x clamp net
      set width [[$clamp getMaster] getWidth]
      set done 0
      foreach row $edge_rows {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        # Nearest free site to the pin, searching both ways
        set origin [expr { [$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width }]
        for { set step 0 } { $step < 200 } { incr step } {
          foreach x [list [expr { $origin + $step * $site_width }] [expr { $origin - $step * $site_width }]] {
            if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] } {
              continue
            }
            if { [lsq_free $occupied $y $x [expr { $x + $width }]] } {
              set done 1
              break
            }
          }
          if { $done } {
            break
          }
        }
        if { $done } {
          break
        }
      }
      if { !$done } {
        error "no free site beside the pin of [$clamp getName]"
      }
      $clamp setOrient [$row getOrient]
      $clamp setLocation $x $y
      $clamp setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr { $x + $width }]]
      $net setDoNotTouch 1
      incr placed
    }
  }
}
puts "east clamps held beside their pins: $placed"

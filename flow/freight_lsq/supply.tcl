# ============================================================================
# supply.tcl - VDD_SW clipping, bump pins and grid checks
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# East pair region
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lsq_bank" } {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set west_box [[lindex $banks 2] getBBox]
set east_box [[lindex $banks 3] getBBox]
set region [list [$west_box xMin] [$west_box yMin] [$east_box xMax] [$east_box yMax]]
lassign $region region_x0 region_y0 region_x1 region_y1
puts [format "VDD_SW region %.3f %.3f %.3f %.3f" {*}[lmap value $region { expr { $value / double($dbu) } }]]

# ----------------------------------------------------------------------------
# VDD_SW clipped to the east pair
# ----------------------------------------------------------------------------
set switched [$block findNet VDD_SW]
set kept     [odb::dbSWire_create $switched ROUTED]
set clipped  0
set removed  0
foreach swire [$switched getSWires] {
  if { $swire eq $kept } {
    continue
  }
  foreach box [$swire getWires] {
    set x0 [expr { max([$box xMin], $region_x0) }]
    set y0 [expr { max([$box yMin], $region_y0) }]
    set x1 [expr { min([$box xMax], $region_x1) }]
    set y1 [expr { min([$box yMax], $region_y1) }]
    set full_width [expr { [$box getDX] < [$box getDY] ? $x1 - $x0 == [$box getDX] : $y1 - $y0 == [$box getDY] }]
    if { $x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax] } {
      continue
    }
    if { ![$box isVia] && $x0 < $x1 && $y0 < $y1 && $full_width } {
      odb::dbSBox_create $kept [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType]
      incr clipped
    } else {
      incr removed
    }
    odb::dbSBox_destroy $box
  }
}
puts "VDD_SW outside the east pair: $clipped wires clipped, $removed shapes removed"

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bumps sit on a 40 um pitch centred on the die, VDD and VSS alternating as
# a checkerboard. A power bump whose pad lies over the east pair is VDD_SW.
# Each bump becomes M9 pins where its 16 um pad covers straps of its own net,
# so sign-off feeds the grid at the bumps rather than along every strap.
set bump_pitch [expr { round(40.0 * $dbu) }]
set pad_half   [expr { round(8.0 * $dbu) }]
set columns    [expr { int([$die dx] / $bump_pitch) }]
set rows       [expr { int([$die dy] / $bump_pitch) }]
set x_first    [expr { [$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2 }]
set y_first    [expr { [$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2 }]
set m9         [$tech findLayer M9]

foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  dict set bterms $name $bterm
  dict set bump_count $name 0
}

for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set x [expr { $x_first + $column * $bump_pitch }]
    set y [expr { $y_first + $row * $bump_pitch }]
    set pad [list [expr { $x - $pad_half }] [expr { $y - $pad_half }] [expr { $x + $pad_half }] [expr { $y + $pad_half }]]
    lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
    set over_east [expr { $pad_x0 >= $region_x0 && $pad_x1 <= $region_x1 && $pad_y0 >= $region_y0 && $pad_y1 <= $region_y1 }]
    if { ($column + $row) % 2 == 1 } {
      set name VSS
    } elseif { $over_east } {
      set name VDD_SW
    } else {
      set name VDD
    }
    set pins 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $m9 } {
          continue
        }
        set x0 [expr { max([$box xMin], $pad_x0) }]
        set y0 [expr { max([$box yMin], $pad_y0) }]
        set x1 [expr { min([$box xMax], $pad_x1) }]
        set y1 [expr { min([$box yMax], $pad_y1) }]
        if { $x0 < $x1 && $y0 < $y1 } {
          set bpin [odb::dbBPin_create [dict get $bterms $name]]
          odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
    if { $pins == 0 } {
      error [format "bump at %.1f %.1f has no %s strap under its pad" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $name]
    }
    dict incr bump_count $name
  }
}
puts "bumps ($columns x $rows at 40 um): VDD [dict get $bump_count VDD], VDD_SW [dict get $bump_count VDD_SW], VSS [dict get $bump_count VSS]"

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------
# The bank's VDD pins must end up on the net of their half, and every net must
# form one grid reaching its bumps. Standard cells are not placed yet (the
# tie cells of the floorplan stand at their loads), so only the grid and the
# macros are checked here.
foreach inst $banks index {0 1 2 3} {
  set expected [expr { $index >= 2 ? "VDD_SW" : "VDD" }]
  set supply [[$inst findITerm VDD] getNet]
  if { $supply eq "NULL" || [$supply getName] ne $expected } {
    error "[$inst getName] VDD is not on $expected"
  }
}
foreach name {VDD VDD_SW VSS} {
  check_power_grid -net $name -floorplanning
}

# ----------------------------------------------------------------------------
# East clamps
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clamps.tcl]

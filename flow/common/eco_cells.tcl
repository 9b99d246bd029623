# ============================================================================
# eco_cells.tcl - cell comparisons shared by the ECO stages
# ============================================================================
#
# Sourced by eco.tcl and eco_local_route.tcl; defines procedures only.

# Two masters have the same pins when their outlines and pin boxes match,
# as for a swap of threshold voltage. Such a cell keeps its wires.
proc eco_same_pins {old_name new_name} {
  if {$old_name eq $new_name} {
    return 1
  }
  set db  [ord::get_db]
  set old [$db findMaster $old_name]
  set new [$db findMaster $new_name]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

# ============================================================================
# clamp_hold.tcl - east clamps released around repair and legalization
# ============================================================================

# The east clamps stand FIRM beside their bank pins from the floorplan on.
# Repair may still size a clamp up, and a wider FIRM clamp then overlaps
# its neighbour, which legalization cannot mend. Around each repair the
# clamps are therefore PLACED, so that detailed placement moves a grown
# clamp by the few sites it needs, and FIRM again afterwards.
proc lsq_hold_clamps {status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_iso[23]_(north|south)\.} [$inst getName]]} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  if {$count == 0} {
    error "no east clamp found"
  }
  puts "east clamps $status: $count"
}

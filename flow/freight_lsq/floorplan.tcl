# ============================================================================
# floorplan.tcl - top outline from the bank row and strips
# ============================================================================

source [file join [file dirname [info script]] .. common read_constraints.tcl]

# Scan flops are larger than the plain ones, so they go in before the
# outline is checked against the netlist.
source [file join [file dirname [info script]] .. common scan_replace.tcl]

source [file join [file dirname [info script]] plan.tcl]

# Track budget
puts "south strip budget"
puts [format "  %-34s %8d" "op bits per port candidate" $op_bits]
puts [format "  %-34s %8d" "shared bits (safe head, flush)" $shared_bits]
puts [format "  %-34s %8d" "bits per bank to the west column" $bank_bits]
puts [format "  %-34s %8d" "signals at the west end" $crossing_signals]
puts [format "  %-34s %8.1f" "usable M4 tracks per um" $m4_tracks_per_um]
puts [format "  %-34s %8.1f" "usable M6 tracks per um" $m6_tracks_per_um]
puts [format "  %-34s %8.2f" "strip height (um)" $south_strip]
puts [format "  %-34s %8d" "usable tracks in the strip" [expr { int($tracks_per_um * $south_strip) }]]

# Outline
puts "outline"
puts [format "  %-34s %8.3f x %.3f" "bank" $bank_width $bank_height]
puts [format "  %-34s %8.3f" "west column" $bank_x0]
puts [format "  %-34s %8.3f" "channel" $channel]
puts [format "  %-34s %8.3f" "north strip" $north_strip]
puts [format "  %-34s %8.3f x %.3f" "die" $die_width $die_height]
puts [format "  %-34s %8.2f" "aspect ratio" [expr { $die_width / $die_height }]]

# Utilization of the rows left to the top's own cells
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_width  [expr { $die_width - 2 * $core_margin }]
set core_height [expr { $die_height - 2 * $core_margin }]
set row_area    [expr { $core_width * $core_height - $macro_area }]
puts [format "  %-34s %8.1f um2" "top cell area" $cell_area]
puts [format "  %-34s %8.1f um2" "macro area" $macro_area]
puts [format "  %-34s %8.1f %%" "top utilization outside macros" [expr { 100.0 * $cell_area / $row_area }]]

# The specification's limit on channels between partitions
if { $channel > 12.0 } {
  error "channel of $channel um exceeds 12 um"
}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
  [expr { $die_width - $core_margin }] [expr { $die_height - $core_margin }]]

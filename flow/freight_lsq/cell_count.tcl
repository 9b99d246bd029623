# ============================================================================
# cell_count.tcl - the top's own cells at synthesis
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells by kind, and flops by the unit that holds them
# Flat synthesis keeps the hierarchy only in register names, so units are
# counted by their flops.
set counts [dict create]
set units  [dict create]
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] } {
    dict incr counts "macro $name"
    continue
  }
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  switch -glob -- $name {
    DFF* - SDF* { set kind flops }
    DHL* - DLL* { set kind latches }
    ICG*        { set kind "clock gates" }
    BUF* - INV* { set kind "buffers and inverters" }
    TIE*        { set kind ties }
    default     { set kind logic }
  }
  dict incr counts $kind
  if { $kind eq "flops" } {
    regsub {\\?\[.*$} [lindex [split [$inst getName] "."] 0] "" unit
    dict incr units $unit
  }
}

set own 0
dict for {kind count} $counts {
  if { ![string match "macro *" $kind] } {
    incr own $count
  }
}
puts "top cells at synthesis"
dict for {kind count} $counts {
  puts [format "  %-28s %8d" $kind $count]
}
puts [format "  %-28s %8d" "own standard cells" $own]
puts [format "  %-28s %8.1f um2" "own cell area" $area]
puts "flops by unit"
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-28s %8d" $unit [dict get $units $unit]]
}

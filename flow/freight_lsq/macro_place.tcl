# ============================================================================
# macro_place.tcl - bank row and predictor SRAM column
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# Instances by master
set banks {}
set rams  {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    lsq_bank       { lappend banks [$inst getName] }
    fakeram_256x64 { lappend rams [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
set rams  [lsort -dictionary $rams]
if { [llength $banks] != 4 || [llength $rams] != 2 } {
  error "expected 4 banks and 2 predictor SRAMs, found [llength $banks] and [llength $rams]"
}

# Banks, west to east along the north
foreach name $banks {
  if { ![regexp {u_bank([0-3])$} $name -> index] } {
    error "bank instance $name is not u_bank0 to u_bank3"
  }
  set x [expr { $bank_x0 + $index * $bank_pitch }]
  place_macro -macro_name $name -location [list $x $bank_y0] -orientation R0
}

# Predictor SRAMs, mirrored so that their pins face east
place_macro -macro_name [lindex $rams 0] -location [list $ram_x0 $ram_top_y0] -orientation MY
place_macro -macro_name [lindex $rams 1] -location [list $ram_x0 $ram_low_y0] -orientation MY

foreach name [concat $banks $rams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

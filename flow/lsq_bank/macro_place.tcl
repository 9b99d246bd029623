# ============================================================================
# macro_place.tcl - register files between the queues and the cache link
# ============================================================================

# Operations enter on the south edge, the queues fill the middle, and the
# cache link sits along the north edge. The three register files form one
# row just below the link band. The outer two stand against the core's west
# and east edges and the third in the middle, each with its pin edge (west
# in R0) turned to the logic beside it.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend register_files $inst
  }
}
set register_files [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $register_files]
if {[llength $register_files] != 3} {
  utl::error FLW 920 "macro_place: expected 3 register files, found [llength $register_files]"
}

# Row position
set macro_width  [expr {double([[[lindex $register_files 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $register_files 0] getMaster] getHeight]) / $dbu}]
set row_height   0.27
set site_width   0.054

set row_top    [expr {$core_top - $::env(BANK_LINK_BAND)}]
set row_bottom [expr {$core_bottom + round(($row_top - $macro_height - $core_bottom) / $row_height) * $row_height}]

set free_sites  [expr {int(($core_right - $core_left - $macro_width) / $site_width)}]
set middle_left [expr {$core_left + ($free_sites / 2) * $site_width}]
set east_left   [expr {$core_left + $free_sites * $site_width}]

# West, middle and east
set slots [list \
  [list $core_left                        MY] \
  [list $middle_left                      R0] \
  [list $east_left                        R0]]

foreach inst $register_files slot $slots {
  lassign $slot left orientation
  place_macro -macro_name [$inst getName] -location [list $left $row_bottom] -orientation $orientation
  $inst setPlacementStatus LOCKED
  utl::info FLW 921 [format "macro_place: %s at %.3f %.3f %s" [$inst getName] $left $row_bottom $orientation]
}

# ============================================================================
# floorplan.tcl - scan flops and bank outline from the netlist
# ============================================================================

source [file join [file dirname [info script]] .. common read_constraints.tcl]

# Scan flops are larger than the plain ones, so they go in before the outline
# is sized from the netlist.
source [file join [file dirname [info script]] .. common scan_replace.tcl]

# Synthesized area
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the target utilization, in whole sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(BANK_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area / $::env(BANK_ASPECT_RATIO))}]
set core_height [expr {$core_width * $::env(BANK_ASPECT_RATIO)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# The outline is frozen with the RTL: a fixed core, when given, replaces the
# one sized from the netlist, so that the top floorplan stays valid.
if {[info exists ::env(BANK_CORE_WIDTH)] && $::env(BANK_CORE_WIDTH) ne ""} {
  set core_width  $::env(BANK_CORE_WIDTH)
  set core_height $::env(BANK_CORE_HEIGHT)
}

# Four rows of margin keep the pins clear of the end caps.
set margin     [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# The CI check holds the outline to this area.
odb::dbDoubleProperty_create $block synthesized_area_um2 [expr {$cell_area + $macro_area}]

utl::info FLW 910 [format "bank outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

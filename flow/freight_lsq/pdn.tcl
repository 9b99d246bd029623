# ============================================================================
# pdn.tcl - top grid with the switched east pair
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# Banks, west to east
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lsq_bank" } {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if { [llength $banks] != 4 } {
  error "expected 4 banks, found [llength $banks]"
}
set east_banks [lrange $banks 2 3]


# Supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Global connections
# The east pair's rule comes first, because the first rule that matches a
# pin decides its net.
set east_pattern "^([join [lmap inst $east_banks { string map {. \\. [ \\[ ] \\] / \\/} [$inst getName] }] |])\$"
add_global_connection -net VDD_SW -inst_pattern $east_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD    -inst_pattern {.*}          -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern {.*}          -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

# Rails and the rows' own straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset 0.513 -nets {VDD VSS}

# M7 over the banks and strips
set m7_width  0.544
set m7_pitch  10.8
set m7_offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $m7_pitch / 2 - $m7_width }] \
  -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}

# M8 and M9 mesh
# Every third slot is VDD_SW. pdngen dropped a second strap set on M8 and M9
# (VDD_SW limited by -number_of_straps), so these slots span the die and
# the post-grid step clips VDD_SW to the east pair.
set m8_width  1.6
set m8_pitch  10.8
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr { $m8_pitch / 3 - $m8_width }] \
  -pitch $m8_pitch -offset 2.0 -nets {VDD VSS VDD_SW}
set m9_width  1.6
set m9_pitch  10.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr { $m9_pitch / 3 - $m9_width }] \
  -pitch $m9_pitch -offset 2.0 -nets {VDD VSS VDD_SW}

# Connections
# The cut pitches keep pdngen's via arrays within the deck's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# Bank supply pins on M6
# The east pair gets its own M7 straps, VDD_SW and VSS, in place of the core
# grid's. Their VSS joins the core grid's M8 above.
define_pdn_grid -macro -name west_banks -instances [lmap inst [lrange $banks 0 1] { $inst getName }] \
  -halo $halo -voltage_domains CORE
add_pdn_connect -grid west_banks -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -macro -name east_banks -instances [lmap inst $east_banks { $inst getName }] \
  -halo $halo -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid east_banks -layer M7 -width $m7_width -spacing [expr { $m7_pitch / 2 - $m7_width }] \
  -pitch $m7_pitch -offset $m7_offset -nets {VDD_SW VSS}
add_pdn_connect -grid east_banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid east_banks -layers {M7 M8}

# Predictor SRAM supply pins on M4
define_pdn_grid -macro -name rams -cells fakeram_256x64 -halo $halo -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M5}

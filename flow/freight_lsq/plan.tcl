# ============================================================================
# plan.tcl - top outline and regions from the bank outline
# ============================================================================

set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$tech getDbUnitsPerMicron]

# Masters
set bank_master [$db findMaster lsq_bank]
set ram_master  [$db findMaster fakeram_256x64]
if { $bank_master eq "NULL" || $ram_master eq "NULL" } {
  error "the bank abstract or the predictor SRAM LEF is not loaded"
}
set bank_width  [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]
set ram_width   [expr { [$ram_master getWidth] / double($dbu) }]
set ram_height  [expr { [$ram_master getHeight] / double($dbu) }]

# Placement grid
# Macro origins sit on a common multiple of the site width and the M4 and M5
# pitches in x, and on the row pitch in y, so bank pins stay on the top's tracks.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width  [expr { [$site getWidth] / double($dbu) }]
set row_height  [expr { [$site getHeight] / double($dbu) }]
set x_grid      0.432
set y_grid      $row_height

# Plan sizes (um)
set west_column 70.0
set channel_plan 10.0
set north_strip 6.0
set core_margin [expr { 20 * $site_width }]
set ram_halo    $::env(MACRO_ROWS_HALO_X)

# M6 supply straps of the top's rows, as pdn.tcl draws them
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   5.4

# Signals across the west end of the south strip
# Each bank's crossbar register is fed by both port candidates, the safe head
# and the flush are shared, and every other core-clock pin runs to the west
# column once for each bank.
set op_bits     0
set shared_bits 0
set bank_bits   0
foreach mterm [$bank_master getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } {
    continue
  }
  switch -glob -- [$mterm getName] {
    op_*                         { incr op_bits }
    safe_seq* - flush_*          { incr shared_bits }
    clk - clk_ring - bank_odd    {}
    rst_* - ring_* - scan_*      {}
    test_mode - cache_*          {}
    default                      { incr bank_bits }
  }
}
set crossing_signals [expr { 2 * $op_bits + $shared_bits + 4 * $bank_bits }]

# Track budget of the south strip
# M4 and M6 carry the strip's east-west buses and M2 stays local. The usable
# share takes off the platform's global-route adjustment of 0.25 and the M6
# supply straps.
set route_adjustment 0.25
set m4_pitch [expr { [[$tech findLayer M4] getPitchY] / double($dbu) }]
set m6_pitch [expr { [[$tech findLayer M6] getPitchY] / double($dbu) }]
set m6_strap_tracks [expr { ceil((2 * $m6_strap_width + $m6_strap_spacing + 2 * $m6_pitch) / $m6_pitch) }]
set m6_strap_share  [expr { $m6_strap_tracks * $m6_pitch / $m6_strap_pitch }]
set m4_tracks_per_um [expr { (1.0 - $route_adjustment) / $m4_pitch }]
set m6_tracks_per_um [expr { (1.0 - $route_adjustment) * (1.0 - $m6_strap_share) / $m6_pitch }]
set tracks_per_um    [expr { $m4_tracks_per_um + $m6_tracks_per_um }]
set south_strip      [expr { ceil($crossing_signals / $tracks_per_um / $y_grid) * $y_grid }]

# Outline
set bank_pitch  [expr { round(($bank_width + $channel_plan) / $x_grid) * $x_grid }]
set bank_x0     [expr { round($west_column / $x_grid) * $x_grid }]
set bank_y0     $south_strip
# Over the east pair the core grid's M7 stops at the banks' halo, so the
# north strip's rails reach the grid only through M6. One M6 strap pitch
# above the halo served a 170.1 um bank but stopped pdngen with PDN-0179
# (an unrepaired M7 channel for VSS) at 166.86 um, so the strip is at least
# two strap pitches.
set north_strip [expr { max($north_strip, 2 * $m6_strap_pitch, $ram_halo + $m6_strap_pitch + $core_margin) }]
set north_strip [expr { ceil($north_strip / $y_grid) * $y_grid }]
set die_width   [expr { ceil(($bank_x0 + 3 * $bank_pitch + $bank_width + $channel_plan) / $x_grid) * $x_grid }]
set die_height  [expr { $south_strip + $bank_height + $north_strip }]
set channel     [expr { $bank_pitch - $bank_width }]

# Predictor SRAMs, stacked in the north-west corner
set ram_x0      $core_margin
set ram_top_y0  [expr { floor(($die_height - $core_margin - $ram_height) / $y_grid) * $y_grid }]
set ram_low_y0  [expr { floor(($ram_top_y0 - $ram_height) / $y_grid) * $y_grid }]

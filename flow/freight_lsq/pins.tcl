# ============================================================================
# pins.tcl - pin sides by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Pins keep this distance (um) from the SRAM stack and the die corners
set gap 2.0

# Ports by interface
set west_groups {
  {op0_*}
  {op1_*}
  {op_head* op_safe*}
  {squash_*}
  {rsp0_*}
  {rsp1_*}
}
set south_patterns {ring_* scan_* test_mode rst_n rst_ring_n clk_ring}

set assigned {}
proc ports_of { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# West edge, below the predictor SRAMs
# Operations come in nearest the SRAMs and results leave nearest the south
# strip, in the order of the data flow.
set ram_bottom [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    set ram_bottom [expr { min($ram_bottom, [[$inst getBBox] yMin]) }]
  }
}
set west_top    [expr { $ram_bottom / double($dbu) - $gap }]
set west_bottom [expr { [$die yMin] / double($dbu) + $gap }]
set west_names  [lmap group $west_groups { ports_of $group }]
set west_total  [llength [concat {*}$west_names]]
set top $west_top
foreach names $west_names {
  set height [expr { ($west_top - $west_bottom) * [llength $names] / $west_total }]
  set bottom [expr { $top - $height }]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $bottom $top] -pin_names $names
  puts [format "  west %8.3f-%8.3f  %4d pins  %s" $bottom $top [llength $names] [lindex $names 0]]
  lappend assigned {*}$names
  set top $bottom
}

# North edge, each cache link above its bank
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lsq_bank" } {
    continue
  }
  if { ![regexp {u_bank([0-3])$} [$inst getName] -> index] } {
    error "bank instance [$inst getName] is not u_bank0 to u_bank3"
  }
  set box [$inst getBBox]
  set names [ports_of [list cache${index}_*]]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]] -pin_names $names
  puts [format "  north %8.3f-%8.3f  %4d pins  cache%d" \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [llength $names] $index]
  lappend assigned {*}$names
}

# Core clock at the south-east corner
set corner_offset 4.0
set clock_x [expr { [$die xMax] / double($dbu) - $corner_offset }]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.8} -force_to_die_boundary
lappend assigned clk

# South edge, clear of the clock corner
set names [ports_of $south_patterns]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
  [expr { [$die xMin] / double($dbu) + $gap }] [expr { $clock_x - 2 * $corner_offset }]] -pin_names $names
puts [format "  south                %4d pins" [llength $names]]
lappend assigned {*}$names

# Every signal port has a side
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $assigned [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "ports without a side: $missing"
}

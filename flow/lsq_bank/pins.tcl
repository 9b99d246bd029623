# ============================================================================
# pins.tcl - bank pins by interface and edge
# ============================================================================

# The top-side interface faces the south strip and the cache link the north
# strip. The clocks sit in the middle of the south edge, where the top's
# trunk taps them, so the bank's own tree starts at its centre line.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

set clock_pins {clk clk_ring}
set south_pins {op_valid op_data* safe_seq* flush_valid flush_seq* rsp_credit bank_odd
                sq_freed* lq_freed* report_valid report_data* rsp_valid rsp_data* idle
                ring_si ring_so ring_shift ring_capture
                scan_en test_mode scan_in* scan_out* rst_n rst_ring_n}
set north_pins {cache_*}

set clock_ports [get_ports $clock_pins]
set south_ports [get_ports $south_pins]
set north_ports [get_ports $north_pins]

# Every port must belong to exactly one group.
set grouped [dict create]
foreach port [concat $clock_ports $south_ports $north_ports] {
  dict incr grouped [get_full_name $port]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $grouped $name] || [dict get $grouped $name] != 1} {
    utl::error FLW 930 "pins: port $name is not in exactly one pin group"
  }
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]] \
  -pin_names [lmap port $clock_ports {get_full_name $port}]
set_io_pin_constraint -region bottom:* -pin_names [lmap port $south_ports {get_full_name $port}]
set_io_pin_constraint -region top:*    -pin_names [lmap port $north_ports {get_full_name $port}]

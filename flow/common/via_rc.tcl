# ============================================================================
# via_rc.tcl - cut resistances for extraction
# ============================================================================
#
# The technology LEF gives the cut layers no resistance, so OpenRCX reads
# every via as a short. The platform's RC file gives each via its
# resistance (set_layer_rc -via, in kohm); this sets them on the cut layers
# in ohm before extract_parasitics. On release 1.2's top, rsp0_ready's path
# into u_return read 8.4 ps worse with the vias counted.

set via_rc_file $::env(PLATFORM_DIR)/setRC.tcl
set handle [open $via_rc_file]
set via_rc_count 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "$via_rc_file: no layer $via in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr via_rc_count
  }
}
close $handle
if {$via_rc_count == 0} {
  error "$via_rc_file gives no via resistance"
}
puts "via_rc: resistance of $via_rc_count cut layers from $via_rc_file"

# ============================================================================
# clock_report.tcl - core clock insertion, skew and slew
# ============================================================================
# Run by clock_report.sh, which sets the CLOCK_* variables. CLOCK_STEP
# "export" writes a database's netlist and placement-estimated SPEF, and
# "report" times the netlists from the clk port.

proc input_error {message} {
  puts "FAIL: $message"
  exit 2
}

foreach name {CLOCK_STEP CLOCK_LEVEL PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    input_error "$name is not set"
  }
}
set step  $::env(CLOCK_STEP)
set level $::env(CLOCK_LEVEL)
set platform_dir $::env(PLATFORM_DIR)
if {$level ni {bank top}} {
  input_error "level $level is neither bank nor top"
}
set top_cell  [dict get {bank lsq_bank top freight_lsq} $level]
set bank_cell lsq_bank

# Standard cell views of one corner, in the releases that the platform's
# configuration lists, for every threshold voltage
proc cell_libraries {tag} {
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach flavor {LVT RVT SLVT} {
    dict for {group release} $releases {
      set stem $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release
      set found [glob -nocomplain $stem.lib $stem.lib.gz]
      if {[llength $found] != 1} {
        input_error "no single view for $stem"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# ============================================================================
# Export of a placed or clocked database
# ============================================================================

# The estimate is the flow's own, with clock wires on the layer that the
# tree was built for.
if {$step eq "export"} {
  foreach name {CLOCK_ODB CLOCK_CELL CLOCK_SDC CLOCK_NETLIST CLOCK_SPEF CLOCK_WIRE_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      input_error "$name is not set"
    }
  }
  if {![file readable $::env(CLOCK_ODB)]} {
    input_error "cannot read $::env(CLOCK_ODB)"
  }
  read_db $::env(CLOCK_ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne $::env(CLOCK_CELL)} {
    input_error "$::env(CLOCK_ODB) holds [$block getName], not $::env(CLOCK_CELL)"
  }

  # Views of every master, one corner
  foreach lib [cell_libraries SS] {
    read_liberty $lib
  }
  foreach macro {fakeregfile_32x46 fakeram_256x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(CLOCK_BANK_LIB)] && $::env(CLOCK_BANK_LIB) ne ""} {
    read_liberty $::env(CLOCK_BANK_LIB)
  }

  # Clock nets are known to the estimate only once the clocks are defined.
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement -spef_file $::env(CLOCK_SPEF)
  write_verilog $::env(CLOCK_NETLIST)
  puts "exported [$block getName]: $::env(CLOCK_NETLIST), $::env(CLOCK_SPEF)"
  exit 0
}
if {$step ne "report"} {
  input_error "step $step is neither export nor report"
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {CLOCK_CORNER CLOCK_MODE CLOCK_SDC CLOCK_NETLIST CLOCK_SPEF
              CLOCK_SKEW_LIMIT CLOCK_INSERTION_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    input_error "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  input_error "corner $corner is none of [dict keys $corner_tags]"
}
set skew_limit      $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
foreach limit [list $skew_limit $insertion_limit] {
  if {![string is double -strict $limit] || $limit <= 0} {
    input_error "limit $limit is not a positive number of ps"
  }
}

set netlists [list $::env(CLOCK_NETLIST)]
set spefs    [list $::env(CLOCK_SPEF)]
if {$level eq "top"} {
  foreach name {CLOCK_BANK_NETLIST CLOCK_BANK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      input_error "$name is not set, and the top is timed flat with its banks"
    }
  }
  lappend netlists $::env(CLOCK_BANK_NETLIST)
  lappend spefs    $::env(CLOCK_BANK_SPEF)
}
foreach path [concat $netlists $spefs [list $::env(CLOCK_SDC)]] {
  if {![file readable $path] || [file size $path] == 0} {
    input_error "cannot read $path, or it is empty"
  }
}

# ============================================================================
# Views, netlists and parasitics
# ============================================================================

# Standard cells come first, so that the session counts in ps and fF.
set tag [dict get $corner_tags $corner]
foreach lib [cell_libraries $tag] {
  read_liberty $lib
}
# The SRAM views are typical only, so every corner reads the same files.
foreach macro {fakeregfile_32x46 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  input_error "the session does not count in ps"
}

foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    input_error "cannot parse $netlist: $message"
  }
}
if {[catch {link_design $top_cell} message]} {
  input_error "cannot link $top_cell: $message"
}

set banks {}
if {$level eq "top"} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $bank_cell} {
      lappend banks [get_full_name $inst]
    }
  }
  set banks [lsort -dictionary $banks]
  if {[llength $banks] != 4} {
    input_error "the top holds [llength $banks] instances of $bank_cell, not 4"
  }
}

if {[catch {read_spef [lindex $spefs 0]} message]} {
  input_error "cannot parse [lindex $spefs 0]: $message"
}
foreach bank $banks {
  if {[catch {read_spef -path $bank [lindex $spefs 1]} message]} {
    input_error "cannot parse [lindex $spefs 1] for $bank: $message"
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Limits on clock-path slew are recorded as the SDC sets them, since OpenSTA
# reports no limit for a single pin.
set ::SIGNOFF_MODE $::env(CLOCK_MODE)
set ::clock_tree_built 1
set ::clock_slew_limits {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lsearch -inline -not -regexp $args {^-}]
    set objects [lindex $args end]
    foreach clock [get_clocks -quiet $objects] {
      dict set ::clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  input_error "cannot read $::env(CLOCK_SDC): $message"
}
rename ::set_max_transition {}
rename ::clock_report_set_max_transition ::set_max_transition

set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  input_error "the SDC defines no clock clk"
}
if {![get_property $clock is_propagated]} {
  input_error "clk is not propagated after the SDC"
}

# ============================================================================
# Arrival at every register and SRAM clock pin
# ============================================================================

# Insertion is the late arrival of the rising edge. Skew compares the
# midpoints of early and late arrival, so the derates count once.
set rows       {}
set unclocked  {}
set unreached  {}
# An SRAM's write clock has no clock-to-output arc, so the clock pins are
# taken from the register cells rather than from all_registers -clock_pins.
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
  set clocks [get_property $pin clocks]
  set names {}
  foreach found $clocks {
    lappend names [get_name $found]
  }
  set name [get_full_name $pin]
  if {![llength $names]} {
    lappend unclocked $name
    continue
  }
  if {"clk" ni $names} {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] ||
      [string match *INF* "$late $early"]} {
    lappend unreached $name
    continue
  }
  set cell [get_cells -of_objects $pin]
  set kind register
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] ||
      [regexp {^fake(ram|regfile)_} [get_property $cell ref_name]]} {
    set kind sram
  }
  set group $level
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} {
    set group $bank
  }
  lappend rows [list $name $group $kind $late [expr {($late + $early) / 2.0}]]
}
if {![llength $rows]} {
  input_error "clk reaches no register or SRAM clock pin"
}

# ============================================================================
# Slew on the core clock network
# ============================================================================

set slew_worst     0.0
set slew_worst_pin ""
set slew_sink      0.0
set slew_sink_pin  ""
set slew_over      {}
set slew_limit     ""
if {[dict exists $::clock_slew_limits clk]} {
  set slew_limit [dict get $::clock_slew_limits clk]
}
set sinks {}
foreach row $rows {
  dict set sinks [lindex $row 0] 1
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set names {}
  foreach found [get_property $pin clocks] {
    lappend names [get_name $found]
  }
  if {"clk" ni $names} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set name [get_full_name $pin]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin $name
  }
  if {[dict exists $sinks $name] && $slew > $slew_sink} {
    set slew_sink $slew
    set slew_sink_pin $name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend slew_over $name
  }
}

# ============================================================================
# Table and verdict
# ============================================================================

puts ""
puts "Core clock at $corner ($tag), mode $::SIGNOFF_MODE, level $level, arrivals in ps from the clk port"
puts ""
puts [format "%-10s %-9s %7s %8s %8s %8s %8s" group kind pins "min" mean "max" skew]
puts [string repeat - 64]
set groups [lsort -unique [lmap row $rows {lindex $row 1}]]
foreach group $groups {
  foreach kind {register sram} {
    set late {}
    set middle {}
    foreach row $rows {
      if {[lindex $row 1] eq $group && [lindex $row 2] eq $kind} {
        lappend late   [lindex $row 3]
        lappend middle [lindex $row 4]
      }
    }
    if {![llength $late]} {
      continue
    }
    set late [lsort -real $late]
    set middle [lsort -real $middle]
    puts [format "%-10s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $group $kind [llength $late] \
      [lindex $late 0] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $late end] \
      [expr {[lindex $middle end] - [lindex $middle 0]}]]
  }
}
puts [string repeat - 64]

set rows_by_late   [lsort -real -index 3 $rows]
set rows_by_middle [lsort -real -index 4 $rows]
set insertion [lindex $rows_by_late end 3]
set skew [expr {[lindex $rows_by_middle end 4] - [lindex $rows_by_middle 0 4]}]
puts [format "%-30s %8.1f ps  %s" "insertion (latest)" $insertion [lindex $rows_by_late end 0]]
puts [format "%-30s %8.1f ps  %s" "earliest sink" [lindex $rows_by_late 0 3] [lindex $rows_by_late 0 0]]
puts [format "%-30s %8.1f ps" "skew (midpoints)" $skew]
puts [format "%-30s %8.1f ps  %s" "worst clock network slew" $slew_worst $slew_worst_pin]
puts [format "%-30s %8.1f ps  %s" "worst clock pin slew" $slew_sink $slew_sink_pin]
if {$slew_limit eq ""} {
  puts "clock-path slew limit           none in the SDC"
} else {
  puts [format "%-30s %8.1f ps, %d pins over" "clock-path slew limit" $slew_limit [llength $slew_over]]
}
puts ""

set misses {}
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] clock pins without a clock (first [lindex $unclocked 0])"
}
if {[llength $unreached]} {
  lappend misses "[llength $unreached] clock pins that clk does not reach (first [lindex $unreached 0])"
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
  lappend misses [format "insertion %.1f ps over %s ps" $insertion $insertion_limit]
}
if {[llength $slew_over]} {
  lappend misses "[llength $slew_over] clock network pins over the slew limit (first [lindex $slew_over 0])"
}
foreach miss $misses {
  puts "miss: $miss"
}
if {[llength $misses]} {
  puts [format "FAIL: %s clock at %s, skew %.1f ps (limit %s), insertion %.1f ps (limit %s)" \
    $level $corner $skew $skew_limit $insertion $insertion_limit]
  exit 1
}
puts [format "PASS: %s clock at %s, skew %.1f ps (limit %s), insertion %.1f ps (limit %s)" \
  $level $corner $skew $skew_limit $insertion $insertion_limit]
exit 0

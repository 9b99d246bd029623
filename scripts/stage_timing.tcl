# ============================================================================
# stage_timing.tcl - one mode and corner of a stage database
# ============================================================================

set level         $::env(STAGE_LEVEL)
set database      $::env(STAGE_ODB)
set parasitics    $::env(STAGE_PARASITICS)
set spef_file     $::env(STAGE_SPEF)
set mode          $::env(SIGNOFF_MODE)
set corner        $::env(STAGE_CORNER)
set sdc_file      $::env(STAGE_SDC)
set report_dir    $::env(STAGE_REPORT_DIR)
set liberty_dir   $::env(STAGE_LIBERTY_DIR)
set tree_built    $::env(STAGE_TREE_BUILT)

# ============================================================================
# Libraries
# ============================================================================

set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  error "stage_timing: corner $corner is none of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
define_corners $corner

# The kit's timing groups from output ports, as the platform suppresses them
suppress_message STA 1212

# Library releases as the platform's configuration lists them
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {L R SL} {
  dict for {group release} $releases {
    set stem $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$release
    set files [glob -nocomplain $stem.lib $stem.lib.gz]
    if {[llength $files] != 1} {
      error "stage_timing: no single library for $stem"
    }
    read_liberty [lindex $files 0]
  }
}

# The SRAM and register file have a typical view only, read at every corner.
foreach view $::env(STAGE_MACRO_LIBS) {
  read_liberty $view
}

# ============================================================================
# Database
# ============================================================================

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "stage_timing: $database holds [$block getName], not $level"
}

set bank_clock_pins {}
foreach bank [get_cells -filter "ref_name == lsq_bank" *] {
  lappend bank_clock_pins [get_pins [get_full_name $bank]/clk]
}
if {$level eq "freight_lsq" && [llength $bank_clock_pins] != 4} {
  error "stage_timing: [llength $bank_clock_pins] bank clock pins, not 4"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

source $::env(STAGE_PLATFORM_DIR)/setRC.tcl

# Extracted parasitics come before the SDC, as sign-off reads them, so that
# the port budgets' reference registers are chosen on the wired tree.
# The router's guide file is never read here, since OpenROAD then refuses
# estimate_parasitics -global_routing (GRT-0008) and leaves every wire at
# zero delay. The guides that the database keeps are estimated instead
# where a flow wrote no SPEF. They are close to the flow's own routes, not
# equal (top run D read func setup at SS 1.7 ps worse than from its SPEF).
if {$parasitics eq "spef"} {
  read_spef $spef_file
} elseif {$parasitics eq "guides"} {
  estimate_parasitics -global_routing
}

if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# Until the tree is built, each bank clock pin is early by the bank's
# insertion, as in the flow's constraints hook.
if {!$tree_built && $level eq "freight_lsq"} {
  set insertion $::env(STAGE_BANK_INSERTION)
  if {$::env(STAGE_BANK_INSERTION_VIEWS)} {
    source [file join [file dirname [info script]] .. flow freight_lsq bank_insertion.tcl]
    set insertion [expr {$insertion * [bank_clock_derate $sdc_file]}]
  }
  set_clock_latency -$insertion $bank_clock_pins
}

# Placement estimates need the clocks, so they follow the SDC.
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ============================================================================
# Clock wires
# ============================================================================

# A reading without wires passes hold it should fail, so once the tree is
# built every net on a register clock pin must carry wire capacitance. An
# ideal clock is given none by the placement estimate.
set clock_nets [dict create]
foreach net [get_nets -of_objects [concat [all_registers -clock_pins] $bank_clock_pins]] {
  dict set clock_nets [get_full_name $net] $net
}
if {$tree_built} {
  set bare_nets {}
  dict for {name net} $clock_nets {
    if {!([$net wire_capacitance [sta::cmd_scene] max] > 0)} {
      lappend bare_nets $name
    }
  }
  if {[llength $bare_nets]} {
    error "stage_timing: [llength $bare_nets] of [dict size $clock_nets] clock nets have no wire capacitance,\
      first [lrange $bare_nets 0 3]"
  }
  puts "stage_timing: clock nets [dict size $clock_nets], each with wire capacitance"
} else {
  puts "stage_timing: clock nets [dict size $clock_nets], ideal"
}

# ============================================================================
# Reports
# ============================================================================

set stem $report_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $stem.electrical.rpt
if {$parasitics ne "placement"} {
  report_parasitic_annotation > $stem.annotation.rpt
}

puts "stage_timing: $level mode $mode corner $corner, parasitics $parasitics,\
  clocks [expr {$tree_built ? "propagated" : "ideal"}]"
report_units

# A check with no constrained path reads as an infinite slack.
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e6} {
    error "stage_timing: no constrained $check path"
  }
  puts [format "stage_timing: %s worst %.1f ps, %d failing endpoints" $check $worst [sta::endpoint_violation_count $side]]
}
puts [format "stage_timing: misses slew %d cap %d fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Clock-pin slew
# Sign-off holds the register clock pins of the built tree to 60 ps at the
# typical corner.
if {$corner eq "typ" && $tree_built} {
  set clock_pins [get_pins -of_objects [all_registers -cells] -filter "is_clock"]
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin $clock_pins {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > 60} {
      incr over
      puts [format "stage_timing: clock pin %s at %.1f ps" [get_full_name $pin] $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "stage_timing: clock pin slew worst %.1f ps at %s, %d of %d pins over 60 ps" \
    $worst $worst_pin $over [llength $clock_pins]]
}
puts "stage_timing: done"

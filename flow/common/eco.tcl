# ============================================================================
# eco.tcl - timing and slew repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_cells.tcl]

set hold_margin  [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set setup_margin [expr {[env_var_exists_and_non_empty LSQ_HOLD_SETUP_MARGIN] ? $::env(LSQ_HOLD_SETUP_MARGIN) : 0}]
set eco_step     [expr {[env_var_exists_and_non_empty LSQ_ECO_STEP] ? $::env(LSQ_ECO_STEP) : "repair"}]
set ::eco_flop_swaps [expr {[env_var_exists_and_non_empty LSQ_ECO_FLOP_SWAPS] && $::env(LSQ_ECO_FLOP_SWAPS)}]

# Worst slack at one pin over every corner, in ps
proc eco_pin_slack {pin side} {
  set worst ""
  foreach path [sta::find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A path's endpoint, a pin or an output port
proc eco_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

# Timing table of the session's mode
proc eco_report {mode} {
  puts [format "%-6s %-5s %12s %10s %10s %12s %10s %10s" \
    mode corner "setup ps" "tns ps" "failing" "hold ps" "failing" "slew pins"]
  foreach corner $::env(CORNERS) {
    set results {}
    foreach side {max min} {
      # A search frees the paths of the one before, so each list is read
      # before the next search.
      set total 0.0
      set failing 0
      foreach path [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        incr failing
      }
      set worst ""
      foreach path [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
                      -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend results $worst $total $failing
    }
    set slew_report $::env(OBJECTS_DIR)/eco_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner > $slew_report
    set handle [open $slew_report]
    set slew_pins [regexp -all -line {VIOLATED} [read $handle]]
    close $handle
    lassign $results setup_worst setup_total setup_count hold_worst hold_total hold_count
    puts [format "%-6s %-5s %12.1f %10.1f %10d %12.1f %10d %10d" \
      $mode $corner $setup_worst $setup_total $setup_count $hold_worst $hold_count $slew_pins]
  }
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} -digits 1
    report_check_types -max_slew -max_capacitance -violators -scenes $corner -max_count 20
  }
}

# Worst slack of the paths through a gate's output, in ps
proc eco_worst_slack {inst side} {
  set worst ""
  foreach path [sta::find_timing_paths -path_delay $side -through [get_pins [get_full_name $inst]/Y] \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLVT twins for the gates of the worst paths below the margin
proc eco_vt_swaps {margin hold_margin} {
  # A search frees the paths of the one before, so the paths are read into
  # names first.
  set work {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set cells {}
    foreach pin [[$path path] pins] {
      if {![$pin is_top_level_port]} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    lappend work [get_full_name [$path pin]] [lsort -unique $cells]
  }

  set swaps 0
  foreach {endpoint cells} $work {
    foreach name $cells {
      if {[eco_pin_slack [eco_endpoint $endpoint] max] >= $margin} {
        break
      }
      set inst   [get_cells $name]
      set master [get_property $inst ref_name]
      # Registers take part only with LSQ_ECO_FLOP_SWAPS set: a faster
      # launching register, or a capturing one with a shorter setup time.
      set is_register [llength [get_pins -quiet $name/CLK]]
      if {[eco_on_clock_tree $name]
          || (!$is_register && ![llength [get_pins -quiet $name/Y]])
          || ($is_register && !$::eco_flop_swaps)
          || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavor]
          || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]
          || ![eco_same_pins $master ${base}_ASAP7_75t_SL]} {
        continue
      }
      replace_cell $inst ${base}_ASAP7_75t_SL
      if {$is_register} {
        # Hold through its outputs and at its data pins, the scan input
        # among them where the mode times it
        set hold [eco_output_slack $inst min]
        foreach data_pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
          if {[string match */CLK [get_full_name $data_pin]]} {
            continue
          }
          set pin_hold [eco_pin_slack $data_pin min]
          if {$pin_hold ne "" && ($hold eq "" || $pin_hold < $hold)} {
            set hold $pin_hold
          }
        }
        if {$hold ne "" && $hold < $hold_margin} {
          replace_cell $inst $master
          continue
        }
      } elseif {[eco_worst_slack $inst min] < $hold_margin} {
        replace_cell $inst $master
        continue
      }
      puts "ECO: $name from $master to ${base}_ASAP7_75t_SL for $endpoint"
      incr swaps
    }
  }
  return $swaps
}

# A path's pins include its clock tree, whose buffers a swap must not touch
# (a swap of the root buffer moved hold at 13 other endpoints).
proc eco_on_clock_tree {name} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Worst slack of the paths through any output of a cell, in ps
proc eco_output_slack {inst side} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    foreach path [sta::find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Slower threshold twins for the cells of the worst hold paths below the
# margin, the launching flop among them, each kept only while the setup
# slack through it stays above the setup margin
proc eco_hold_vt_swaps {setup_margin hold_margin} {
  set work {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set cells {}
    foreach pin [[$path path] pins] {
      if {![$pin is_top_level_port]} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    lappend work [get_full_name [$path pin]] [lsort -unique $cells]
  }

  set swaps 0
  foreach {endpoint cells} $work {
    foreach name $cells {
      set hold [eco_pin_slack [eco_endpoint $endpoint] min]
      if {$hold >= $hold_margin} {
        break
      }
      set inst   [get_cells $name]
      set master [get_property $inst ref_name]
      if {[eco_on_clock_tree $name] || ![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base flavor]} {
        continue
      }
      foreach slower {R L} {
        set candidate ${base}_ASAP7_75t_$slower
        if {$candidate eq $master || ($flavor eq "L" && $slower eq "L")
            || ![llength [get_lib_cells -quiet */$candidate]] || ![eco_same_pins $master $candidate]} {
          continue
        }
        replace_cell $inst $candidate
        set new_hold [eco_pin_slack [eco_endpoint $endpoint] min]
        set setup    [eco_output_slack $inst max]
        if {$new_hold > $hold && ($setup eq "" || $setup >= $setup_margin)} {
          puts [format "ECO: %s from %s to %s for %s, hold %.1f to %.1f ps" $name $master $candidate $endpoint $hold $new_hold]
          incr swaps
          break
        }
        replace_cell $inst $master
      }
    }
  }
  return $swaps
}

# SLVT twins for the drivers of nets over the slew limit, each kept only if
# the slew falls and hold through it stays above the margin
proc eco_slew_vt_swaps {hold_margin} {
  set drivers {}
  foreach corner $::env(CORNERS) {
    set handle [open $::env(OBJECTS_DIR)/eco_slew_$corner.rpt]
    foreach line [split [read $handle] \n] {
      if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "eco_slew_vt_swaps: no pin $name"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
      }
    }
    close $handle
  }

  set swaps 0
  set done {}
  foreach {name pin} $drivers {
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set inst   [get_cells $name]
    set master [get_property $inst ref_name]
    if {[eco_on_clock_tree $name] || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavor]
        || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]
        || ![eco_same_pins $master ${base}_ASAP7_75t_SL]} {
      puts "ECO: slew at $pin, driver $name ($master) has no SLVT twin"
      continue
    }
    set before [get_property [get_pins $pin] slew_max]
    replace_cell $inst ${base}_ASAP7_75t_SL
    set after [get_property [get_pins $pin] slew_max]
    if {$after >= $before || [eco_output_slack $inst min] < $hold_margin} {
      replace_cell $inst $master
      continue
    }
    puts "ECO: $name from $master to ${base}_ASAP7_75t_SL for the slew at $pin, $before to $after"
    incr swaps
  }
  return $swaps
}

# Threshold twin of a master in one direction, or "" if it has none with
# the same pins
proc eco_twin {master direction} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavor]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$twin]] || ![eco_same_pins $master $twin]} {
    return ""
  }
  return $twin
}

# Clock pins of the registers at the data ports, which sign-off holds within
# 5% of the period of the mean clock arrival
proc eco_port_register_pins {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}

  # Forward from the data inputs and backward from the data outputs, through
  # combinational cells, to the first registers
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(rst|scan|test_mode|ring|clk)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend frontier [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net direction
    if {[dict exists $seen [$net getId],$direction]} {
      continue
    }
    dict set seen [$net getId],$direction 1
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "forward" && $output) || ($direction eq "backward" && !$output)} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ni {SIGNAL}} {
          continue
        }
        if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
          lappend frontier [list [$other getNet] $direction]
        }
      }
    }
  }

  set pins {}
  foreach name [dict keys $registers] {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Largest distance of a port register's clock from the mean arrival of all
# registers, in ps at the slow corner
proc eco_port_band {port_pins register_pins} {
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $register_pins]}]
  set worst 0.0
  foreach pin $port_pins {
    set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  return $worst
}

# Useful skew by the clock tree's delay pads, which keep every wire: a pad
# on the capture clock path of the worst setup path goes to its slower
# twin, a pad on its launch clock path to its faster twin, one swap at a
# time, each kept only if the worst setup slack rises and the worst hold
# slack stays above the margin or where it was
proc eco_clock_pad_swaps {hold_margin rounds band} {
  set swaps 0
  set tried {}
  set port_pins [eco_port_register_pins]
  set register_pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells -clock clk] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }

  # The band is judged for each clock, so the port registers of clk_ring
  # are left out.
  set core_pins {}
  foreach pin $register_pins {
    dict set core_pins [get_full_name $pin] 1
  }
  set port_pins [lmap pin $port_pins { expr {[dict exists $core_pins [get_full_name $pin]] ? $pin : [continue]} }]
  puts [format "ECO: %d port registers of %d, %.1f ps from the mean at most" [llength $port_pins] \
    [llength $register_pins] [eco_port_band $port_pins $register_pins]]
  for {set round 0} {$round < $rounds} {incr round} {
    # One path for each group, the worst of them first
    set end ""
    foreach candidate [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {$end eq "" || [$candidate slack] < [$end slack]} {
        set end $candidate
      }
    }
    if {$end eq ""} {
      break
    }
    set setup_before [sta::time_sta_ui [$end slack]]
    if {$setup_before >= 0} {
      break
    }

    # A search frees the paths of the one before, so the pads are read into
    # names before any other timing query.
    set candidates {}
    foreach {path direction} [list [$end target_clk_path] slower [$end path] faster] {
      if {$path eq "NULL"} {
        continue
      }
      foreach pin [$path pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {[regexp {^clock_delay_[0-9]+$} $name] && ![dict exists $tried $name,$direction]} {
          lappend candidates $name $direction
        }
      }
    }
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_floor [expr {min($hold_margin, $hold_before)}]
    set band_ceiling [expr {max($band, [eco_port_band $port_pins $register_pins])}]
    set improved 0
    foreach {name direction} $candidates {
      dict set tried $name,$direction 1
      set inst   [get_cells $name]
      set master [get_property $inst ref_name]
      set twin   [eco_twin $master $direction]
      if {$twin eq ""} {
        continue
      }
      replace_cell $inst $twin
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set band_after  [eco_port_band $port_pins $register_pins]
      if {$setup_after > $setup_before + 0.05 && $hold_after >= $hold_floor && $band_after <= $band_ceiling} {
        puts [format "ECO: clock pad %s from %s to %s, worst setup %.1f to %.1f ps, hold %.1f ps, port band %.1f ps" \
          $name $master $twin $setup_before $setup_after $hold_after $band_after]
        incr swaps
        set improved 1
        break
      }
      replace_cell $inst $master
    }
    if {!$improved} {
      break
    }
  }
  return $swaps
}

proc eco_destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The global router reroutes a net that is marked by taking one pin off and
# back on. A net without guides is unknown to it, so a new net inside the
# window takes over its pins and name.
proc eco_mark_for_global_route {block nets} {
  set rebuilt 0
  foreach net $nets {
    if {[llength [$net getGuides]]} {
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
      continue
    }
    set name [$net getName]
    set copy [odb::dbNet_create $block ${name}_eco]
    $copy setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $copy
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    incr rebuilt
  }
  return $rebuilt
}

# ============================================================================
# Report of one sign-off mode
# ============================================================================

# The port delays hold reference pins, which OpenSTA can't replace in a
# session, so each mode is timed in a session of its own. The base variant
# is reported in the same way before the ECO.
if {[env_var_exists_and_non_empty LSQ_ECO_REPORT_MODE]} {
  set results [expr {[env_var_exists_and_non_empty LSQ_ECO_REPORT_RESULTS] ? $::env(LSQ_ECO_REPORT_RESULTS) : $::env(RESULTS_DIR)}]
  log_cmd read_db $results/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  # LSQ_ECO_REPORT_SPEF names another extraction of the same database.
  set spef [expr {[env_var_exists_and_non_empty LSQ_ECO_REPORT_SPEF] ? $::env(LSQ_ECO_REPORT_SPEF) : "$results/6_final.spef"}]
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  set ::env(LSQ_SDC_MODE) $::env(LSQ_ECO_REPORT_MODE)
  log_cmd read_sdc $::env(LSQ_SDC_FILE)
  eco_report $::env(LSQ_ECO_REPORT_MODE)
  exit
}

# ============================================================================
# Wires off for the flow's detailed routing
# ============================================================================

# Routing only the changed nets, with every other wire handed to the router
# as fixed special wiring, left corner-spacing and end-of-line faults beside
# the kept wires, which the router does not check against special nets, and
# a round on their nets left new ones further out. The repaired block is
# therefore routed whole again from its guides by the flow's own detailed
# routing step.
if {$eco_step eq "unroute"} {
  log_cmd read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  set block [ord::get_db_block]

  set unguided {}
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      eco_destroy_wire $net
      incr wires
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets have no guides, the first [lrange $unguided 0 9]"
  }
  puts "ECO: wires of $wires nets taken off, every net to route has guides"

  log_cmd write_db $::env(RESULTS_DIR)/5_1_grt.odb
  exit
}

# ============================================================================
# Threshold swaps after the route
# ============================================================================

# A route of the whole block moves slack on some paths. Swaps to another
# threshold voltage keep every wire, so SLVT twins mend the setup misses
# that it leaves and slower twins the hold misses.
if {$eco_step eq "vt"} {
  set routed_odb  [expr {[env_var_exists_and_non_empty LSQ_ECO_ODB] ? $::env(LSQ_ECO_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
  set routed_spef [expr {[env_var_exists_and_non_empty LSQ_ECO_SPEF] ? $::env(LSQ_ECO_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
  log_cmd read_db $routed_odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $routed_spef
  }
  # The flow's mode leaves the scan controls free with no input budget,
  # which at the top times test_mode into the outputs; such a level names
  # a sign-off mode in LSQ_ECO_MODE.
  set eco_mode [expr {[env_var_exists_and_non_empty LSQ_ECO_MODE] ? $::env(LSQ_ECO_MODE) : "flow"}]
  set ::clock_tree_built 1
  set ::env(LSQ_SDC_MODE) $eco_mode
  log_cmd read_sdc $::env(LSQ_SDC_FILE)
  eco_report $eco_mode
  est::set_parasitics_src placement
  puts "ECO: [eco_vt_swaps $::env(SETUP_SLACK_MARGIN) $hold_margin] cells swapped to SLVT after the route"
  puts "ECO: [eco_hold_vt_swaps $::env(SETUP_SLACK_MARGIN) $hold_margin] cells swapped to a slower threshold for hold"
  if {[env_var_exists_and_non_empty LSQ_ECO_CLOCK_PADS] && $::env(LSQ_ECO_CLOCK_PADS)} {
    # Sign-off's band is 5% of the period (55.6 ps); the ECO keeps 5 ps
    # inside it, since the port budgets' reference register moves with the
    # mean.
    puts "ECO: [eco_clock_pad_swaps $hold_margin 400 50.0] clock pads swapped for useful skew"
    puts "ECO: [eco_vt_swaps $::env(SETUP_SLACK_MARGIN) $hold_margin] more cells swapped to SLVT"
    puts "ECO: [eco_hold_vt_swaps $::env(SETUP_SLACK_MARGIN) $hold_margin] more cells swapped to a slower threshold for hold"
  }
  if {[env_var_exists_and_non_empty LSQ_ECO_SLEW_SWAPS] && $::env(LSQ_ECO_SLEW_SWAPS)} {
    puts "ECO: [eco_slew_vt_swaps $hold_margin] drivers swapped to SLVT for slew"
  }
  eco_report $eco_mode
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# ============================================================================
# Routed database, parasitics and constraints
# ============================================================================

if {![env_var_exists_and_non_empty LSQ_ECO_ODB] || ![file exists $::env(LSQ_ECO_ODB)]} {
  error "LSQ_ECO_ODB names no routed database"
}
log_cmd read_db $::env(LSQ_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Extraction rewrites the wires of the nets it reads, after which the
# router finds shorts and min-area faults all over the block. The repair
# therefore reads the final report's SPEF, and the ECO's own database is
# extracted only after it has been saved.
if {![env_var_exists_and_non_empty LSQ_ECO_SPEF] || ![file exists $::env(LSQ_ECO_SPEF)]} {
  error "LSQ_ECO_SPEF names no SPEF of the routed database"
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(LSQ_ECO_SPEF)
}

# Repair runs in the flow's own mode, with the scan controls free, so that
# shift paths are repaired with the functional ones. A level whose flow mode
# times test_mode into the outputs with no budget (the top) names a
# sign-off mode in LSQ_ECO_MODE instead.
set ::clock_tree_built 1
set eco_mode [expr {[env_var_exists_and_non_empty LSQ_ECO_MODE] ? $::env(LSQ_ECO_MODE) : "flow"}]
set ::env(LSQ_SDC_MODE) $eco_mode
log_cmd read_sdc $::env(LSQ_SDC_FILE)
eco_report $eco_mode

# Nets that repair changes get placement estimates. Every other net keeps
# its extracted parasitics.
est::set_parasitics_src placement

# ============================================================================
# Snapshot of placement and connectivity
# ============================================================================

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# ============================================================================
# Slew, capacitance, setup and hold
# ============================================================================

log_cmd remove_fillers
set cells_before [llength [$block getInsts]]
set_dont_use $::env(DONT_USE_CELLS)

# A level whose extracted layout has no slew or capacitance miss can skip
# this repair. On run O it split a 92 um register-file data net that
# sign-off had passed, and the new wire left 7 markers in routing.
if {![env_var_exists_and_non_empty LSQ_ECO_REPAIR_DESIGN] || $::env(LSQ_ECO_REPAIR_DESIGN)} {
  repair_design_helper
}

# The resizer judges a routed net by its own estimate, and misses load pins
# that the extracted wire leaves too slow. Each such net gets a buffer at
# the middle of its slow loads, and a driver over the limit one size more.
# A whole route after the repair raises the slew of some long nets, so a
# level can name a lower limit for this step in LSQ_ECO_SLEW_SPLIT_LIMIT.
proc eco_slew_pins {} {
  set report $::env(OBJECTS_DIR)/eco_slew_pins.rpt
  if {[env_var_exists_and_non_empty LSQ_ECO_SLEW_SPLIT_LIMIT]} {
    if {![env_var_exists_and_non_empty LSQ_ECO_SLEW_LIMIT]} {
      error "LSQ_ECO_SLEW_SPLIT_LIMIT needs the slew limit in LSQ_ECO_SLEW_LIMIT"
    }
    set_max_transition $::env(LSQ_ECO_SLEW_SPLIT_LIMIT) [current_design]
  }
  report_check_types -max_slew -violators > $report
  if {[env_var_exists_and_non_empty LSQ_ECO_SLEW_SPLIT_LIMIT]} {
    set_max_transition $::env(LSQ_ECO_SLEW_LIMIT) [current_design]
  }
  set handle [open $report]
  set pins [lsort -unique [regexp -all -line -inline {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} [read $handle]]]
  close $handle
  return $pins
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive suffix flavor]} {
    return 0
  }
  set best ""
  foreach cell [get_lib_cells -quiet ${base}x*${suffix}_$flavor] {
    set name [get_name $cell]
    if {[regexp "^${base}x(\[0-9\]+)${suffix}_$flavor\$" $name -> other] && $other > $drive
        && ![eco_dont_use $name] && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  if {$best eq ""} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return 1
}

# Split buffers sized for their loads
# Bank run W split six enables of u_load_queue.g_payload[25].u_payload_gate
# with a BUFx4 that drove 2.5 fF of pins and 25.8 fF of routed wire over
# 66 um, at 96 ps of slew, and the path missed setup by 19.2 ps. Of the 19
# split nets of that run, routed wire came to 0.2 to 0.8 fF for each um of
# the pins' bounding box. With LSQ_ECO_SPLIT_FF_PER_DRIVE set, a split's
# load is estimated as its pins' capacitance and LSQ_ECO_SPLIT_WIRE_FF_PER_UM
# for each um of the box around the pins and the buffer, and the buffer is
# the smallest of LSQ_ECO_SPLIT_BUFFERS whose drive, the x number of its
# name, is at least that load over LSQ_ECO_SPLIT_FF_PER_DRIVE. Without it,
# every split is LSQ_ECO_SPLIT_BUFFER.
proc eco_split_master {pins x y} {
  if {![env_var_exists_and_non_empty LSQ_ECO_SPLIT_FF_PER_DRIVE]} {
    return $::env(LSQ_ECO_SPLIT_BUFFER)
  }
  foreach name {LSQ_ECO_SPLIT_WIRE_FF_PER_UM LSQ_ECO_SPLIT_BUFFERS} {
    if {![env_var_exists_and_non_empty $name]} {
      error "LSQ_ECO_SPLIT_FF_PER_DRIVE needs $name"
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_cap 0.0
  set xs [list $x]
  set ys [list $y]
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    set cell [get_property [get_cells -of_objects $sta_pin] ref_name]
    set lib_pin [lindex [get_lib_pins -quiet */$cell/[get_property $sta_pin lib_pin_name]] 0]
    if {$lib_pin eq ""} {
      error "split load $pin: no library pin of $cell"
    }
    set cap [get_property $lib_pin capacitance]
    if {![string is double -strict $cap]} {
      error "split load $pin: capacitance '$cap' is no number"
    }
    set pin_cap [expr {$pin_cap + $cap}]
    lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] found pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load [expr {$pin_cap + $::env(LSQ_ECO_SPLIT_WIRE_FF_PER_UM) * $box}]
  set chosen ""
  foreach master $::env(LSQ_ECO_SPLIT_BUFFERS) {
    if {![regexp {^BUFx([0-9]+)f?_} $master -> drive]} {
      error "split buffer $master has no drive in its name"
    }
    if {![llength [get_lib_cells -quiet */$master]]} {
      error "split buffer $master is in no library"
    }
    set chosen $master
    if {$drive * $::env(LSQ_ECO_SPLIT_FF_PER_DRIVE) >= $load} {
      break
    }
  }
  puts [format "ECO: split of %d loads, %.1f fF of pins, %.1f um box, %.1f fF estimated: %s" \
    [llength $pins] $pin_cap $box $load $chosen]
  return $chosen
}

set slow_loads {}
set upsized 0
foreach pin_name [eco_slew_pins] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm isOutputSignal]} {
    incr upsized [eco_upsize [$iterm getInst]]
  } elseif {[$iterm getNet] ne "NULL"} {
    dict lappend slow_loads [[$iterm getNet] getName] $pin
  }
}
dict for {net_name pins} $slow_loads {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $pins]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  # At the top a net's slow loads can sit 260 um from their driver, where a
  # buffer beside them leaves the whole wire in front of it (top run T: 9
  # such buffers with 321 to 558 ps at their inputs after the route). With
  # LSQ_ECO_SPLIT_MIDPOINT set, the buffer goes halfway to the driver.
  if {[env_var_exists_and_non_empty LSQ_ECO_SPLIT_MIDPOINT] && $::env(LSQ_ECO_SPLIT_MIDPOINT)} {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
        break
      }
    }
  }
  log_cmd insert_buffer -buffer_cell [eco_split_master $pins $x $y] -load_pins $pins \
    -buffer_name slew_split_ -net_name slew_split_net_ \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "ECO: [dict size $slow_loads] nets split at their slow loads, $upsized drivers upsized"

# ============================================================================
# Delay cells on setup misses
# ============================================================================

# Hold repair after the tree left HB4 delay cells on op_data inputs that
# kept over 80 ps of hold slack at FF (compare_op[39] +82.5 ps in run O)
# while missing setup by 2 ps at SS. Setup repair may not resize them, as
# the platform bars every xp cell, so each delay cell on a setup miss is
# swapped here for the smallest one that keeps its hold slack above the
# margin. With LSQ_ECO_DELAY_HOLD_SLACK set, every delay cell with at least
# that much hold slack and less than 100 ps of setup slack is tried too,
# since a route of the whole block moved another such path by 60 ps
# (compare_op[63], 292 ps of slew on a new wire).

set delay_cells {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(SETUP_SLACK_MARGIN)] {
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {[string match HB*xp* [get_property [get_cells [get_full_name $inst]] ref_name]]} {
      dict set delay_cells [get_full_name $inst] 1
    }
  }
}
if {[env_var_exists_and_non_empty LSQ_ECO_DELAY_HOLD_SLACK]} {
  foreach inst [get_cells -quiet -filter "ref_name =~ HB*xp*" *] {
    if {[eco_worst_slack $inst min] >= $::env(LSQ_ECO_DELAY_HOLD_SLACK)
        && [eco_worst_slack $inst max] < 100} {
      dict set delay_cells [get_full_name $inst] 1
    }
  }
}

set delay_swaps 0
foreach name [dict keys $delay_cells] {
  set inst   [get_cells $name]
  set master [get_property $inst ref_name]
  set flavor [lindex [split $master _] end]
  set setup  [eco_worst_slack $inst max]
  set hold   [eco_worst_slack $inst min]
  foreach size {1 2 3} {
    set smaller HB${size}xp67_ASAP7_75t_$flavor
    if {$smaller eq $master || ![llength [get_lib_cells -quiet */$smaller]]} {
      continue
    }
    replace_cell $inst $smaller
    set new_hold  [eco_worst_slack $inst min]
    set new_setup [eco_worst_slack $inst max]
    if {$new_hold >= $hold_margin && $new_setup > $setup} {
      puts [format "%s: %s for %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $smaller $master $setup $new_setup $hold $new_hold]
      incr delay_swaps
      break
    }
    replace_cell $inst $master
  }
}
puts "ECO: [dict size $delay_cells] delay cells tried, $delay_swaps swapped for smaller ones"

# Threshold swaps keep every wire, so they are made first and with a wider
# margin, which covers the slack that the route moves on neighbouring
# nets (12 ps at report_data[30] when nets beside it were routed again).
# Each gate on an endpoint's worst path takes its SLVT twin until the
# endpoint clears the margin, unless a path through the gate
# then misses hold. repair_timing's own threshold move stopped in the
# global router's callback (signal 11 in GlobalRouter::addDirtyNet).

if {[env_var_exists_and_non_empty LSQ_ECO_VT_MARGIN]} {
  puts "ECO: [eco_vt_swaps $::env(LSQ_ECO_VT_MARGIN) $hold_margin] cells swapped to SLVT"
}

# Every failing endpoint is worked, not the flow's share of them.
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold repair gets the delay cells that the platform bars. The setup margin
# keeps it from taking slack that setup needs.
unset_dont_use [get_lib_cells HB*xp*]
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_passes 2 -verbose

# ============================================================================
# Hold endpoints left by repair
# ============================================================================

# Repair can give up on an endpoint (RSZ-0064). Each one left gets delay
# cells in front of its pin, one at a time, while its setup slack stays
# above the margin. A cell that takes it below is taken out again.
proc eco_remove_delay {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set delay_cell [lindex [get_lib_cells $::env(LSQ_ECO_DELAY_CELL)] 0]
set hold_pins [lmap path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                            -slack_max 0] {$path pin}]
foreach pin $hold_pins {
  set pin_name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    utl::warn FLW 951 "hold miss at port $pin_name left as it is"
    continue
  }
  for {set stage 0} {$stage < 6} {incr stage} {
    set hold  [eco_pin_slack $pin min]
    set setup [eco_pin_slack $pin max]
    if {$hold >= $hold_margin} {
      break
    }
    if {$setup < $setup_margin} {
      utl::warn FLW 953 [format "%s: hold %.1f ps left, setup %.1f ps is below the margin" $pin_name $hold $setup]
      break
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    # insert_buffer appends a number to both names.
    set inst [sta::sta_to_db_inst [log_cmd insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name hold_delay_ -net_name hold_delay_net_ \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]
    set name [$inst getName]
    set new_hold  [eco_pin_slack $pin min]
    set new_setup [eco_pin_slack $pin max]
    puts [format "%s: %s moves hold from %.1f to %.1f ps and setup from %.1f to %.1f ps" \
      $pin_name $name $hold $new_hold $setup $new_setup]
    if {$new_setup < $setup_margin} {
      eco_remove_delay $inst
      utl::warn FLW 952 [format "%s: hold %.1f ps left, no setup slack for another delay cell" $pin_name $hold]
      break
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Legalization of new and resized cells
# ============================================================================

# Global routing follows the ECO incrementally. It is started only now,
# because its callbacks stop repair_timing with GRT-0703 when a buffer is
# removed.
proc eco_changed_nets {block placement_before pins_before} {
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement_before $name]} {
      dict set changed_cells $name 1
      continue
    }
    lassign [dict get $placement_before $name] master location orient status
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
        || ![eco_same_pins $master [[$inst getMaster] getName]]} {
      dict set changed_cells $name 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$changed} {
      lappend nets $net
    }
  }
  return [list [dict size $changed_cells] $nets]
}

log_cmd global_route -start_incremental
lassign [eco_changed_nets $block $placement_before $pins_before] changed_count nets
set rebuilt [eco_mark_for_global_route $block $nets]
puts "ECO: $rebuilt nets made by repair built again for the global router"

# Unchanged cells are LOCKED around the placer, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    continue
  }
  lassign [dict get $placement_before $name] master location orient status
  if {$status in {PLACED LOCKED} && [eco_same_pins $master [[$inst getMaster] getName]]} {
    lappend locked $inst $status
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
log_cmd check_placement -verbose

# ============================================================================
# Nets to route again
# ============================================================================

# A net is routed again when its pins changed, or when one of its cells is
# new, moved or has pins of another shape.
lassign [eco_changed_nets $block $placement_before $pins_before] changed_count nets
foreach net $nets {
  eco_destroy_wire $net
}
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed_count new or changed, [llength $nets] nets to route"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set unguided {}
foreach net $nets {
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets to route have no guides, the first [lrange $unguided 0 9]"
}

log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb


# ============================================================================
# check_timing_model.tcl - port timing of the top, flat or by its model
# ============================================================================

set side        $::env(MODEL_CHECK_SIDE)
set corner      $::env(MODEL_CHECK_CORNER)
set mode        $::env(MODEL_CHECK_MODE)
set sdc_file    $::env(MODEL_CHECK_SDC)
set liberty_dir $::env(MODEL_CHECK_LIBERTY_DIR)
set figure_file $::env(MODEL_CHECK_OUTPUT)

set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  error "check_timing_model: corner $corner is none of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

# The kit's timing groups from output ports, as the platform suppresses them
suppress_msg 1212

# ============================================================================
# Design
# ============================================================================

if {$side eq "flat"} {

  # Library releases as the platform's configuration lists them
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavor {L R SL} {
    dict for {group release} $releases {
      set stem $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$release
      set files [glob -nocomplain $stem.lib $stem.lib.gz]
      if {[llength $files] != 1} {
        error "check_timing_model: no single library for $stem"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_32x46} {
    read_liberty $liberty_dir/$macro.lib
  }

  read_verilog $::env(MODEL_CHECK_BANK_NETLIST)
  read_verilog $::env(MODEL_CHECK_TOP_NETLIST)
  link_design freight_lsq

  set banks {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "lsq_bank"} {
      lappend banks [get_full_name $cell]
    }
  }
  if {[llength $banks] != 4} {
    error "check_timing_model: [llength $banks] lsq_bank instances, not 4"
  }
  read_spef $::env(MODEL_CHECK_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(MODEL_CHECK_BANK_SPEF)
  }
  set ::SIGNOFF_MODE $mode

} elseif {$side eq "model"} {

  # Only the boundary of the mode's SDC applies to the model, and the func
  # and half modes share it; their difference is inside the model.
  read_liberty $::env(MODEL_CHECK_MODEL)
  read_verilog $::env(MODEL_CHECK_WRAPPER)
  link_design freight_lsq_model
  set ::SIGNOFF_MODE [expr {$mode eq "shift" ? "shift" : "func"}]

} else {
  error "check_timing_model: side $side is neither flat nor model"
}

# ============================================================================
# Constraints as the model was written
# ============================================================================

# The models are written without driving cells and derates, with propagated
# clocks and no source latency, and both sides are timed that way.
set dropped_commands {set_driving_cell set_timing_derate}
foreach command $dropped_commands {
  rename ::$command ::model_check_$command
  proc ::$command {args} {}
}
read_sdc $sdc_file
foreach command $dropped_commands {
  rename ::$command {}
  rename ::model_check_$command ::$command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Port figures
# ============================================================================

# One figure for each port, side and launching clock. Inputs: latest and
# earliest arrival allowed at the port, as input delay plus setup slack and
# input delay less hold slack. Outputs: latest and earliest arrival at the
# port. Every figure counts from the clock edge at its clock port, and the
# tolerance is taken on the period of the capturing clock.
proc constrained_ends {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set kept {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {[$end target_clk] eq "NULL"} {
      error "check_timing_model: [get_full_name $port] has a $side path without a clock"
    }
    lappend kept $end
  }
  return $kept
}

# Output arrivals are read at the port by tag, as the early view's figures
# are. A path end would report a maximum delay that ignores clock latency
# without the tree, and only the clock of the worst slack.
proc output_arrivals {port side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock clock_edge]} continue
      set start [$path start_path]
      if {$clock_edge ne "^" || ([$start pin] ne "NULL" && [[$start pin] is_top_level_port])} {
        error "check_timing_model: [get_full_name $port] changes on a path that has no clock-to-output arc"
      }
      set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
      if {![dict exists $found $clock] || [tcl::mathfunc::$side $time [dict get $found $clock]] != [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

set clock_names {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set file [open $figure_file w]
puts $file "port,direction,side,launch,value_ps,capture,period_ps"
set counted 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_names} continue
  set direction [get_property $port direction]
  foreach side {max min} {
    set ends [constrained_ends $port $side]
    if {![llength $ends]} {
      puts $file "$name,$direction,$side,,none,,"
      continue
    }

    # Inputs, the worst end of each launching clock. The resets have no
    # input delay and so no launching clock.
    if {$direction eq "input"} {
      set worst {}
      foreach end $ends {
        set launch [get_property $end startpoint_clock]
        set launch [expr {$launch eq "NULL" ? "unclocked" : [get_full_name $launch]}]
        if {![dict exists $worst $launch] || [get_property $end slack] < [get_property [dict get $worst $launch] slack]} {
          dict set worst $launch $end
        }
      }
      dict for {launch end} $worst {
        set slack [get_property $end slack]
        set delay [get_property [lindex [get_property $end points] 0] arrival]
        set value [expr {$side eq "max" ? $delay + $slack : $delay - $slack}]
        set target [$end target_clk]
        puts $file [format "%s,%s,%s,%s,%.2f,%s,%s" $name $direction $side $launch $value \
          [get_full_name $target] [get_property $target period]]
        incr counted
      }
      continue
    }

    # Outputs, every launching clock against the shortest capturing period
    set capture [lindex $ends 0]
    foreach end $ends {
      if {[get_property [$end target_clk] period] < [get_property [$capture target_clk] period]} {
        set capture $end
      }
    }
    set target [$capture target_clk]
    set arrivals [output_arrivals $port $side]
    if {![dict size $arrivals]} {
      error "check_timing_model: $name has a constrained $side path and no clocked arrival"
    }
    dict for {launch value} $arrivals {
      puts $file [format "%s,%s,%s,%s,%.2f,%s,%s" $name $direction $side $launch $value \
        [get_full_name $target] [get_property $target period]]
      incr counted
    }
  }
}
close $file

report_units
puts "check_timing_model: $::env(MODEL_CHECK_SIDE) $mode $corner, $counted port figures"
puts "check_timing_model: done"

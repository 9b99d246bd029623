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

# Inputs: latest and earliest arrival allowed at the port, as input delay
# plus setup slack and input delay less hold slack. Outputs: latest and
# earliest arrival at the port. Every figure counts from the clock edge at
# its clock port.
proc worst_end {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set clock_names {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}

set file [open $figure_file w]
puts $file "port,direction,side,value_ps,clock,period_ps"
set counted 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_names} continue
  set direction [get_property $port direction]
  foreach side {max min} {
    set end [worst_end $port $side]
    if {$end eq ""} {
      puts $file "$name,$direction,$side,none,,"
      continue
    }
    set slack [get_property $end slack]
    set target [$end target_clk]
    if {$target eq "NULL"} {
      error "check_timing_model: $name has a $side path without a clock"
    }
    set clock [get_full_name $target]
    set period [get_property $target period]
    if {$direction eq "input"} {
      set start [lindex [get_property $end points] 0]
      set delay [get_property $start arrival]
      set value [expr {$side eq "max" ? $delay + $slack : $delay - $slack}]
    } else {
      set value [sta::time_sta_ui [$end data_arrival_time]]
    }
    puts $file [format "%s,%s,%s,%.2f,%s,%s" $name $direction $side $value $clock $period]
    incr counted
  }
}
close $file

report_units
puts "check_timing_model: $::env(MODEL_CHECK_SIDE) $mode $corner, $counted port figures"
puts "check_timing_model: done"

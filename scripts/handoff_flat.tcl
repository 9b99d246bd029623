# ============================================================================
# handoff_flat.tcl - the top's timing model from the flat design
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set mode         $::env(HANDOFF_MODE)
set corner       $::env(HANDOFF_CORNER)
set model_file   $::env(HANDOFF_MODEL)
set figure_file  $::env(HANDOFF_FIGURES)

set corner_tags {slow SS typ TT fast FF}
if { ![dict exists $corner_tags $corner] } {
  error "corner $corner is none of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

# The kit's timing groups from output ports, as the platform suppresses them
suppress_msg 1212

# ============================================================================
# Flat design, the banks as their netlists
# ============================================================================

# Library releases as the platform's configuration lists them
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {L R SL} {
  dict for {group release} $releases {
    set stem $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$release
    set files [glob -nocomplain $stem.lib $stem.lib.gz]
    if { [llength $files] != 1 } {
      error "no single library for $stem"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_verilog $::env(HANDOFF_BANK_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design freight_lsq

set banks {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq "lsq_bank" } {
    lappend banks [get_full_name $cell]
  }
}
if { [llength $banks] != 4 } {
  error "[llength $banks] lsq_bank instances, not 4"
}

# Parasitics before the SDC, so that the mean clock arrival is read on them
read_spef $::env(HANDOFF_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(HANDOFF_BANK_SPEF)
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# The model takes the SDC without driving cells or derates, as the bank's
# does, because a driving cell on the clock port would be counted into every
# arc and the integrating level derates the model like any other cell.
set ::SIGNOFF_MODE $mode
set dropped_commands {set_driving_cell set_timing_derate}
foreach command $dropped_commands {
  set ::dropped($command) 0
  rename ::$command ::handoff_$command
  proc ::$command { args } [list incr ::dropped($command)]
}
read_sdc $::env(HANDOFF_SDC)
foreach command $dropped_commands {
  rename ::$command {}
  rename ::handoff_$command ::$command
  puts "dropped $::dropped($command) $command commands"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "view lib: mode $mode, corner $corner, banks as netlists, propagated clocks, extracted parasitics"

# ============================================================================
# Earliest and latest arrival at each output from each clock
# ============================================================================

# Arrivals are read at the port itself, by clock and clock edge, so that an
# exception at the port does not change them. A maximum delay that ignores
# clock latency would report its paths without the tree, and a path between
# the clocks from a later edge of the launching clock.
proc arrivals { port } {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock clock_edge] } continue
        if { $clock_edge ne "^" } {
          error "[get_full_name $port] changes from a falling edge of $clock, which the view has no arc for"
        }
        set start [$path start_path]
        if { [$start pin] ne "NULL" && [[$start pin] is_top_level_port] } {
          error "[get_full_name $port] changes from the input [get_full_name [$start pin]], which the view has no arc for"
        }
        set time [expr { [sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]] }]
        set key [list $clock $edge $side]
        if { ![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key] } {
          dict set found $key $time
        }
      }
      $paths finish
    }
  }
  return $found
}

set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $clock] [get_full_name $source]
  }
}

# The arrivals are taken at the constraints' load, and the model's output
# arcs are moved to them. They come before the model, because writing the
# model leaves the output nets up to 22.5 ps faster at SS on run R. The
# slack reports bring them up to date.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set file [open $figure_file w]
puts $file "port,clock_pin,edge,earliest_ps,latest_ps,load_ff"
set counted 0
foreach port [get_ports *] {
  if { [get_property $port direction] ne "output" } continue
  set name [get_full_name $port]
  set load [expr { [sta::port_ext_pin_cap $port max] * 1e15 }]
  set found [arrivals $port]
  foreach clock [get_clocks *] {
    set clock [get_full_name $clock]
    foreach edge {rise fall} {
      set earliest [expr { [dict exists $found [list $clock $edge min]] ? [dict get $found [list $clock $edge min]] : "" }]
      set latest [expr { [dict exists $found [list $clock $edge max]] ? [dict get $found [list $clock $edge max]] : "" }]
      if { $earliest eq "" && $latest eq "" } continue
      if { $earliest eq "" || $latest eq "" } {
        error "$name changes on $edge from $clock on one side only"
      }
      puts $file [format "%s,%s,%s,%.4f,%.4f,%.4f" $name [dict get $clock_ports $clock] $edge $earliest $latest $load]
      incr counted
    }
  }
}
close $file

report_units
puts "output figures: $counted"
puts "wrote $figure_file"

# ============================================================================
# Timing model
# ============================================================================

# A timing update ahead of write_timing_model adds a constant to each output
# table, which output_arcs.py takes out with the rest of the output error.
set library_name [file rootname [file tail $model_file]]
write_timing_model -library_name $library_name -cell_name freight_lsq $model_file
puts "wrote $model_file"

# ============================================================================
# bank_abstract.tcl - one LEF or Liberty view of the bank
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set database     $::env(BANK_ODB)
set sdc_file     $::env(BANK_SDC)
set view         $::env(BANK_VIEW)
set view_dir     $::env(BANK_VIEW_DIR)
set cell_name    lsq_bank

# Corner Liberty tags
set corner_tags {slow SS fast FF typ TT}
if { $view ne "lef" && ![dict exists $corner_tags $view] } {
  error "bank view $view is none of lef, [dict keys $corner_tags]"
}

# Database
read_db $database
set block [ord::get_db_block]
if { [$block getName] ne $cell_name } {
  error "$database holds [$block getName], not $cell_name"
}

# Abstract LEF
# The writer's cover stops at the outermost shape of the block, which a
# later run of the same outline may move. Each covered layer is therefore
# blocked over the whole outline, so that no top wire comes nearer to the
# bank's edge than the spacing rule to its outline.
if { $view eq "lef" } {
  set lef_file $view_dir/$cell_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.writer
  set dbu [$block getDbUnitsPerMicron]
  set outline [$block getDieArea]
  set outline_rect [format "RECT  %.3f %.3f %.3f %.3f ;" \
    {*}[lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] { expr { $value / double($dbu) } }]]

  set handle [open $lef_file.writer]
  set lines [split [read $handle] \n]
  close $handle
  set section ""
  set layers {}
  set output {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set section obs
    } elseif { $section eq "obs" && [regexp {^\s*END\s*$} $line] } {
      set section ""
    } elseif { $section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      lappend layers $layer
    } elseif { $section eq "obs" && [regexp {^(\s*)RECT\s} $line -> indent] } {
      # one outline rectangle per layer
      if { [lindex $output end] eq "${indent}$outline_rect" } {
        continue
      }
      set line "${indent}$outline_rect"
    }
    lappend output $line
  }
  if { ![llength $layers] } {
    error "$lef_file.writer has no obstruction"
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if { $layer ni $layers } {
      error "$lef_file.writer does not cover $layer"
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $output \n]
  close $handle
  file delete $lef_file.writer
  puts "obstructions over the outline on [llength $layers] layers: [join $layers { }]"
  puts "wrote $lef_file"
  exit
}

# Liberty of the cells in use, one corner only
source $platform_dir/liberty_suppressions.tcl
set tag [dict get $corner_tags $view]
set threshold_flavors {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set macro_masters [$master getName] 1
  } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] } {
    dict set threshold_flavors $flavor 1
  }
}
# Library releases as the platform's configuration lists them
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor [dict keys $threshold_flavors] {
  dict for {group release} $releases {
    set stem $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$release
    set files [glob -nocomplain $stem.lib $stem.lib.gz]
    if { [llength $files] != 1 } {
      error "no single library for $stem"
    }
    read_liberty [lindex $files 0]
  }
}

# SRAM views are typical only, so every corner reads the same file.
foreach macro [dict keys $macro_masters] {
  set macro_lib $platform_dir/lib/NLDM/$macro.lib
  if { [info exists ::env(BANK_MACRO_LIB_DIR)] } {
    set macro_lib $::env(BANK_MACRO_LIB_DIR)/$macro.lib
  }
  read_liberty $macro_lib
}

# Constraints without driving cells or derates
# A driving cell on the clock port would be counted into every arc of the
# model, and the top's SDC derates the bank like any other cell, so the bank
# SDC's set_driving_cell and set_timing_derate commands are dropped here.
set dropped_commands {set_driving_cell set_timing_derate}
foreach command $dropped_commands {
  set ::dropped($command) 0
  rename ::$command ::bank_abstract_$command
  proc ::$command { args } [list incr ::dropped($command)]
}
read_sdc $sdc_file
foreach command $dropped_commands {
  rename ::$command {}
  rename ::bank_abstract_$command ::$command
  puts "dropped $::dropped($command) $command commands"
}

# Parasitics by stage
regexp {^([0-9])_} [file tail $database] -> stage
if { ![info exists stage] } {
  error "[file tail $database] does not start with a flow stage number"
}
set spef [file rootname $database].spef
if { $stage >= 6 && [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal"
}
set_clock_latency -source 0 [all_clocks]
puts "view $view: stage $stage, $clocks clocks, $parasitics parasitics"

# Timing model
write_timing_model -library_name ${cell_name}_$view -cell_name $cell_name \
  $view_dir/${cell_name}_$view.lib

# Slew limit of the input pins
# The model gives the pins no max_transition, so the top's repair and
# sign-off would take any slew into the bank, while the cell behind each pin
# has the kit's limit (release 1.2's top: 617 ps at u_bank3/safe_seq[9]).
# Each input pin gets the default_max_transition of the kit's libraries of
# this corner.
set limit_file [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*] 0]
set handle [open $limit_file rb]
set text [read $handle]
close $handle
if { [string match *.gz $limit_file] } {
  set text [zlib gunzip $text]
}
if { ![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> pin_limit] } {
  error "$limit_file gives no default_max_transition"
}
if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
  error "$limit_file does not count time in ps"
}
set lib_file $view_dir/${cell_name}_$view.lib
set handle [open $lib_file]
set lines [split [read $handle] \n]
close $handle
if { ![regexp {time_unit\s*:\s*"1ps"} [join $lines \n]] } {
  error "$lib_file does not count time in ps"
}
set output {}
set in_pin 0
set limited 0
foreach line $lines {
  lappend output $line
  if { [regexp {^\s*pin\(} $line] } {
    set in_pin 1
  } elseif { $in_pin && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
    lappend output "${indent}max_transition : $pin_limit;"
    incr limited
    set in_pin 0
  } else {
    set in_pin 0
  }
}
if { $limited == 0 } {
  error "$lib_file: no input pin found for the slew limit"
}
set handle [open $lib_file w]
puts -nonewline $handle [join $output \n]
close $handle
puts "slew limit $pin_limit ps on $limited input pins from $limit_file"
puts "wrote $lib_file"

# Mean clock arrival at the registers
# The Liberty model carries only the earliest and the latest clock-tree
# path, so the mean arrival behind the clk pin, which the top's balance
# brings level with its own registers, is written beside the view. A view
# with ideal clocks gets no figure.
set clock_file $view_dir/${cell_name}_${view}_clock.txt
if { $clocks eq "ideal" } {
  set handle [open $clock_file w]
  puts $handle "clk ideal"
  close $handle
  puts "wrote $clock_file"
  exit
}
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells -clock clk] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    lappend arrivals $arrival
  }
}
if { ![llength $arrivals] } {
  error "no register clock pin on clk has an arrival"
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set handle [open $clock_file w]
puts $handle [format "clk registers %d min %.1f mean %.1f max %.1f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
close $handle
puts "wrote $clock_file"

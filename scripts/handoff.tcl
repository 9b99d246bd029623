# ============================================================================
# handoff.tcl - one hand-off view of a final database
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set database     $::env(HANDOFF_ODB)
set cell_name    $::env(HANDOFF_CELL)
set sdc_file     $::env(HANDOFF_SDC)
set view         $::env(HANDOFF_VIEW)
set view_file    $::env(HANDOFF_OUTPUT)

set corner_tags {slow SS typ TT fast FF}

# Database
read_db $database
set block [ord::get_db_block]
if { [$block getName] ne $cell_name } {
  error "$database holds [$block getName], not $cell_name"
}

# Abstract LEF
# The writer's obstructions stop at the outermost shape of each layer and
# leave a strip at the edge open. Each obstruction is widened to the
# outline, so that no wire of the integrating level comes nearer the edge
# than its spacing to the outline.
if { $view eq "lef" } {
  write_abstract_lef -bloat_occupied_layers $view_file.writer
  set dbu [$block getDbUnitsPerMicron]
  set outline [$block getDieArea]
  set outline_rect [format "RECT  %.3f %.3f %.3f %.3f ;" \
    {*}[lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {
      expr { $value / double($dbu) } }]]

  set handle [open $view_file.writer]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set section ""
  set layers {}
  set widened {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set section obs
    } elseif { $section eq "obs" && [regexp {^\s*END\s*$} $line] } {
      set section ""
    } elseif { $section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      lappend layers $layer
    } elseif { $section eq "obs" && [regexp {^(\s*)RECT\s} $line -> indent] } {
      if { [lindex $widened end] eq "$indent$outline_rect" } continue
      set line "$indent$outline_rect"
    }
    lappend widened $line
  }
  if { ![llength $layers] } {
    error "$view_file.writer has no obstruction"
  }
  set handle [open $view_file w]
  puts $handle [join $widened \n]
  close $handle
  file delete $view_file.writer
  puts "obstructions widened to the outline on [join $layers { }]"
  puts "wrote $view_file"
  exit
}

# ============================================================================
# Libraries of the cells in use, one corner only
# ============================================================================

set corner $::env(HANDOFF_CORNER)
if { ![dict exists $corner_tags $corner] } {
  error "corner $corner is none of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
source $platform_dir/liberty_suppressions.tcl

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

# A hardened block comes from its own hand-off views. The SRAM views are
# typical only, so every corner reads the same file.
foreach macro [dict keys $macro_masters] {
  set variable HANDOFF_LIB_$macro
  if { [info exists ::env($variable)] } {
    set macro_lib $::env($variable)
  } else {
    set macro_lib $platform_dir/lib/NLDM/$macro.lib
  }
  if { ![file exists $macro_lib] } {
    error "no Liberty view $macro_lib for $macro"
  }
  read_liberty $macro_lib
}

# ============================================================================
# Constraints of one mode
# ============================================================================

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)

# The SDC file of a mode is written as sign-off reads it, with the tree
# built. The timing model takes the SDC without driving cells or derates,
# because a driving cell on the clock port would be counted into every arc
# and the integrating level derates the model like any other cell.
if { $view eq "sdc" } {
  set ::clock_tree_built 1
  set dropped_commands {}
} else {
  set dropped_commands {set_driving_cell set_timing_derate}
}
foreach command $dropped_commands {
  set ::dropped($command) 0
  rename ::$command ::handoff_$command
  proc ::$command { args } [list incr ::dropped($command)]
}

# Parasitics before the SDC, so that the mean clock arrival is read on them
set spef [file rootname $database].spef
if { ![file exists $spef] } {
  error "no SPEF $spef beside the database"
}
read_spef $spef
read_sdc $sdc_file
foreach command $dropped_commands {
  rename ::$command {}
  rename ::handoff_$command ::$command
  puts "dropped $::dropped($command) $command commands"
}

if { $view eq "sdc" } {
  write_sdc -no_timestamp -digits 4 $view_file
  puts "wrote $view_file"
  exit
}

# ============================================================================
# Timing model
# ============================================================================

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "view $view: mode $::SIGNOFF_MODE, corner $corner, propagated clocks, extracted parasitics"

set library_name [file rootname [file tail $view_file]]
write_timing_model -library_name $library_name -cell_name $cell_name $view_file
puts "wrote $view_file"


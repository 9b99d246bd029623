# ============================================================================
# eco_slew.tcl - larger drivers for slew left after the bank's ECO
# ============================================================================
#
# A driver that is SLVT already has no threshold twin for the slew swaps
# of the last ECO pass (release 1.2: AND2x2_ASAP7_75t_SL _40704_ driving 15
# loads over a 30 um box at 325 ps). Each such driver takes the next size
# that brings its loads under the margin, grown into the filler and decap
# cells beside it, so that no other cell moves. Its nets get fresh guides,
# and the flow's own steps then route the block whole again.
#
# On release 1.2's bank it takes the driver to AND2x4 (260.2 ps at the
# slowest load on the flow's extraction).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(LSQ_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LSQ_ECO_SPEF)
}
set ::clock_tree_built 1
set ::env(LSQ_SDC_MODE) flow
read_sdc $::env(LSQ_SDC_FILE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin $::env(LSQ_ECO_SLEW_TARGET)

# Pins over the limit
proc slew_pins {} {
  set report $::env(OBJECTS_DIR)/eco_slew_left.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set pins [lsort -unique [regexp -all -line -inline {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} [read $handle]]]
  close $handle
  return $pins
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]]}]
}

# Fill and decap cells in the row of inst that the box x0 to x1 overlaps,
# or "" if a cell of logic is in the way
proc fill_in_the_way {block inst x0 x1} {
  set box [$inst getBBox]
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set bbox [$other getBBox]
    if {[$bbox yMin] >= [$box yMax] || [$bbox yMax] <= [$box yMin]
        || [$bbox xMin] >= $x1 || [$bbox xMax] <= $x0} {
      continue
    }
    if {![is_fill $other]} {
      return ""
    }
    lappend found $other
  }
  return [list ok $found]
}

set drivers {}
foreach name [slew_pins] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
puts "ECO: [dict size $drivers] drivers of nets over the slew limit"

set resized {}
foreach name [dict keys $drivers] {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  set net    [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  set before [worst_load_slew $net]
  if {![regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive suffix flavor]} {
    error "no larger size for $name ($master)"
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*${suffix}_$flavor] {
    if {[regexp "^${base}x(\[0-9\]+)${suffix}_$flavor\$" [get_name $cell] -> other] && $other > $drive} {
      lappend sizes $other
    }
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set done 0
  foreach size [lsort -integer -unique $sizes] {
    set candidate ${base}x${size}${suffix}_$flavor
    set new_master [[ord::get_db] findMaster $candidate]
    set grow [expr {[$new_master getWidth] - $width}]
    set way [fill_in_the_way $block $inst [expr {$x + $width}] [expr {$x + $width + $grow}]]
    if {$way eq ""} {
      puts "ECO: $name: no room for $candidate beside it"
      continue
    }
    replace_cell [get_cells $name] $candidate
    set after [worst_load_slew $net]
    if {$after > $margin} {
      puts [format "ECO: %s: %s leaves %.1f ps" $name $candidate $after]
      replace_cell [get_cells $name] $master
      continue
    }
    foreach fill [lindex $way 1] {
      odb::dbInst_destroy $fill
    }
    $inst setLocation $x $y
    puts [format "ECO: %s from %s to %s, slowest load %.1f to %.1f ps" $name $master $candidate \
      $before $after]
    lappend resized $inst
    set done 1
    break
  }
  if {!$done} {
    error "no size of $master mends the slew at $name"
  }
}

check_placement -verbose

# Guides for the nets of the resized drivers and of the cells within 0.5 um
# of them. The block is then routed whole again from its guides, as in the
# ECO before it: a detailed route beside the kept wiring rewrote the clock
# spine's wires (clock_trunk_0 to 2) and left 28 markers on them.
source $::env(LSQ_ECO_LOCAL_ROUTE)
set nets [eco_nets_near_insts $block $resized 0.5]
puts "ECO: [dict size $nets] nets with new guides"
if {[dict size $nets]} {
  eco_unroute_nets $block $nets
}
remove_fillers

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
exit

# ============================================================================
# hold_buffers.tcl - hold and repair buffer census of a database
# ============================================================================

# Run in openroad with the database in HOLD_BUFFERS_ODB:
#   HOLD_BUFFERS_ODB=.../6_final.odb openroad -no_init -exit scripts/hold_buffers.tcl
# HOLD_BUFFERS_EXPECT lists the classes that must hold at least one cell
# (default: scan macro functional repair).

if {![info exists ::env(HOLD_BUFFERS_ODB)] || ![file exists $::env(HOLD_BUFFERS_ODB)]} {
  error "HOLD_BUFFERS_ODB does not name a database"
}
read_db $::env(HOLD_BUFFERS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set expected {scan macro functional repair}
if {[info exists ::env(HOLD_BUFFERS_EXPECT)]} {
  set expected $::env(HOLD_BUFFERS_EXPECT)
}

# ============================================================================
# Names the flow gives
# ============================================================================

# Hold repair names its cells holdN, and the post-route ECO's delay cells
# are hold_delay_N; delay cells on short branches are lsq_hold_branch_N.
# Repair of slew, capacitance and setup uses the other
# resizer prefixes, and the ECO's slew splits are slew_split_N.
set hold_pattern   {^(hold(_delay_)?|lsq_hold_branch_)[0-9]+$}
set repair_pattern {^(place|rebuffer|wire|split|load_slew|clone|gain|fanout|max_cap|max_length|slew_split_)[0-9]*$}
set buffer_masters {^(BUF|HB|INV|CKINV)}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

# ============================================================================
# Hold buffers and the pins their chains end at
# ============================================================================

set hold_cells {}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $hold_pattern $name]} {
    if {![regexp $buffer_masters [[$inst getMaster] getName]]} {
      error "$name has the master [[$inst getMaster] getName], which is no buffer or delay cell"
    }
    dict set hold_cells $name $inst
  } elseif {[regexp $repair_pattern $name]} {
    lappend repair_cells $inst
  }
}

# Sinks of a chain: the loads of its last stage, walked forward through
# further hold buffers.
proc chain_sinks {inst} {
  upvar hold_cells hold_cells
  set sinks {}
  set waiting [list $inst]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    if {[dict exists $seen [$current getName]]} {
      error "hold buffers loop through [$current getName]"
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[dict exists $hold_cells [$load_inst getName]]} {
          lappend waiting $load_inst
        } else {
          lappend sinks [list pin $load]
        }
      }
    }
  }
  return $sinks
}

proc sink_class {sink} {
  lassign $sink kind object
  if {$kind eq "port"} {
    return functional
  }
  set master [[$object getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[[$object getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
    return scan
  }
  return functional
}

# A chain that ends at a scan input or a register file pin takes that class,
# even where its stages also feed functional loads. A chain that reaches
# both kinds can't be told apart.
set counts [dict create scan 0 macro 0 functional 0]
set shared [dict create scan 0 macro 0 functional 0]
set areas  [dict create scan 0.0 macro 0.0 functional 0.0]
set unclassified {}
dict for {name inst} $hold_cells {
  set sinks [chain_sinks $inst]
  if {![llength $sinks]} {
    lappend unclassified "$name drives no load"
    continue
  }
  set classes [lsort -unique [lmap sink $sinks {sink_class $sink}]]
  set special [lsearch -all -inline -not $classes functional]
  if {[llength $special] > 1} {
    lappend unclassified "$name ends at both scan and register file pins"
    continue
  }
  set class [expr {[llength $special] ? [lindex $special 0] : "functional"}]
  if {[llength $classes] > 1} {
    dict incr shared $class
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [area_of $inst]}]
}

# ============================================================================
# Areas
# ============================================================================

set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [area_of $inst]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]

set repair_area 0.0
foreach inst $repair_cells {
  set repair_area [expr {$repair_area + [area_of $inst]}]
}
set hold_area [expr {[dict get $areas scan] + [dict get $areas macro] + [dict get $areas functional]}]
set hold_count [dict size $hold_cells]

# ============================================================================
# Table
# ============================================================================

set scale [expr {1.0 / ($dbu * $dbu)}]
puts "hold and repair buffers of $::env(HOLD_BUFFERS_ODB)"
puts ""
puts [format "  %-36s %7s %7s %10s" "class" "cells" "shared" "area um2"]
puts [format "  %-36s %7s %7s %10s" [string repeat - 36] ------- ------- ----------]
foreach {class label} {scan "hold, scan link (ends at SI)" macro "hold, register file input" functional "hold, functional path"} {
  puts [format "  %-36s %7d %7d %10.2f" $label [dict get $counts $class] [dict get $shared $class] \
    [expr {[dict get $areas $class] * $scale}]]
}
puts [format "  %-36s %7d %7s %10.2f" "hold, all" $hold_count "" [expr {$hold_area * $scale}]]
puts [format "  %-36s %7d %7s %10.2f" "repair (slew, capacitance, setup)" [llength $repair_cells] "" [expr {$repair_area * $scale}]]
puts ""
puts "  shared: chains whose stages also feed functional loads"
puts ""
puts [format "  %-36s %10.2f um2" "core area" [expr {$core_area * $scale}]]
puts [format "  %-36s %10.2f um2" "cells and macros, fill excluded" [expr {$placed_area * $scale}]]
puts [format "  %-36s %9.2f %%" "utilization" [expr {100.0 * $placed_area / $core_area}]]
puts [format "  %-36s %9.2f %%" "utilization without hold buffers" [expr {100.0 * ($placed_area - $hold_area) / $core_area}]]
puts [format "  %-36s %9.2f %%" "utilization without hold or repair" [expr {100.0 * ($placed_area - $hold_area - $repair_area) / $core_area}]]

# ============================================================================
# Verdict
# ============================================================================

set failures $unclassified
foreach class $expected {
  if {$class eq "repair"} {
    set found [llength $repair_cells]
  } elseif {[dict exists $counts $class]} {
    set found [dict get $counts $class]
  } else {
    error "unknown class $class in HOLD_BUFFERS_EXPECT"
  }
  if {$found == 0} {
    lappend failures "no $class buffer found"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: $hold_count hold buffers classified"

# ============================================================================
# flow_ci_checks.tcl - CI gate on a placed partition
# ============================================================================
# Run through ORFS (make run RUN_SCRIPT=...), which supplies the views and
# the results folder. LSQ_CHECK_ODB and LSQ_CHECK_SDC name the database and
# the constraints, LSQ_CHECK_MODES the modes to read them in.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach name {LSQ_CHECK_ODB LSQ_CHECK_SDC LSQ_CHECK_MODES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(LSQ_CHECK_ODB) $::env(LSQ_CHECK_SDC)] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

read_db $::env(LSQ_CHECK_ODB)
set block [ord::get_db_block]

# ============================================================================
# Constraints in every mode
# ============================================================================

# Each mode is read in an OpenROAD session of its own. Its log must hold no
# warning or error of the timer (an object not found, a command given
# nothing), and check_setup must find no unconstrained endpoint, unclocked
# register, loop or clock clash. The resets have no input delay on purpose,
# so missing input delays are not counted. In shift, OpenSTA passes no clock
# through a clock gate whose test enable is held high, so the registers
# behind the gates read as unclocked: that mode is held to its constraints
# alone and its endpoints are left to sign-off.
set work_dir [file join $::env(OBJECTS_DIR) ci_checks]
file mkdir $work_dir

foreach mode $::env(LSQ_CHECK_MODES) {
  set script [file join $work_dir sdc_$mode.tcl]
  set log    [file join $work_dir sdc_$mode.log]
  set setup  [file join $work_dir setup_$mode.txt]
  file delete -force $log $setup

  set handle [open $script w]
  puts $handle "source \$::env(SCRIPTS_DIR)/util.tcl"
  puts $handle "source \$::env(SCRIPTS_DIR)/read_liberty.tcl"
  puts $handle "read_db [list $::env(LSQ_CHECK_ODB)]"
  puts $handle "set ::env(LSQ_SDC_MODE) $mode"
  puts $handle "puts {CHECK SDC BEGIN}"
  puts $handle "read_sdc [list $::env(LSQ_CHECK_SDC)]"
  if {$mode ne "shift"} {
    puts $handle "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > [list $setup]"
  }
  puts $handle "puts {CHECK DONE}"
  close $handle

  catch {exec openroad -no_init -no_splash -exit -threads 1 -log $log $script >@ stdout 2>@ stderr}
  if {![file readable $log]} {
    fail "mode $mode: the session wrote no log"
    continue
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![string match "*CHECK DONE*" $text]} {
    fail "mode $mode: the session did not finish, see $log"
    continue
  }
  set reading 0
  foreach line [split $text \n] {
    if {$line eq "CHECK SDC BEGIN"} {
      set reading 1
    }
    if {$reading && [regexp {^(\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|Warning:|Error:)} $line]} {
      fail "mode $mode: $line"
    }
  }
  if {$mode ne "shift"} {
    if {![file readable $setup]} {
      fail "mode $mode: check_setup wrote no report"
      continue
    }
    set handle [open $setup]
    set report [string trim [read $handle]]
    close $handle
    set shown 0
    foreach line [split $report \n] {
      if {$line eq ""} {
        continue
      }
      if {$shown < 20} {
        fail "mode $mode: check_setup: [string trim $line]"
      }
      incr shown
    }
    if {$shown >= 20} {
      fail "mode $mode: check_setup printed $shown lines in all, see $setup"
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro in the design"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient]; its M4 pins need R0 or MY"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin is on a supply net of its kind, every supply net has a
# grid and a pin, and the grid passes its connectivity check with the macros
# on it. Standard cells join the rails only once legalized, so the grid is
# checked on a copy with the cells taken out.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected >= 20} {
  fail "$unconnected supply pins in all are not on a supply net"
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_nets [$net getName]
  if {![llength [$net getBTerms]]} {
    fail "supply net [$net getName] has no pin"
  }
  if {![llength [$net getSWires]]} {
    fail "supply net [$net getName] has no grid"
  }
}
if {[llength $supply_nets] < 2} {
  fail "found supply nets {$supply_nets}, expected a power and a ground net"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
foreach name $supply_nets {
  if {[catch {check_power_grid -net $name} message]} {
    fail "supply net $name: check_power_grid: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CI CHECKS FAIL: $failures failures"
  exit 1
}
puts "CI CHECKS PASS"

# ============================================================================
# clock_level.tcl - pads and sizes that level clock gates and leaves
# ============================================================================
# The caller sets ::clock_pad_master and ::clock_pad_count. Arrivals come
# from clock_sink_arrivals (clock_taps.tcl) below the stop nets.

# Placement estimate, calibrated where the level defines one
proc estimate_clock {} {
  if {[llength [info procs ::estimate_clock_parasitics]]} {
    estimate_clock_parasitics
  } else {
    estimate_parasitics -placement
  }
}

# A gate or leaf whose registers arrive more than 10 ps after the target
# takes the stronger master, which drives its wire faster.
proc speed_late_sinks {target stops} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set swapped 0
  dict for {name entry} [clock_sink_arrivals $stops] {
    lassign $entry tap arrival
    set inst [$block findInst $name]
    set master [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? $gate_master : $leaf_master}]
    if {$arrival - $target > 10.0 && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts [format "late gates and leaves: %d swapped to a stronger master" $swapped]
}

# Pads directly in front of each gate and leaf bring its registers to the
# target. A pad's delay depends on the gate behind it (a BUFx2 gave 22 ps
# into an ICGx5 and 44 ps into an ICGx8DC), so each round corrects the
# count with the delay that the sink's own pads gave in the round before.
proc sink_clock_input {inst} {
  return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc add_sink_pads {inst count} {
  set block [ord::get_db_block]
  set input [sink_clock_input $inst]
  set trunk [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::clock_pad_count]
    set pad [odb::dbInst_create $block $::clock_pad_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $trunk
    [$pad findITerm Y] connect $net
    $input connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set trunk $net
  }
}

proc remove_sink_pads {inst count} {
  set input [sink_clock_input $inst]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq "" || ![regexp {^clock_delay_} [$pad getName]]} {
      return
    }
    set trunk [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    $input disconnect
    odb::dbNet_destroy $net
    $input connect $trunk
  }
}

# Pads added or removed in front of one sink, per pad's delay apart, once
# it is more than the threshold from the target. Returns the change.
proc pad_toward {inst arrival target count per threshold} {
  set step 0
  if {$target - $arrival > $threshold} {
    set step [expr {round(($target - $arrival) / $per)}]
  } elseif {$arrival - $target > $threshold && $count > 0} {
    set step [expr {-min($count, round(($arrival - $target) / $per))}]
  }
  if {$step > 0} {
    add_sink_pads $inst $step
  } elseif {$step < 0} {
    remove_sink_pads $inst [expr {-$step}]
  }
  return $step
}

proc level_sinks {target rounds stops} {
  set block [ord::get_db_block]
  set threshold 8.0
  set pads {}
  set before {}
  set added {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_clock
    set changed 0
    dict for {name entry} [clock_sink_arrivals $stops] {
      lassign $entry tap arrival
      set inst [$block findInst $name]
      set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
      set per 22.0
      if {[dict exists $added $name] && [dict get $added $name] != 0} {
        set per [expr {max(8.0, ($arrival - [dict get $before $name]) / [dict get $added $name])}]
      } elseif {[$inst getMaster] eq [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]} {
        set per 40.0
      }
      set step [pad_toward $inst $arrival $target $count $per $threshold]
      dict set before $name $arrival
      dict set added $name $step
      if {$step != 0} {
        dict set pads $name [expr {$count + $step}]
        incr changed
      }
    }
    puts [format "levelling round %d: %d gates and leaves changed" $round $changed]
  }
}

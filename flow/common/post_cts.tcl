# ============================================================================
# post_cts.tcl - SRAM clock pins on the tree, port budgets, then repair
# ============================================================================

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins back on the register tree
# ----------------------------------------------------------------------------
# Each macro taken off in pre_cts.tcl gets a buffer of its own, fed from
# the tree net below its own clock net whose driver is nearest to it. Clock
# gates end the search, so a macro never moves behind one.
proc lsq_root_net { net } {
  set seen {}
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]] } {
      return $net
    }
    dict set seen [$inst getName] 1
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" } {
      return $net
    }
    set net $input
  }
}

proc lsq_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

if { [info exists ::lsq_sram_clock_pins] && [llength $::lsq_sram_clock_pins] } {
  set leaves [lsq_tree_nets]
  set leaf_roots [lmap net $leaves { [lsq_root_net $net] getName }]
  set dbu [$block getDbUnitsPerMicron]

  # Pins of one macro on one clock net share a buffer.
  set groups {}
  foreach entry $::lsq_sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend groups [list $inst_name $net_name] $pin_name
  }

  dict for {key pin_names} $groups {
    lassign $key inst_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm [lindex $pin_names 0]]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Nearest tree buffer under the macro's own clock net
    set best NULL
    set best_distance 0
    foreach net $leaves root $leaf_roots {
      if { $root ne $net_name } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr { abs($driver_x - $pin_x) + abs($driver_y - $pin_y) }]
        if { $best eq "NULL" || $distance < $best_distance } {
          set best $driver
          set best_distance $distance
        }
      }
    }
    if { $best eq "NULL" } {
      error "no leaf of $net_name for $inst_name"
    }

    # A buffer of the same size, fed from that buffer's input net, puts the
    # macro level with the buffer's own loads without adding to them.
    set leaf_buffer [$best getInst]
    set parent NULL
    foreach input [$leaf_buffer getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set parent [$input getNet]
      }
    }
    set master [$leaf_buffer getMaster]
    set name   [string map {/ _ . _ [ _ ] _} $inst_name]
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$name]
    set net    [odb::dbNet_create $block sram_clknet_$name]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if { [$term isInputSignal] } {
        $term connect $parent
      } elseif { [$term isOutputSignal] } {
        $term connect $net
      }
    }
    set offset [expr { $pin_x < [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2 ? -4 * $dbu : 4 * $dbu }]
    $buffer setLocation [expr { $pin_x + $offset }] $pin_y
    $buffer setPlacementStatus PLACED
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    puts [format "SRAM clock %s {%s} on %s from %s, leaf %.1f um away" $inst_name $pin_names \
      [$buffer getName] [$parent getName] [expr { $best_distance / double($dbu) }]]
  }
  detailed_placement
}

# Gated macro clocks
# A macro behind its own clock gate gets the gate fed from the input net of
# the nearest leaf buffer, so the gate stands in for that buffer and the
# macro clock arrives about level with the leaf's registers.
# LSQ_MACRO_CLOCK_LEVELS above 1 feeds it that many tree levels higher, for
# a level whose macro clocks would otherwise be its latest sinks. The gate moves
# beside the macro's clock pin, where its short output net stays within the
# clock-pin slew limit.
if { [info exists ::lsq_sram_clock_gates] && [llength $::lsq_sram_clock_gates] } {
  set macro_clock_levels [expr { [info exists ::env(LSQ_MACRO_CLOCK_LEVELS)] ? $::env(LSQ_MACRO_CLOCK_LEVELS) : 1 }]
  set leaves [lsq_tree_nets]
  set leaf_roots [lmap net $leaves { [lsq_root_net $net] getName }]
  set dbu [$block getDbUnitsPerMicron]

  foreach entry $::lsq_sram_clock_gates {
    lassign $entry gate_name inst_name pin_name net_name
    set gate  [$block findInst $gate_name]
    set inst  [$block findInst $inst_name]
    lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y

    set best NULL
    set best_distance 0
    foreach net $leaves root $leaf_roots {
      if { $root ne $net_name } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr { abs($driver_x - $pin_x) + abs($driver_y - $pin_y) }]
        if { $best eq "NULL" || $distance < $best_distance } {
          set best $driver
          set best_distance $distance
        }
      }
    }
    if { $best eq "NULL" } {
      error "no leaf of $net_name for $gate_name"
    }

    set parent NULL
    foreach input [[$best getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set parent [$input getNet]
      }
    }

    # Further tree levels up, where the level asks for an earlier macro clock
    for { set level 1 } { $level < $macro_clock_levels && [$parent getName] ne $net_name } { incr level } {
      set driver NULL
      foreach iterm [$parent getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      foreach input [[$driver getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          set parent [$input getNet]
        }
      }
    }
    [$gate findITerm CLK] connect $parent
    set offset [expr { $pin_x < [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2 ? -4 * $dbu : 4 * $dbu }]
    $gate setLocation [expr { $pin_x + $offset }] $pin_y
    $gate setPlacementStatus PLACED
    puts [format "SRAM clock gate %s for %s/%s on %s, %d levels above a leaf %.1f um away" $gate_name $inst_name \
      $pin_name [$parent getName] $level [expr { $best_distance / double($dbu) }]]
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
if { [info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" } {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree, then repair
# ----------------------------------------------------------------------------
# The SDC measures the port budgets from the mean arrival at the registers,
# which exists only once the tree is built, so it is read again here before
# the flow repairs setup and hold. LSQ_SDC_FILE carries its path, because
# the flow unsets SDC_FILE after synthesis.
set ::clock_tree_built 1
read_sdc $::env(LSQ_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# The platform bars every xp cell, the hold buffers among them, which left
# hold repair at the input ports looping on BUFx2 chains. They are freed for
# this repair only.
unset_dont_use [get_lib_cells HB*xp*]

source [file join [file dirname [info script]] setup_repair.tcl]
lsq_repair_setup

# A hold miss that setup leaves no room to fix (an SRAM read address, say)
# kept repair inserting and removing buffers for passes on end, while the
# first pass fixed all the others. Two passes are allowed, and no path is
# lengthened below the setup margin. Misses left behind are mended on their
# short branches.
set hold_setup_margin [expr { [info exists ::env(LSQ_HOLD_SETUP_MARGIN)] ? $::env(LSQ_HOLD_SETUP_MARGIN) : 20 }]
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 2 -verbose
source [file join [file dirname [info script]] hold_branches.tcl]
lsq_repair_hold_branches -setup_margin $hold_setup_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

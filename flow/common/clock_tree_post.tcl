# ============================================================================
# clock_tree_post.tcl - SRAM clocks onto the built register tree
# ============================================================================

# Each SRAM clock pin that a trunk has not claimed gets a buffer of its own
# beside it, driven from the input net of the nearest leaf buffer that no
# clock gate feeds. The buffer matches the leaf's, so the SRAM is clocked
# with the registers around it, and its 25 fF pins stay off the leaf nets
# of those registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::lsq_sram_clock_pins]} {
  error "the SRAM clock pins were not taken off before the tree (clock_tree_pre.tcl)"
}

# ============================================================================
# Leaf buffers of the free-running tree
# ============================================================================

# A leaf drives register clock pins and no clock gate. Its chain of buffers must lead back to
# the net that the SRAM pins came from, with no clock gate on the way.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set drives_registers 0
  set drives_gates 0
  foreach load [[$output getNet] getITerms] {
    set load_master [[$load getInst] getMaster]
    if {[regexp {^ICG} [$load_master getName]]} {
      set drives_gates 1
    } elseif {[$load_master isSequential] && [[$load getMTerm] getSigType] eq "CLOCK"} {
      set drives_registers 1
    }
  }
  if {!$drives_registers || $drives_gates} {
    continue
  }

  set net [$input getNet]
  set root ""
  while {$root eq ""} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set root [$net getName]
    } elseif {[regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set root "-"
    }
  }
  lappend leaves [list $inst $root]
}

# ============================================================================
# One buffer for each SRAM clock pin
# ============================================================================

set index 0
foreach pin $::lsq_sram_clock_pins {
  lassign $pin inst_name mterm_name net_name
  set sram [$block findInst $inst_name]
  set sram_pin [$sram findITerm $mterm_name]
  set box [$sram_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest leaf on the same root
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_inst root
    if {$root ne $net_name} {
      continue
    }
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $net_name for $inst_name/$mterm_name"
  }

  # Buffer beside the pins, legalized by the detailed placement that follows.
  # A leaf further than 50 um away puts the buffer halfway, which keeps the
  # slew at both ends of the long wire down.
  lassign [$best getLocation] leaf_x leaf_y
  if {$best_distance > 50 * $dbu} {
    set x [expr {($x + $leaf_x) / 2}]
    set y [expr {($y + $leaf_y) / 2}]
  }
  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts [format "%s/%s: %s from the input of %s (%.1f um away)" $inst_name $mterm_name $name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# A level with its own trunk balances the trunk's taps on the finished tree.
if {[llength [info procs ::balance_clock_taps]]} {
  balance_clock_taps
}

# Port budgets and repair on the finished tree. Every SRAM pin is on the
# tree by now, so post_cts.tcl finds none left to place. A level that holds
# cells in place (lsq_hold_clamps) releases them for the repair's
# legalization.
set ::lsq_sram_clock_pins {}
if {[llength [info procs ::lsq_hold_clamps]]} {
  lsq_hold_clamps PLACED
}
source [file join [file dirname [info script]] post_cts.tcl]
if {[llength [info procs ::lsq_hold_clamps]]} {
  lsq_hold_clamps FIRM
}

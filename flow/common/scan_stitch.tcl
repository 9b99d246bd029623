# ============================================================================
# scan_stitch.tcl - scan chains stitched by location
# ============================================================================

# SCAN_CHAINS lists {index clock} pairs. Each chain holds scan flops of one
# clock only, so no chain needs a lockup latch. Chains of one clock split its
# flops into slices from west to east, and each chain snakes up and down an
# even number of columns of its slice, so that it starts and ends near the
# scan pins on the south edge.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Clock port behind a register, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 940 "scan_stitch: [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend flops_by_clock $clock $inst
}

set chains_by_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain index clock
  dict lappend chains_by_clock $clock $index
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 941 "scan_stitch: no chain for the scan flops on $clock"
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of each chain
set chain_order [dict create]
dict for {clock indices} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 942 "scan_stitch: chains [join $indices ,] have no scan flop on $clock"
  }
  set located {}
  foreach inst [dict get $flops_by_clock $clock] {
    lappend located [list $inst {*}[scan_center $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set count   [llength $located]
  set slices  [llength $indices]

  for {set slice 0} {$slice < $slices} {incr slice} {
    set first  [expr {$slice * $count / $slices}]
    set last   [expr {($slice + 1) * $count / $slices - 1}]
    set flops  [lrange $located $first $last]
    set west   [lindex $flops 0 1]
    set east   [lindex $flops end 1]
    set width  [expr {max(1, $east - $west + 1)}]
    set columns [expr {2 * max(1, round(double($width) / $dbu / 20.0))}]

    set keyed {}
    foreach entry $flops {
      lassign $entry inst x y
      set column [expr {min($columns - 1, ($x - $west) * $columns / $width)}]
      set height [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $inst $column $height]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    dict set chain_order [lindex $indices $slice] [lmap entry $keyed {lindex $entry 0}]
  }
}

# Stitch
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set buffer_input  A
set buffer_output Y

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {index flops} [lsort -stride 2 -integer -index 0 $chain_order] {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 943 "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set previous [$scan_in getNet]
  foreach inst $flops {
    set scan_data [$inst findITerm SI]
    if {[$scan_data getNet] ne "NULL"} {
      utl::error FLW 944 "scan_stitch: [$inst getName]/SI is already connected"
    }
    $scan_data connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # The RTL ties each scan output low. Synthesis drives such a port from a
  # tie, alone or through a buffer, and the chain's last stage takes its place.
  set out_net [$scan_out getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set last [lindex $flops end]
  set source $driver
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set source "NULL"
    foreach iterm [[[[$driver getInst] findITerm $buffer_input] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
  }
  if {$source ne "NULL" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
    utl::error FLW 946 "scan_stitch: scan_out\[$index\] is driven by logic, not a tie"
  }
  if {$driver ne "NULL" && $driver ne $source} {
    set buffer [$driver getInst]
    [$buffer findITerm $buffer_input] disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm $buffer_output] connect $out_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm $buffer_input] connect $previous

  puts $report "chain $index [llength $flops] [[lindex $flops 0] getName] [$last getName]"
  utl::info FLW 945 "scan_stitch: chain $index has [llength $flops] flops"
}
close $report

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
      break
    }
  }
}

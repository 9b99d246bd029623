# ============================================================================
# scan_reorder.tcl - scan chains regrouped by clock leaf after the tree
# ============================================================================

# Chains are stitched by location before the tree exists, so neighbours in
# a chain often hang on different leaves, and every such link needs hold
# buffers for the skew between them. Once the tree is built, each chain is
# reordered within a window of its old order so that neighbours share a
# leaf where they can. Regrouping whole leaves instead took the scan wiring
# from 25.7 to 64.1 mm, which global routing could not fit; a window of 400
# flops kept it at 26.3 mm with 1,379 of 5,570 links between leaves left,
# on the first full pass's tree. The first and last flop of each chain stay
# in place, so the scan ports' nets are not touched.

proc lsq_scan_driver { iterm } {
  # Scan flop or scan port behind a scan input, through buffers and delay
  # cells
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc lsq_scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]

# Chains from the scan connections
set next  [dict create]
set heads {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set driver [lsq_scan_driver [$inst findITerm SI]]
  if {$driver eq "port"} {
    lappend heads $inst
  } elseif {$driver eq ""} {
    utl::error FLW 950 "scan_reorder: the scan input of [$inst getName] comes from neither a scan flop nor a port"
  } else {
    if {[dict exists $next [$driver getName]]} {
      utl::error FLW 951 "scan_reorder: [$driver getName] feeds two scan inputs"
    }
    dict set next [$driver getName] $inst
  }
}

set linked  0
set removed 0
set before  0
set after   0
foreach head $heads {
  set chain [list $head]
  set current $head
  while {[dict exists $next [$current getName]]} {
    set current [dict get $next [$current getName]]
    lappend chain $current
    if {[llength $chain] > [llength $flops]} {
      utl::error FLW 952 "scan_reorder: the chain from [$head getName] loops"
    }
  }
  incr linked [llength $chain]
  if {[llength $chain] < 4} {
    continue
  }

  # Each next flop comes from a window of the next flops in the old order:
  # the nearest one on the current leaf if the window holds one, else the
  # nearest one.
  set window 400
  set order [list [lindex $chain 0]]
  set left {}
  foreach inst [lrange $chain 1 end-1] {
    lappend left [list $inst {*}[lsq_scan_location $inst] [[[$inst findITerm CLK] getNet] getName]]
  }
  lassign [lsq_scan_location [lindex $chain 0]] here_x here_y
  set here_leaf [[[[lindex $chain 0] findITerm CLK] getNet] getName]
  while {[llength $left]} {
    set best -1
    set best_distance -1
    set best_same 0
    set position 0
    foreach candidate [lrange $left 0 [expr {$window - 1}]] {
      lassign $candidate inst x y leaf
      set same [expr {$leaf eq $here_leaf}]
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best < 0 || ($same && !$best_same) || ($same == $best_same && $distance < $best_distance)} {
        set best $position
        set best_distance $distance
        set best_same $same
      }
      incr position
    }
    lassign [lindex $left $best] inst here_x here_y here_leaf
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  lappend order [lindex $chain end]

  # Links between leaves, before and after
  for {set position 1} {$position < [llength $chain]} {incr position} {
    foreach list_name {chain order} counter {before after} {
      set list [set $list_name]
      set previous [[[lindex $list [expr {$position - 1}]] findITerm CLK] getNet]
      set current  [[[lindex $list $position] findITerm CLK] getNet]
      if {$previous ne $current} {
        incr $counter
      }
    }
  }

  # Restitch from each flop's QN straight to the next scan input
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] disconnect
  }
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [[lindex $order [expr {$position - 1}]] findITerm QN]
    [[lindex $order $position] findITerm SI] connect [$previous getNet]
  }
}
if {$linked != [llength $flops]} {
  utl::error FLW 953 "scan_reorder: [llength $flops] scan flops, but the chains hold $linked"
}

# Buffers left without loads by the old links
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}

# Scan wire length, from each scan input to its driver
set length 0
set dbu [$block getDbUnitsPerMicron]
foreach inst $flops {
  set input [$inst findITerm SI]
  foreach candidate [[$input getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      lassign [$input getAvgXY] found input_x input_y
      lassign [$candidate getAvgXY] found driver_x driver_y
      set length [expr {$length + abs($input_x - $driver_x) + abs($input_y - $driver_y)}]
    }
  }
}
utl::info FLW 955 [format "scan_reorder: %.0f um of scan links" [expr {double($length) / $dbu}]]

utl::info FLW 954 "scan_reorder: [llength $heads] chains, links between leaves $before before and $after after, $removed buffers removed"

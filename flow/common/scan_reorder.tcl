# ============================================================================
# scan_reorder.tcl - scan chains regrouped by clock leaf after the tree
# ============================================================================

# Chains are stitched by location before the tree exists, so neighbours in
# a chain often hang on different leaves, and every such link needs hold
# buffers for the skew between them. Once the tree is built, the flops of
# each chain are regrouped by their leaf net: the leaves follow each other
# in the order of their flops' mean position in the old chain, and the flops
# of one leaf keep their old order. The first and last flop of each chain
# stay in place, so the scan ports' nets are not touched.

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

  # Leaves in the order of their flops' mean position
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  set members [dict create]
  set index 0
  foreach inst [lrange $chain 1 end-1] {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set leaves {}
  dict for {leaf entries} $members {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend leaves [list $leaf [expr {double($sum) / [llength $entries]}]]
  }
  set order [list $first]
  foreach leaf [lsort -real -index 1 $leaves] {
    foreach entry [dict get $members [lindex $leaf 0]] {
      lappend order [lindex $entry 1]
    }
  }
  lappend order $last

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

utl::info FLW 954 "scan_reorder: [llength $heads] chains, links between leaves $before before and $after after, $removed buffers removed"

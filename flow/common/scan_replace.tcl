# ============================================================================
# scan_replace.tcl - swap plain flops for scan flops
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold voltage. SDFH has only QN,
# like the flop it replaces, so the logic is unchanged and the chains invert
# at every stage. The masters differ in pin count, so each flop is rebuilt
# under its own name rather than swapped in place.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_replace: port scan_en drives no net"
}

set scan_exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set scan_exclude $::env(SCAN_EXCLUDE)
}

# Plain flops
set plain_flops {}
set kept_flops  {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept_flops $inst
  } else {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
  }
}

# Rebuild as scan flops
foreach entry $plain_flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_replace: no master $scan_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location  [$inst getLocation]
  set placement [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$placement ne "NONE" && $placement ne "UNPLACED"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $placement
  }
}

# Clock gates added by Yosys have their test enable tied low. Tie them to
# scan_en instead, so that shift clocks every register.
set retied_gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
      utl::error FLW 903 "scan_replace: [$inst getName]/SE is driven by logic, not a tie"
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr retied_gates
}

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}

utl::info FLW 904 "scan_replace: [llength $plain_flops] scan flops, [llength $kept_flops] plain flops kept, $retied_gates clock gates tied to scan_en"

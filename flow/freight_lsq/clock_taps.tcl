# ============================================================================
# clock_taps.tcl - mean clock arrival behind each tap
# ============================================================================

# The placement estimate gives every clock net one wire, while the router
# takes the leaf nets on M2 and M3 and the upper tree on M4 and M5. Taps
# balanced on the estimate came out of extraction up to 105 ps apart (top
# run R, runs/top_closure.rst), and by much the same amount in each run
# from the same placement. LSQ_CLOCK_ROUTE_SHIFT gives each group's shift
# from the estimate to extraction, in ps, as measured by tap_arrivals.tcl on
# a routed run, and the estimate is corrected by it.
set ::clock_route_shift {}
if {[info exists ::env(LSQ_CLOCK_ROUTE_SHIFT)]} {
  set ::clock_route_shift $::env(LSQ_CLOCK_ROUTE_SHIFT)
  if {[llength $::clock_route_shift] % 2} {
    error "LSQ_CLOCK_ROUTE_SHIFT is no list of tap and ps pairs"
  }
}

# Late arrival of each group at the slow corner, in ps. A group is named
# by the net that its registers reach first among those in stops. A tap
# measured beside its own register tree (TAP_regs among the stops) keeps
# only its gated registers, and its shift is listed as TAP_gated.
proc clock_tap_arrivals {stops {parasitics placement}} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  set_propagated_clock [get_clocks clk]
  set sums {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "lsq_bank"} {
      if {[[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set tap clock_tap_[[$iterm getInst] getName]
      dict lappend sums $tap [expr {$arrival + $::bank_insertion}]
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ni $stops} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUFx|ICG)} [[$driver getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    dict lappend sums [$net getName] $arrival
  }
  set means {}
  dict for {tap values} $sums {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set key [expr {"${tap}_regs" in $stops ? "${tap}_gated" : $tap}]
    if {$parasitics eq "placement" && [dict exists $::clock_route_shift $key]} {
      set mean [expr {$mean + [dict get $::clock_route_shift $key]}]
    }
    dict set means $tap $mean
  }
  return $means
}


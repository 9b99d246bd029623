# ============================================================================
# clock_taps.tcl - mean clock arrival behind each tap
# ============================================================================

# The placement estimate gives every clock net one wire, while the router
# takes the leaf nets on M2 and M3 and the upper tree on M4 and M5, and the
# trunk is extracted at about twice the resistance that the balance
# assumes. Taps balanced on the estimate came out of extraction up to
# 105 ps apart (top run R, runs/top_closure.rst), and a tree built again
# from the same placement has the same buffers. LSQ_CLOCK_ROUTE_SHIFT names
# a file of each tap's and each clock sink's shift from the estimate to
# extraction, in ps, written by tap_arrivals.tcl on a routed run, and the
# estimate is corrected by it.
set ::clock_route_shift {}
if {[info exists ::env(LSQ_CLOCK_ROUTE_SHIFT)] && $::env(LSQ_CLOCK_ROUTE_SHIFT) ne ""} {
  set handle [open $::env(LSQ_CLOCK_ROUTE_SHIFT)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s*$} $line -> group shift]} {
      error "$::env(LSQ_CLOCK_ROUTE_SHIFT): unread line '$line'"
    }
    dict set ::clock_route_shift $group $shift
  }
  close $handle
}

# Mean late arrival of the registers behind each clock sink (the first
# clock gate above a register, or else its leaf buffer), with the tap that
# the sink hangs on, as a dict of sink to {tap arrival}
proc clock_sink_arrivals {stops} {
  set block [ord::get_db_block]
  set sums {}
  set taps {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells -clock clk] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set net [$iterm getNet]
    set sink ""
    set leaf ""
    set tap ""
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[$net getName] in $stops} {
        set tap [$net getName]
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^ICG} $master]} {
        if {$sink eq ""} {
          set sink $driver
        }
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^BUFx} $master]} {
        if {$leaf eq ""} {
          set leaf $driver
        }
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$sink eq ""} {
      set sink $leaf
    }
    if {$sink eq "" || $tap eq "" || [regexp {^clock_(tap|trunk|delay)_} [$sink getName]]} {
      continue
    }
    dict lappend sums [$sink getName] $arrival
    dict set taps [$sink getName] $tap
  }
  set means {}
  dict for {name values} $sums {
    dict set means $name [list [dict get $taps $name] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $means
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


# ============================================================================
# clock_taps.tcl - mean clock arrival behind each tap
# ============================================================================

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
# only its gated registers.
proc clock_tap_arrivals {stops {parasitics placement}} {
  if {$parasitics eq "placement"} {
    if {[llength [info procs ::estimate_clock_parasitics]]} {
      estimate_clock_parasitics
    } else {
      estimate_parasitics -placement
    }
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
    dict set means $tap $mean
  }
  return $means
}


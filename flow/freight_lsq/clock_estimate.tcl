# ============================================================================
# clock_estimate.tcl - core clock wire estimate calibrated to extraction
# ============================================================================

# Effective wire RC of each class of core clock net, per um of the
# placement estimate's wire, as {h_resistance v_resistance capacitance} in
# kohm/um and fF/um, fitted on top runs S, T and release 1.0 (tree step
# against extraction at SS). Extraction gives the trunk the resistance of a
# minimum-width wire on every layer, so its 3x width buys nothing there,
# and on some tracks the router breaks its M4 runs every 5.4 um to pass the
# grid's M2 to M5 via stacks on M2. Leaf nets carry a via stack at every
# register pin. The fit left 14.1, 19.3 and 24.5 ps at the worst tap of
# runs T, S and release 1.0.
if {![info exists ::clock_estimate_rc]} {
  set ::clock_estimate_rc {
    trunk {0.0400 0.0200 0.120}
    tap   {0.0210 0.0210 0.097}
    pad   {0.1000 0.1000 0.163}
    tree  {0.0360 0.0360 0.148}
    leaf  {0.0650 0.0650 0.177}
  }
}

# Clock nets by class
# Nets are found from the clk port through buffers, inverters and clock
# gates. The trunk carries the clock_trunk rule, the tap nets are the trunk
# script's own (clock_tap_*, clock_sram_*, clock_delay_*), and a leaf net
# reaches a register, a macro or a bank.
proc clock_estimate_classes {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [all_registers -edge_triggered -cells] {
    dict set registers [[sta::sta_to_db_inst $inst] getName] 1
  }
  set classes [dict create trunk {} tap {} pad {} tree {} leaf {}]
  set queue [list [$block findNet clk]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $registers [$inst getName]]} {
        set leaf 1
        continue
      }
      if {[regexp {^(BUF|INV|ICG|HB)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      dict lappend classes trunk $name
    } elseif {[regexp {^clock_delay_} $name]} {
      dict lappend classes pad $name
    } elseif {$name eq "clk" || [regexp {^clock_(tap|sram)_} $name]} {
      dict lappend classes tap $name
    } elseif {$leaf} {
      dict lappend classes leaf $name
    } else {
      dict lappend classes tree $name
    }
  }
  if {![llength [dict get $classes trunk]]} {
    error "clock_estimate: no net with the clock_trunk rule below clk"
  }
  return $classes
}

# Placement estimate with each clock net at its class's RC
# Leaf nets are estimated with the signal wire RC, the other clock nets
# with the clock wire RC, so both are set for each class and put back
# afterwards. The saved values are taken as equal in both directions.
proc estimate_clock_parasitics {} {
  foreach class {trunk tap pad tree leaf} {
    if {![dict exists $::clock_estimate_rc $class] || [llength [dict get $::clock_estimate_rc $class]] != 3} {
      error "clock_estimate: ::clock_estimate_rc needs {h_resistance v_resistance capacitance} for $class"
    }
  }
  estimate_parasitics -placement
  set saved {}
  foreach scene_name [sta::scenes] {
    set scene [sta::find_scene $scene_name]
    dict set saved $scene_name [list \
      [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene] \
      [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
  }
  set classes [clock_estimate_classes]
  set count 0
  try {
    dict for {class nets} $classes {
      lassign [dict get $::clock_estimate_rc $class] h_resistance v_resistance capacitance
      foreach kind {-clock -signal} {
        set_wire_rc $kind -h_resistance $h_resistance -v_resistance $v_resistance \
          -h_capacitance $capacitance -v_capacitance $capacitance
      }
      foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
          error "clock_estimate: no net $name"
        }
        est::estimate_parasitic_net $net
        incr count
      }
    }
  } finally {
    foreach scene_name [sta::scenes] {
      set scene [sta::find_scene $scene_name]
      lassign [dict get $saved $scene_name] clock_r clock_c signal_r signal_c
      est::set_h_wire_clk_rc_cmd $scene $clock_r $clock_c
      est::set_v_wire_clk_rc_cmd $scene $clock_r $clock_c
      est::set_h_wire_signal_rc_cmd $scene $signal_r $signal_c
      est::set_v_wire_signal_rc_cmd $scene $signal_r $signal_c
    }
  }
  return $count
}

# ============================================================================
# clock_spine.tcl - the bank's core clock spine, taps and clock gates
# ============================================================================
# Sourced by clock_tree_pre.tcl. The clock enters at the middle of the
# south edge. A root buffer above the pin drives the centre line up to two
# spine buffers at half height, which feed the band buffers of six bands.
# Every clock gate is split by its registers into clusters that it drives
# directly, the free registers get leaf buffers of the same reach, and the
# gates and leaves of a band hang on taps of at most eight. Every register
# is so five stages from the pin. The tree builder runs on the ring clock
# only, and balance_clock_taps pads each gate and leaf toward a common
# arrival once the spine exists.

source [file join [file dirname [info script]] .. common clock_taps.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
source [file join [file dirname [info script]] .. common clock_bands.tcl]
source [file join [file dirname [info script]] .. common clock_level.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spine_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_spine: no master $name"
  }
  return $master
}

# Spine masters
set root_master  [spine_master BUFx24_ASAP7_75t_SL]
set spine_master [spine_master BUFx24_ASAP7_75t_SL]
# The band buffers drive at most eight taps and the register files'
# buffer six pads. As BUFx24s beside each other in the north band they
# drew the bank's worst static drop (0.60% on VDD, 0.62% on VSS in run W,
# against 0.5%); with the files' buffer at BUFx8 and the north band's at
# BUFx16f a copy of run W's database read under 0.5% and 0.52%
# (runs/bank_closure.rst, section 16).
set band_master  [spine_master BUFx16f_ASAP7_75t_SL]
set files_master [spine_master BUFx8_ASAP7_75t_SL]
set tap_master   [spine_master BUFx16f_ASAP7_75t_L]
set ::clock_pad_master [spine_master BUFx2_ASAP7_75t_L]

# A register file's gate drives one 25 fF clock pin.
set macro_gate_master [spine_master ICGx8DC_ASAP7_75t_L]

set bands 6

# ============================================================================
# Port and centre line
# ============================================================================

set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "clock_spine: no net clk"
}
set port [$block findBTerm clk]
set box [$port getBBox]
set spine_x [expr {([$box xMin] + [$box xMax]) / 2}]
set core_bottom [$core yMin]
set core_top    [$core yMax]

# Hook scripts are sourced inside a procedure, so what band_of reads is
# global.
set ::spine_bands $bands
set ::spine_bottom $core_bottom
set ::spine_band_height [expr {($core_top - $core_bottom) / $bands}]

proc band_of {y} {
  return [expr {max(0, min($::spine_bands - 1, int(($y - $::spine_bottom) / $::spine_band_height)))}]
}

# ============================================================================
# Clock gates
# ============================================================================

set macro_gates [lmap entry $::lsq_sram_clock_gates { lindex $entry 0 }]
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [$inst getName] ni $macro_gates} {
    lappend gates $inst
  }
}
split_clock_gates $gates

# Register-file gates go beside their clock pins.
set ::spine_macro_gates {}
foreach entry $::lsq_sram_clock_gates {
  lassign $entry gate_name inst_name pin_name net_name
  if {$net_name ne "clk"} {
    error "clock_spine: register-file gate $gate_name was on $net_name, not clk"
  }
  set gate [$block findInst $gate_name]
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  set offset [expr {$pin_x < [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2 ? -4 * $dbu : 4 * $dbu}]
  $gate swapMaster $macro_gate_master
  $gate setLocation [expr {$pin_x + $offset}] $pin_y
  $gate setPlacementStatus PLACED
  lappend ::spine_macro_gates $gate
}
set ::lsq_sram_clock_gates {}
detailed_placement

# ============================================================================
# Spine
# ============================================================================

# The root and spine nets are routed at three times the minimum width on
# M4 to M6 (the deck's M4.W.3 to M7.W.3 forbid an even multiple) and twice
# the spacing, as the top's trunk. The band nets, with up to 22 taps each
# across the band, keep the default rule: with the wide rule the router's
# violations stalled between 30 and 71 after an hour in the bank's
# crowded M2 and M3.
create_ndr -name clock_spine -width {M2:M3 *2 M4:M6 *3} -spacing {M2:M6 *2}

# Two spine buffers at half height drive the band buffers of the south and
# the north half. With one for all 17 band buffers, the north end of its
# net saw 112 ps of slew once routed and its bands came out late.
set root_net  [clock_buffer $root_master clock_trunk_0 $clock_net $spine_x [expr {$core_bottom + $dbu}]]
# They stand 10 um apart: 2.2 um apart, the probe above left its worst
# drop beside them.
set middle_y  [expr {($core_bottom + $core_top) / 2}]
set spine_nets [list \
  [clock_buffer $spine_master clock_trunk_1 $root_net $spine_x [expr {$middle_y - 5 * $dbu}]] \
  [clock_buffer $spine_master clock_trunk_2 $root_net $spine_x [expr {$middle_y + 5 * $dbu}]]]
foreach name {clock_trunk_0 clock_trunk_1 clock_trunk_2} {
  assign_ndr -ndr clock_spine -net $name
}

# ============================================================================
# Taps
# ============================================================================

set gated_sinks {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^clock_trunk_} [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    dict lappend gated_sinks [band_of $y] $iterm
  } else {
    dict lappend free_sinks [band_of $y] $iterm
  }
}

# Register files' buffer
# Its place is the mean of the register files' gates, moved clear of the
# macros (clock_bands.tcl) before the band buffers, which keep their gap
# from it.
set x 0
set y 0
foreach gate $::spine_macro_gates {
  lassign [$gate getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
set count [llength $::spine_macro_gates]
lassign [clock_clear_of_macros $files_master [expr {$x / $count}] [expr {$y / $count}] {}] files_x files_y

# Leaves, taps and band buffers of each band, the band buffers on the
# centre line
set leaf_master [spine_master BUFx12f_ASAP7_75t_L]
set ::clock_register_taps {}
set ::clock_leaf_count 0
for {set band 0} {$band < $bands} {incr band} {
  set gated [expr {[dict exists $gated_sinks $band] ? [dict get $gated_sinks $band] : {}}]
  set free [expr {[dict exists $free_sinks $band] ? [dict get $free_sinks $band] : {}}]
  set spine_net [lindex $spine_nets [expr {$band < $bands / 2 ? 0 : 1}]]
  lappend ::clock_register_taps {*}[clock_band_taps $spine_net $gated $free $band_master $leaf_master $tap_master \
    clock_trunk_band_$band clock_leaf_$band clock_tap_$band $spine_x [list [list $files_x $files_y]]]
}

# The register files' gates hang on a buffer of their own from the north
# spine net, a stage above the taps, and are padded to the mean register
# after the tree. On a tap of the top band they came out of routing 32 ps
# after the mean, with no stronger gate to take, and on a band buffer's
# net their clock pins slowed the band's taps.
set files_net [clock_buffer $files_master clock_trunk_files [lindex $spine_nets 1] $files_x $files_y]
foreach gate $::spine_macro_gates {
  [$gate findITerm CLK] connect $files_net
}
puts "spine: $bands bands, [llength $::clock_register_taps] taps, $::clock_leaf_count leaves for the free registers"
if {[llength [$clock_net getITerms]] != 1} {
  error "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the root"
}
detailed_placement

# ============================================================================
# Tree builder on the ring clock
# ============================================================================

# With -clk_nets the builder touches only the listed nets, so the core
# clock stays as built.
set tree_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getName] ne "clk" && [$net getSigType] eq "CLOCK"} {
    lappend tree_nets [$net getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  if {[regexp {^clock_(trunk|tap|leaf)_} $name] || $name eq "clk" || $name in $tree_nets} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && [regexp {^ICG} [$driver getName]]} {
    continue
  }
  lappend tree_nets $name
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none]
puts "tree nets: [join $tree_nets { }]"

# ============================================================================
# Levelling after the tree
# ============================================================================

# The target is the arrival that nine in ten gates and leaves reach first.
# The later ones take a stronger master, the earlier ones get pads, and
# the register files' gates are padded toward the mean register.
proc balance_clock_taps {} {
  set ::clock_pad_count 0
  set_propagated_clock [get_clocks clk]
  set rank 0.9
  set means [lsort -real [lmap {name entry} [clock_sink_arrivals $::clock_register_taps] { lindex $entry 1 }]]
  set target [lindex $means [expr {int($rank * ([llength $means] - 1))}]]
  puts [format "sinks: %d gates and leaves from %.1f to %.1f ps, target %.1f ps" [llength $means] \
    [lindex $means 0] [lindex $means end] $target]
  speed_late_sinks $target $::clock_register_taps
  level_sinks $target 3 $::clock_register_taps
  pad_macro_gates 3
  set means [lsort -real [lmap {name entry} [clock_sink_arrivals $::clock_register_taps] { lindex $entry 1 }]]
  puts [format "levelled: %d gates and leaves from %.1f to %.1f ps, %d pads" [llength $means] \
    [lindex $means 0] [lindex $means end] $::clock_pad_count]
}

# The register files are no registers to clock_sink_arrivals, so each
# file's gate is padded on its own clock pin's arrival toward the mean
# register, in rounds as level_sinks does.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells -clock clk] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc macro_gate_arrival {gate} {
  set arrivals {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# A BUFx2 pad gave 44 ps into an ICGx8DC's clock pin, so the files' gates
# take BUFx4 pads.
proc pad_macro_gates {rounds} {
  set pad_master $::clock_pad_master
  set ::clock_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pads {}
  set before {}
  set added {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [register_mean]
    foreach gate $::spine_macro_gates {
      set name [$gate getName]
      set arrival [macro_gate_arrival $gate]
      set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
      set per 25.0
      if {[dict exists $added $name] && [dict get $added $name] != 0} {
        set per [expr {max(8.0, ($arrival - [dict get $before $name]) / [dict get $added $name])}]
      }
      set step [pad_toward $gate $arrival $target $count $per 8.0]
      dict set before $name $arrival
      dict set added $name $step
      dict set pads $name [expr {$count + $step}]
      puts [format "register-file gate %s, round %d: %.1f ps against the mean register's %.1f ps, %+d pads" \
        $name $round $arrival $target $step]
    }
  }
  set ::clock_pad_master $pad_master
}

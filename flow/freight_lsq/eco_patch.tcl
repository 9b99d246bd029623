# ============================================================================
# eco_patch.tcl - late ECO of the routed top, routed beside the kept wiring
# ============================================================================
#
# Reads the routed top that LSQ_ECO_ODB names (the threshold ECO, variant
# eco, whose swaps kept the detailed route's wiring) and its final SPEF, whose
# extraction counts the vias' resistance (final_report_pre.tcl), and mends
# what sign-off of release 1.2 found on such a database, without routing the block
# whole again (each whole route moved slack by 10 to 15 ps):
#
#   - slew: each net with load pins over LSQ_PATCH_SLEW_LIMIT at any corner
#     gets a buffer halfway between its driver and those loads, and a
#     driver over it or into a slow output port grows (release 1.2:
#     net8825, 150 um from place8827 to place8825 and four more buffers,
#     338 ps at FF against 320 ps; and 60 input pins of the banks up to
#     617 ps, which the bank's views now limit to the kit's 320 ps);
#   - setup: repair_timing in func to LSQ_PATCH_SETUP_MARGIN (release 1.2:
#     rsp0_ready into u_return.g_buffer[3], -10.1 ps), then hold repair;
#   - routing: the nets at each point of LSQ_PATCH_DRC_POINTS (x,y in um)
#     are routed again (release 1.2: one V1.S.2 corner-to-corner marker of
#     the kit's deck, which the router does not check, at 60.05, 68.41).
#
# Only new and resized cells move. Their nets, the nets of the cells within
# 0.5 um of them and the nets at the points are routed again beside every
# other wire (eco_local_route.tcl). A cell that the repair gave a twin of
# another threshold (same outline and pins) keeps its place and its wires,
# as in the threshold passes of eco.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {LSQ_ECO_ODB LSQ_ECO_SPEF LSQ_PATCH_SLEW_LIMIT LSQ_PATCH_SETUP_MARGIN LSQ_PATCH_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_patch.tcl needs $name"
  }
}

read_db $::env(LSQ_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LSQ_ECO_SPEF)
}
set ::clock_tree_built 1
set ::env(LSQ_SDC_MODE) func
read_sdc $::env(LSQ_SDC_FILE)
source $::env(LSQ_ECO_LOCAL_ROUTE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc patch_summary {label} {
  set line "ECO: $label:"
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set worst ""
      foreach path [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      append line [format " %s %s %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
  }
  puts $line
}

patch_summary "before"
report_checks -path_delay max -scenes slow -group_path_count 12 -format end
report_check_types -max_slew -violators

# Placement and connectivity before, to find what changed
proc patch_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [patch_net_pins $net]
  }
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement

# ============================================================================
# Slew
# ============================================================================

# Pins over the patch's limit: cell and bank pins, and output ports. The
# limit is set on the design for the search only; the bank's views carry
# the kit's limit on their input pins.
proc patch_slow_pins {} {
  set_max_transition $::env(LSQ_PATCH_SLEW_LIMIT) [current_design]
  set report $::env(OBJECTS_DIR)/eco_patch_slew.rpt
  report_check_types -max_slew -violators > $report
  read_sdc $::env(LSQ_SDC_FILE)
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [lsort -unique [regexp -all -line -inline {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]]
}

# Larger drive of the same function and threshold, or ""
proc patch_larger {master} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive suffix flavor]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}x*_$flavor] {
    set name [get_name $cell]
    if {[regexp "^${base}x(\[0-9\]+)f?_$flavor\$" $name -> other] && $other > $drive
        && ($best eq "" || $other < [lindex $best 1])} {
      set dont 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set dont 1
        }
      }
      if {!$dont} {
        set best [list $name $other]
      }
    }
  }
  return [lindex $best 0]
}

set splits 0
set upsizes 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set slow_pins [patch_slow_pins]
  puts "ECO: slew pass $pass, [llength $slow_pins] pins over $::env(LSQ_PATCH_SLEW_LIMIT) ps"
  if {![llength $slow_pins]} {
    break
  }
  set slow_loads {}
  set slow_drivers {}
  foreach name $slow_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        dict set slow_drivers [$net getName] 1
      } else {
        dict lappend slow_loads [$net getName] $pin
      }
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "slew report names $name, which is no pin or connected port"
    }
    # An output port: its driver grows
    dict set slow_drivers [[$bterm getNet] getName] 1
  }

  dict for {net_name pins} $slow_loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net $net_name has no driving cell"
    }
    set xs {}
    set ys {}
    set load_cap 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      # about 1 fF a pin: the split's buffer is sized on its wire
      set load_cap [expr {$load_cap + 1.0}]
    }
    set load_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set load_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2}]
    set y [expr {($load_y + $driver_y) / 2}]
    lappend xs $x
    lappend ys $y
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    # 0.4 fF of wire for each um of the span, 3 fF for each unit of drive
    set load [expr {$load_cap + 0.4 * $span}]
    set master BUFx16f_ASAP7_75t_SL
    foreach candidate {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
      regexp {^BUFx([0-9]+)} $candidate -> drive
      if {$drive * 3 >= $load} {
        set master $candidate
        break
      }
    }
    puts [format "ECO: %s: %d loads over the limit, %.1f fF of pins, %.1f um span, %s at (%.1f, %.1f)" \
      $net_name [llength $pins] $load_cap $span $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $master -load_pins $pins -buffer_name patch_slew_ -net_name patch_slew_net_ \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr splits
  }

  foreach net_name [dict keys $slow_drivers] {
    if {[dict exists $slow_loads $net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set larger [patch_larger $master]
      if {$larger eq ""} {
        error "slew on $net_name: no larger cell than $master for [$inst getName]"
      }
      puts "ECO: $net_name: [$inst getName] from $master to $larger"
      replace_cell [get_cells [$inst getName]] $larger
      incr upsizes
    }
  }
}
set left [patch_slow_pins]
if {[llength $left]} {
  error "[llength $left] pins over $::env(LSQ_PATCH_SLEW_LIMIT) ps after three passes: [lrange $left 0 9]"
}
puts "ECO: $splits nets split and $upsizes drivers upsized for slew"

# ============================================================================
# Setup and hold
# ============================================================================

repair_timing -setup -setup_margin $::env(LSQ_PATCH_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells HB*xp*]
repair_timing -hold -hold_margin $::env(LSQ_PATCH_HOLD_MARGIN) -setup_margin 0 -max_passes 2 -verbose
set_dont_use $::env(DONT_USE_CELLS)
patch_summary "after repair, on estimates for the changed nets"

# ============================================================================
# Legalization: unchanged cells locked
# ============================================================================

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    continue
  }
  lassign [dict get $placement_before $name] master location status
  if {$status in {PLACED LOCKED} && [eco_same_pins $master [[$inst getMaster] getName]]} {
    lappend locked $inst $status
    $inst setPlacementStatus LOCKED
  }
}
# New and resized cells keep a site from their neighbours, so that the
# unchanged cells beside them keep their pins' access points and wires:
# an unchanged register beside the route's new cells lost its scan
# enable's access points in runs Z and AA (DRT-1231).
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    lappend padded [$inst getName]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
puts "ECO: [llength $padded] cells legalized with a site of padding"
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# ============================================================================
# Nets to route again
# ============================================================================

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $placement_before $name] master location status
  if {![eco_same_pins $master [[$inst getMaster] getName]] || $location ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [patch_net_pins $net]} {
    dict set nets $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets [eco_nets_near_insts $block $changed 0.5]]
if {[info exists ::env(LSQ_PATCH_DRC_POINTS)]} {
  foreach point $::env(LSQ_PATCH_DRC_POINTS) {
    lassign [split $point ,] px py
    set px [expr {int($px * $dbu)}]
    set py [expr {int($py * $dbu)}]
    set near [eco_nets_near_box $block $px $py $px $py 1.0]
    puts "ECO: [dict size $near] nets at ($point): [join [dict keys $near] {, }]"
    set nets [dict merge $nets $near]
  }
}
puts "ECO: [llength $changed] cells new or changed, [dict size $nets] nets to route"

# With LSQ_PATCH_WHOLE_ROUTE set, the changed nets get fresh guides and the
# database is left for the flow's own route of the whole block, as in the
# bank's slew ECO, whose route beside the kept wiring rewrote the clock
# spine's wires and left markers on them.
if {[info exists ::env(LSQ_PATCH_WHOLE_ROUTE)] && $::env(LSQ_PATCH_WHOLE_ROUTE)} {
  eco_unroute_nets $block $nets
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  exit
}

eco_route_locally $block $nets patch

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

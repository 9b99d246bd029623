# ============================================================================
# clock_trunk.tcl - core clock trunk and taps along the south strip
# ============================================================================
# Sourced by clock_tree_pre.tcl. The trunk, its taps and the bands below
# the register taps are built here, the tree builder runs on the ring clock
# only, and balance_clock_taps is called from clock_tree_post.tcl, which
# also releases the east clamps around the repair (clamp_hold.tcl).

source [file join [file dirname [info script]] clamp_hold.tcl]
source [file join [file dirname [info script]] .. common clock_taps.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
source [file join [file dirname [info script]] .. common clock_bands.tcl]
source [file join [file dirname [info script]] .. common clock_level.tcl]
source [file join [file dirname [info script]] bank_insertion.tcl]
source [file join [file dirname [info script]] clock_estimate.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk and tap buffers are SLVT. The clock enters at the south-east
# corner, and the path to the west bank and column sets the insertion. On
# top run S their SLVT twins took the clock at u_bank0/clk from 298.3 to
# 265.7 ps at SS (extracted, 15 buffers).
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::clock_pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# ============================================================================
# Port, banks and strip
# ============================================================================

set clock_net [$block findNet clk]
set port [$block findBTerm clk]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsq_bank"} {
    lappend banks [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $banks] != 4} {
  error "expected 4 banks on the clock, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

# The trunk runs along the middle of the south strip.
set core [$block getCoreArea]
set bank_box [[lindex $banks 0 1] getBBox]
set strip_top [$bank_box yMin]
set trunk_y [expr {([$core yMin] + $strip_top) / 2}]

# ============================================================================
# Clock gates
# ============================================================================

# A gate drives its registers over a wire from wherever its enable logic
# put it, and the dispatch queues' payload registers spread over 140 um of
# the south strip. Each gate is split by its sinks (clock_gates.tcl) into
# clusters of at most 28 within 22 um, which each part drives directly, as
# in the bank. SRAM gates go with their SRAM (below).
set sram_gates [lmap entry $::lsq_sram_clock_gates { lindex $entry 0 }]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [$inst getName] ni $sram_gates} {
    lappend gates $inst
  }
}
split_clock_gates $gates

# The entries of one queue spread alike, so their gates land on one point.
# They are legalized before the tree builder clusters them: it aborted in
# its sink clustering on a first, finer split.
detailed_placement

# ============================================================================
# Trunk
# ============================================================================

# The trunk is fed from the middle. The root buffer at the port drives a
# centre node, which feeds a west node between the clock pins of the two
# west banks, an east node between those of the two east banks, and over
# a repeater a node in the middle of the west column. Each bank's
# tap and each register region's tap hang on the node of its pair (the
# west column's on its own node), so the clock reaches every bank pin over
# four trunk stages and about 335 um of wire, and the west column's node
# over five stages and about 390 um. Run V's trunk ran from the
# port in the south-east corner along the strip, with a node below each
# bank's pin: the east bank's tap was one stage and 46 um from the port
# and the west column's five stages and 390 um, and the balance padded the
# taps near the port with up to 17 buffers. Pads are cells, whose delay
# falls more from SS to FF than the trunk's wire delay does, so those taps
# came out 83 ps early at FF (runs/top_closure.rst, section 13).
#
# node_x, node_y, node_banks and ::clock_node_nets list the five region
# points, east to west: the east bank, the three others, then the west
# column. A region point is where the region's registers are gathered from
# (the nearest in x), and its node net is the trunk net that feeds its
# taps.
set node_x {}
set node_y {}
set node_banks {}
foreach bank [lreverse $banks] {
  set box [[[lindex $bank 1] findITerm clk] getBBox]
  lappend node_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend node_y $trunk_y
  lappend node_banks [lindex $bank 1]
}
lappend node_x [expr {([$core xMin] + [lindex $banks 0 0]) / 2}]
lappend node_y $trunk_y
lappend node_banks ""

# A hop longer than LSQ_TRUNK_HOP_UM gets repeaters spaced evenly along
# it. A BUFx24 stage costs about 28 ps at SS before any wire, so hops of
# 100 to 150 um give the fastest trunk; at 70 um the path to the west
# column took 345 ps against 264 ps (placement estimate, SS). The trunk
# nets are routed at twice the width and spacing, which halves their
# resistance: the first trunk, routed at the minimum width on M4, took 65
# to 75 ps for each hop of 85 to 130 um. On M4 to M7 the width is three
# times the minimum: the deck's M4.W.3 to M7.W.3 forbid an even multiple,
# and top run P, routed at twice the width there, left 20 M4.W.3 and 6
# M5.W.3 markers at the trunk's wire ends beside its buffers.
set hop [expr {round([expr {[info exists ::env(LSQ_TRUNK_HOP_UM)] ? $::env(LSQ_TRUNK_HOP_UM) : 150}] * $dbu)}]
create_ndr -name clock_trunk -width {M2:M3 *2 M4:M7 *3} -spacing {M2:M7 *2}

# Instances and nets never share a name, since a SPEF reader takes
# NAME:1 for a pin of instance NAME rather than a node of net NAME.
set ::clock_trunk_nets {}
set ::clock_trunk_index 0
proc trunk_hop {trunk_master hop input_net from_x from_y x y} {
  set block [ord::get_db_block]
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set stages [expr {max(1, int(ceil($distance / double($hop))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set index $::clock_trunk_index
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$from_x + ($x - $from_x) * $stage / $stages}] \
                        [expr {$from_y + ($y - $from_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net clock_trunk_$index
    lappend ::clock_trunk_nets $net
    set input_net $net
    incr ::clock_trunk_index
  }
  return $input_net
}

# Root at the port, then the centre, the two pair nodes and the west
# column's node. The centre sits halfway between the pair nodes, so that
# both pairs get the same wire behind it. In run X the column's 113 um hop
# hung on the west pair's node, whose net then read 154 ps of slew at the
# column's buffer, and the west banks' registers came 33 ps after the east
# banks' at SS, where the estimate had them within 8 ps; the column now
# has a branch of its own from the centre.
set root_x $port_x
set root_y [expr {[$core yMin] + $dbu}]
set east_x [expr {([lindex $node_x 0] + [lindex $node_x 1]) / 2}]
set west_x [expr {([lindex $node_x 2] + [lindex $node_x 3]) / 2}]
set centre_x [expr {($east_x + $west_x) / 2}]
set root_net [trunk_hop $trunk_master $hop $clock_net $root_x $root_y $root_x $root_y]
set centre_net [trunk_hop $trunk_master $hop $root_net $root_x $root_y $centre_x $trunk_y]
set east_net [trunk_hop $trunk_master $hop $centre_net $centre_x $trunk_y $east_x $trunk_y]
set west_net [trunk_hop $trunk_master $hop $centre_net $centre_x $trunk_y $west_x $trunk_y]
set column_net [trunk_hop $trunk_master $hop $centre_net $centre_x $trunk_y [lindex $node_x end] [lindex $node_y end]]
set ::clock_node_nets [list $east_net $east_net $west_net $west_net $column_net]
puts [format "trunk: root %.1f um, centre %.1f um, pair nodes %.1f and %.1f um, column node %.1f um" \
  [expr {$root_x / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$east_x / double($dbu)}] \
  [expr {$west_x / double($dbu)}] [expr {[lindex $node_x end] / double($dbu)}]]
puts "trunk: [llength $::clock_trunk_nets] buffers"

# ============================================================================
# Bank taps
# ============================================================================

# Each bank's pin gets a buffer of its own just below it. The bank taps get
# no tree, and balance_clock_taps sets their delay.
foreach inst $node_banks node_net $::clock_node_nets {
  if {$inst eq ""} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set name clock_tap_[$inst getName]
  set buffer [odb::dbInst_create $block $tap_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $node_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
}

# ============================================================================
# Ring clock pins of the banks
# ============================================================================

# clk_ring keeps the stock tree, which reached the banks' clk_ring pins
# over long leaf wires with 234 ps of slew at the typical corner (limit
# 60 ps). Each pin gets a buffer of its own just below it, so the tree's
# long wires end on buffer inputs.
set ring_net [$block findNet clk_ring]
foreach entry $banks {
  set inst [lindex $entry 1]
  set pin [$inst findITerm clk_ring]
  if {[$pin getNet] ne $ring_net} {
    error "[$inst getName]/clk_ring is not on clk_ring"
  }
  set box [$pin getBBox]
  set name clock_ring_[$inst getName]
  set buffer [odb::dbInst_create $block $tap_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $ring_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
}

# ============================================================================
# Register taps
# ============================================================================

# Every other sink of clk (registers and clock gates) joins the tap of the
# trunk node nearest to it in x.
set region_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[regexp {^clock_trunk_buffer_} [[$iterm getInst] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  set index 0
  foreach candidate $node_x {
    if {abs($candidate - $x) < abs([lindex $node_x $nearest] - $x)} {
      set nearest $index
    }
    incr index
  }
  dict lappend region_sinks $nearest $iterm
}

# Each region's tap buffer sits at the centre of its sinks and feeds the
# band buffers of bands 27.5 um wide across the region's longer side. The
# gates and leaves of a band hang on its taps (clock_bands.tcl), as in the
# bank, so that every register is four stages below its trunk node.
set band_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set band_pitch [expr {round(27.5 * $dbu)}]
set ::clock_register_taps {}
set ::clock_leaf_count 0
set branches 0
dict for {node iterms} $region_sinks {
  set region $node
  if {$node == [llength $node_x] - 1} {
    set region west
  }
  set name clock_tap_$region

  lassign [cluster_centre $iterms] x y
  set net [clock_buffer $tap_master $name [lindex $::clock_node_nets $node] $x $y]
  lappend ::clock_register_taps $name

  # Bands along the longer side of the region's sinks
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - $low_x}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low_y}]
  set along_x [expr {$width >= $height}]
  set length [expr {$along_x ? $width : $height}]
  set low [expr {$along_x ? $low_x : $low_y}]
  set count [expr {max(1, int(ceil($length / double($band_pitch))))}]
  set size [expr {max(1, $length / double($count))}]
  set gated {}
  set free {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set band [expr {min($count - 1, int((($along_x ? $sink_x : $sink_y) - $low) / $size))}]
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      dict lappend gated $band $iterm
    } else {
      dict lappend free $band $iterm
    }
  }
  for {set band 0} {$band < $count} {incr band} {
    if {![dict exists $gated $band] && ![dict exists $free $band]} {
      continue
    }
    set band_gated [expr {[dict exists $gated $band] ? [dict get $gated $band] : {}}]
    set band_free [expr {[dict exists $free $band] ? [dict get $free $band] : {}}]
    incr branches [llength [clock_band_taps $net $band_gated $band_free $band_master $leaf_master $branch_master \
      clock_band_${region}_$band clock_leaf_${region}_$band clock_branch_${region}_$band]]
  }
  puts [format "%s: %d sinks at %.1f %.1f um, %d bands" $name [llength $iterms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}
puts "register taps: [llength $::clock_register_taps], $branches branches, $::clock_leaf_count leaves"
if {[llength [$clock_net getITerms]] != 1} {
  error "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the trunk"
}

# ============================================================================
# Predictor SRAM tap
# ============================================================================

# The predictor SRAMs sit in the north-west corner, up to 190 um from the
# nearest register leaf. They get a tap of their own on the column node, with
# a repeater every 100 um up the west column. An SRAM clock pin without a
# gate gets a buffer beside it, since one repeater driving both 25 fF pins
# left 55 ps of slew at the typical corner. An SRAM behind its clock gate
# keeps the gate, which is placed beside the pin and fed by the last
# repeater. Into the 25 fF pin an ICGx1 or ICGx3 gives more than the 60 ps
# slew limit at the typical corner (76 ps for ICGx3), so the gate is made
# ICGx8DC (31 ps).
# clock_tree_post.tcl then has no SRAM left to hang on a leaf, and the tap
# is balanced with the others.
set sram_targets {}
foreach pin $::lsq_sram_clock_pins {
  lassign $pin inst_name pin_name
  lappend sram_targets [list $inst_name $pin_name ""]
}
foreach entry $::lsq_sram_clock_gates {
  lassign $entry gate_name inst_name pin_name
  lappend sram_targets [list $inst_name $pin_name $gate_name]
}
set ::lsq_sram_clock_pins {}
set ::lsq_sram_clock_gates {}
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]

set target_x 0
set target_y 0
foreach target $sram_targets {
  set box [[[$block findInst [lindex $target 0]] findITerm [lindex $target 1]] getBBox]
  incr target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr target_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target_x [expr {$target_x / [llength $sram_targets]}]
set target_y [expr {$target_y / [llength $sram_targets]}]

set x [lindex $node_x end]
set y [lindex $node_y end]
set buffer [odb::dbInst_create $block $tap_master clock_tap_sram_buffer]
set net [odb::dbNet_create $block clock_tap_sram]
$net setSigType CLOCK
[$buffer findITerm A] connect [lindex $::clock_node_nets end]
[$buffer findITerm Y] connect $net
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
set stages [expr {max(1, int(ceil($distance / (100.0 * $dbu))))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set repeater [odb::dbInst_create $block $trunk_master clock_sram_repeater_$stage]
  [$repeater findITerm A] connect $net
  set net [odb::dbNet_create $block clock_sram_$stage]
  $net setSigType CLOCK
  [$repeater findITerm Y] connect $net
  $repeater setLocation [expr {$x + ($target_x - $x) * $stage / $stages}] \
                        [expr {$y + ($target_y - $y) * $stage / $stages}]
  $repeater setPlacementStatus PLACED
}
set ::clock_sram_gate_nets {}
set index 0
foreach target $sram_targets {
  lassign $target inst_name pin_name gate_name
  set sram [$block findInst $inst_name]
  set sram_pin [$sram findITerm $pin_name]
  set box [$sram_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$gate_name eq ""} {
    set buffer [odb::dbInst_create $block $trunk_master clock_sram_pin_buffer_$index]
    set pin_net [odb::dbNet_create $block clock_sram_pin_$index]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $sram_pin connect $pin_net
  } else {
    set gate [$block findInst $gate_name]
    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $net
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    lappend ::clock_sram_gate_nets [[$gate findITerm GCLK] getNet]
  }
  incr index
}
lappend ::clock_register_taps clock_tap_sram
puts "clock_tap_sram: [llength $sram_targets] SRAM clock pins ([llength $::clock_sram_gate_nets] behind gates) behind $stages repeaters"

# ============================================================================
# Tree builder on the tap nets
# ============================================================================

# With -clk_nets the builder touches only the listed nets, so the core
# clock stays as built and clk_ring gets the stock tree. The builder takes
# the names as one string, split at spaces.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  if {$name eq "clk" || [regexp {^clock_(trunk|tap|sram|ring|band|branch|leaf)_} $name]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[regexp {^ICG} $driver]} {
    continue
  }
  lappend tree_nets $name
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets]
puts "tree nets: [join $tree_nets { }]"

# ============================================================================
# Tap balancing after the tree
# ============================================================================

# The mean late arrival of the registers behind each register tap, and of
# each bank pin plus the bank's own mean insertion at SS
# (bank_insertion.tcl), are brought to the latest of them by a chain of
# small buffers in front of the tap buffer, once the gates and leaves below
# each register tap are levelled (clock_level.tcl).

# The buffer that drives a group's net
proc group_driver {group} {
  set net [[ord::get_db_block] findNet $group]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on $group"
}

# Pads go in front of a tap buffer, from the trunk side (clock_level.tcl).
# The tap buffer stays the driver of the tap net, since a small buffer
# there slows the bank's own input wire.
# Two rounds of padding bring the groups up to the reference group, which
# is measured again in each round because the pads change the trunk's loads
# a little. The first round pads at a nominal 20 ps a buffer, the second
# corrects each group with the delay that its own pads gave.
proc pad_groups {stops groups reference} {
  set added {}
  set before [clock_tap_arrivals $stops]
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [clock_tap_arrivals $stops]
    set target [dict get $arrivals $reference]
    foreach group $groups {
      if {$group eq $reference} {
        continue
      }
      set arrival [dict get $arrivals $group]
      set per_buffer 20.0
      if {[dict exists $added $group] && [dict get $added $group] > 0} {
        set per_buffer [expr {max(5.0, ($arrival - [dict get $before $group]) / [dict get $added $group])}]
      }
      set count [expr {round(($target - $arrival) / $per_buffer)}]
      if {$count < 0 && ![dict exists $added $group]} {
        set count 0
      }
      puts [format "round %d: %-28s %7.1f ps, %+d buffers of %.1f ps" $round $group $arrival $count $per_buffer]
      if {$count > 0} {
        add_sink_pads [group_driver $group] $count
      } elseif {$count < 0} {
        set count [expr {-min(-$count, [dict get $added $group])}]
        remove_sink_pads [group_driver $group] [expr {-$count}]
      }
      dict incr added $group $count
    }
  }
}

# A pad of 20 ps leaves each group up to 10 ps off. The pads in front of a
# tap are then swapped between the LVT, RVT and SLVT twins of the pad
# buffer, about 4 ps apart, toward the mean of the groups, in two rounds.
proc trim_groups {stops groups} {
  set slower [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set faster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [clock_tap_arrivals $stops]
    set values [lmap group $groups { dict get $arrivals $group }]
    set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set swapped 0
    foreach group $groups {
      set error [expr {[dict get $arrivals $group] - $target}]
      set count [expr {round(abs($error) / 4.0)}]
      set input [[group_driver $group] findITerm A]
      while {$count > 0} {
        set pad ""
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set pad [$iterm getInst]
          }
        }
        if {$pad eq "" || ![regexp {^clock_delay_} [$pad getName]]} {
          break
        }
        set master [expr {$error < 0 ? $slower : $faster}]
        if {[$pad getMaster] eq $::clock_pad_master} {
          $pad swapMaster $master
          incr swapped
          incr count -1
        }
        set input [$pad findITerm A]
      }
    }
    puts [format "trim round %d: %d pads swapped toward %.1f ps" $round $swapped $target]
  }
}

# The balance reads the clock on the estimate of clock_estimate.tcl, whose
# wire RC of each class of clock net is fitted to extraction. Balanced on
# one wire setting for every clock net (M5 at the minimum width, or 10
# ohm/um for the trunk), the far taps came out of extraction up to 79 ps
# late against the near ones (run T).
proc balance_clock_taps {} {
  set ::clock_pad_count 0
  set ::bank_insertion [bank_clock_insertion]
  puts [format "bank insertion %.1f ps" $::bank_insertion]

  # Gates and leaves of each register tap, levelled to the arrival that
  # nine in ten of them reach
  foreach tap [lsearch -all -inline -not $::clock_register_taps clock_tap_sram] {
    set means [lsort -real [lmap {name entry} [clock_sink_arrivals [list $tap]] { lindex $entry 1 }]]
    if {![llength $means]} {
      continue
    }
    set target [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
    puts [format "%s: %d gates and leaves from %.1f to %.1f ps, target %.1f ps" $tap [llength $means] \
      [lindex $means 0] [lindex $means end] $target]
    speed_late_sinks $target [list $tap]
    level_sinks $target 3 [list $tap]
  }

  # Taps against the latest of them
  set arrivals [clock_tap_arrivals $::clock_register_taps]
  set latest [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
  puts [format "latest tap %s at %.1f ps" $latest [dict get $arrivals $latest]]
  pad_groups $::clock_register_taps [dict keys $arrivals] $latest
  trim_groups $::clock_register_taps [dict keys $arrivals]
  dict for {tap arrival} [clock_tap_arrivals $::clock_register_taps] {
    puts [format "balanced: %-24s %7.1f ps" $tap $arrival]
  }
  set means [lsort -real [lmap {name entry} [clock_sink_arrivals $::clock_register_taps] { lindex $entry 1 }]]
  puts [format "levelled: %d gates and leaves from %.1f to %.1f ps, %d pads" [llength $means] \
    [lindex $means 0] [lindex $means end] $::clock_pad_count]
}

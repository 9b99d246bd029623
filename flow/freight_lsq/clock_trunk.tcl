# ============================================================================
# clock_trunk.tcl - core clock trunk and taps along the south strip
# ============================================================================
# Sourced by clock_tree_pre.tcl. The trunk is built here, the tree builder
# then runs on the tap nets only, and balance_clock_taps is called from
# clock_tree_post.tcl once the tap trees exist, which also releases the
# east clamps around the repair (clamp_hold.tcl).

source [file join [file dirname [info script]] clamp_hold.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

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
# the south strip. Each gate's sinks are therefore halved along the longer
# side, at the median, until every cluster fits LSQ_GATE_CLUSTER_UM and
# LSQ_GATE_CLUSTER_SINKS. The first cluster keeps the gate and every other
# one gets a copy with the same clock, enable and scan enable, each placed
# at the centre of its cluster. SRAM gates go with their SRAM (below).
set cluster_diameter [expr {round([expr {[info exists ::env(LSQ_GATE_CLUSTER_UM)] ? $::env(LSQ_GATE_CLUSTER_UM) : 60}] * $dbu)}]
set cluster_limit [expr {[info exists ::env(LSQ_GATE_CLUSTER_SINKS)] ? $::env(LSQ_GATE_CLUSTER_SINKS) : 80}]

proc clock_sink_clusters {sinks diameter limit} {
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $dx <= $diameter && $dy <= $diameter)} {
    return [list $sinks]
  }
  set points [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  set first  [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 2 }]
  set second [lmap point [lrange $points $half end] { lindex $point 2 }]
  return [concat [clock_sink_clusters $first $diameter $limit] [clock_sink_clusters $second $diameter $limit]]
}

set sram_gates [lmap entry $::lsq_sram_clock_gates { lindex $entry 0 }]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [$inst getName] ni $sram_gates} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set clusters [clock_sink_clusters $sinks $cluster_diameter $cluster_limit]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set part $gate
    } else {
      set part [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        [$part findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
      $part_net setSigType CLOCK
      [$part findITerm GCLK] connect $part_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $part_net
      }
      incr gate_copies
    }
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $part setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $part setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates], split into [expr {[llength $gates] + $gate_copies}] by their sinks"

# The entries of one queue spread alike, so their gates land on one point.
# They are legalized before the tree builder clusters them: it aborted in
# its sink clustering on a first, finer split.
detailed_placement

# ============================================================================
# Trunk
# ============================================================================

# One trunk node at the port, one below the clock pin of each bank but the
# east one, and one in the middle of the west column. Each node is a buffer
# whose output net feeds the next node and the taps of its region. The east
# bank's pin is 46 um from the port, so its tap hangs on the port node,
# which saves the trunk a stage.
set node_x [list $port_x]
set node_y [list [expr {[$core yMin] + $dbu}]]
set node_banks [list [lindex $banks end 1]]
foreach bank [lreverse [lrange $banks 0 end-1]] {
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
set ::clock_node_nets {}
set input_net $clock_net
set index 0
set last_x [lindex $node_x 0]
set last_y [lindex $node_y 0]
foreach x $node_x y $node_y {
  set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
  set stages [expr {max(1, int(ceil($distance / double($hop))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
    set net [odb::dbNet_create $block clock_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$last_x + ($x - $last_x) * $stage / $stages}] \
                        [expr {$last_y + ($y - $last_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net clock_trunk_$index
    lappend ::clock_trunk_nets $net
    set input_net $net
    incr index
  }
  lappend ::clock_node_nets $net
  set last_x $x
  set last_y $y
}
puts "trunk: [llength $node_x] nodes, [llength $::clock_trunk_nets] buffers"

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

set ::clock_register_taps {}
dict for {node iterms} $region_sinks {
  set name clock_tap_$node
  if {$node == [llength $node_x] - 1} {
    set name clock_tap_west
  }

  # Tap buffer at the centre of its sinks
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set buffer [odb::dbInst_create $block $tap_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $::clock_node_nets $node]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::clock_register_taps $name
  puts [format "%s: %d sinks at %.1f %.1f um" $name [llength $iterms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength [$clock_net getITerms]] != 1} {
  error "clk still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the trunk"
}

# ============================================================================
# Predictor SRAM tap
# ============================================================================

# The predictor SRAMs sit in the north-west corner, up to 190 um from the
# nearest register leaf. They get a tap of their own on the west node, with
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

# With -clk_nets the builder touches only the listed nets, so the trunk and
# the bank taps stay as built. Nets behind the clock gates are listed too,
# since an unlisted gated net gets no tree at all, and clk_ring gets the
# stock tree. The builder takes the names as one string, split at spaces.
set tree_nets [lsearch -all -inline -not $::clock_register_taps clock_tap_sram]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  if {$name eq "clk" || [regexp {^clock_(trunk|tap|sram|ring)_} $name] || $net in $::clock_sram_gate_nets} {
    continue
  }
  lappend tree_nets $name
}
# The dispatch queues' gated nets reach from the west column along the south
# strip; with the default cluster diameter one leaf spanned 87 um and left
# 124 ps of slew at SS on its registers.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter 30 -distance_between_buffers 40 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 100]
puts "tree nets: [llength $tree_nets]"

# ============================================================================
# Tap balancing after the tree
# ============================================================================

# The mean late arrival of the registers behind each register tap, and of
# each bank pin plus the bank's own insertion, are brought to the latest of
# them by a chain of small buffers in front of the tap buffer. The bank's
# insertion is LSQ_BANK_CLOCK_INSERTION (ps, from its clk pin to the mean of
# its registers at SS), or else the middle of the clock tree arcs of its
# slow Liberty view.
proc bank_clock_insertion {} {
  if {[info exists ::env(LSQ_BANK_CLOCK_INSERTION)] && $::env(LSQ_BANK_CLOCK_INSERTION) ne ""} {
    return $::env(LSQ_BANK_CLOCK_INSERTION)
  }
  set path $::env(BANK_VIEW_DIR)/lsq_bank_slow.lib
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk"\)\s*\{(.*?)\n    \}} $text -> body] ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> late]} {
    error "$path has no clock tree arcs on clk; set LSQ_BANK_CLOCK_INSERTION"
  }
  if {$early <= 0} {
    error "$path was written with ideal clocks; set LSQ_BANK_CLOCK_INSERTION"
  }
  return [expr {($early + $late) / 2.0}]
}

# The buffer that drives a group's net: a tap buffer, or the root of the
# register tree that the builder splits off behind clock gates
proc group_driver {group} {
  set net [[ord::get_db_block] findNet $group]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on $group"
}

# Buffers in front of a tap buffer, from the trunk side. The tap buffer
# stays the driver of the tap net, since a small buffer there slows the
# bank's own input wire. The trunk then sees a small pad in place of the
# tap buffer, about 1.5 fF less.
proc pad_clock_tap {tap count} {
  set block [ord::get_db_block]
  set input [[group_driver $tap] findITerm A]
  set trunk [$input getNet]
  lassign [[$input getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::clock_pad_count]
    set pad [odb::dbInst_create $block $::clock_pad_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $trunk
    [$pad findITerm Y] connect $net
    $input connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set trunk $net
  }
}

# The pads next to a tap buffer are taken out again.
proc unpad_clock_tap {tap count} {
  set input [[group_driver $tap] findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq "" || ![regexp {^clock_delay_} [$pad getName]]} {
      return
    }
    set trunk [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    $input disconnect
    odb::dbNet_destroy $net
    $input connect $trunk
  }
}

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
        pad_clock_tap $group $count
      } elseif {$count < 0} {
        set count [expr {-min(-$count, [dict get $added $group])}]
        unpad_clock_tap $group [expr {-$count}]
      }
      dict incr added $group $count
    }
  }
}

proc balance_clock_taps {} {
  # The placement estimate has one wire for every clock net, M5 at the
  # minimum width (19 ohm/um), while the trunk runs at twice the width.
  # Balanced on M5, the far taps of the first double-width trunk came out
  # 30 to 35 ps early against the near ones. The taps are balanced on the
  # trunk's wire instead (10 ohm/um), which the short wires of the tap
  # trees bear with a few ps.
  set_wire_rc -clock -resistance 0.0102 -capacitance 0.19
  set ::clock_pad_count 0
  set ::bank_insertion [bank_clock_insertion]
  puts [format "bank insertion %.1f ps" $::bank_insertion]

  # Registers that the builder put on a tree of their own beside the
  # clock gates of a tap are brought to the gated registers of that tap.
  set block [ord::get_db_block]
  foreach tap $::clock_register_taps {
    if {[$block findNet ${tap}_regs] eq "NULL"} {
      continue
    }
    set stops [concat $::clock_register_taps ${tap}_regs]
    set arrivals [clock_tap_arrivals $stops]
    if {![dict exists $arrivals $tap] || ![dict exists $arrivals ${tap}_regs]} {
      continue
    }
    puts [format "%s: gated %.1f ps, registers %.1f ps" $tap [dict get $arrivals $tap] [dict get $arrivals ${tap}_regs]]
    pad_groups $stops [list ${tap}_regs] $tap
  }

  # Taps against the latest of them
  set arrivals [clock_tap_arrivals $::clock_register_taps]
  set latest [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
  puts [format "latest tap %s at %.1f ps" $latest [dict get $arrivals $latest]]
  pad_groups $::clock_register_taps [dict keys $arrivals] $latest
  dict for {tap arrival} [clock_tap_arrivals $::clock_register_taps] {
    puts [format "balanced: %-24s %7.1f ps" $tap $arrival]
  }
  pad_early_sinks [dict get [clock_tap_arrivals $::clock_register_taps] $latest] $::clock_register_taps
  set_wire_rc -clock -layer M5
}

# The copies of one gate hang on the tap's macro tree at different depths,
# and a copy with few registers gets no buffer below it, so the registers
# of some copies arrived 90 ps before their tap's mean. Registers on a free
# branch of a tap with clock gates come early in the same way: in top run R
# the dispatch's bank_op_data registers on tap 0 were clocked 67 ps before
# the tap's mean. Each gate, and each leaf buffer that feeds registers
# without a gate, whose registers arrive more than 15 ps before the target
# gets pads in front of its clock input, at a nominal 18 ps a pad. The
# arrivals carry their own measured shift to extraction, or their tap's.
# A leaf buffer that also feeds clock gates or buffers is not padded,
# since its pads would delay the gated registers below it as well.
proc clock_buffer_feeds_tree {inst} {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && [regexp {^(ICG|BUFx)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pad_early_sinks {target stops} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set sums {}
  dict for {name entry} [clock_sink_arrivals $stops] {
    lassign $entry tap arrival
    if {[dict exists $::clock_route_shift $name]} {
      set arrival [expr {$arrival + [dict get $::clock_route_shift $name]}]
    } elseif {[dict exists $::clock_route_shift $tap]} {
      set arrival [expr {$arrival + [dict get $::clock_route_shift $tap]}]
    }
    dict set sums $name [list $arrival]
  }
  set padded 0
  set pads 0
  dict for {name values} $sums {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {round(($target - $mean) / 18.0)}]
    if {$target - $mean <= 15.0 || $count < 1} {
      continue
    }
    set inst [$block findInst $name]
    set gate [regexp {^ICG} [[$inst getMaster] getName]]
    if {!$gate && [clock_buffer_feeds_tree $inst]} {
      continue
    }
    set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    set trunk [$input getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set pad_name clock_delay_[incr ::clock_pad_count]
      set pad [odb::dbInst_create $block $::clock_pad_master $pad_name]
      set net [odb::dbNet_create $block ${pad_name}_net]
      $net setSigType CLOCK
      $input disconnect
      [$pad findITerm A] connect $trunk
      [$pad findITerm Y] connect $net
      $input connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set trunk $net
    }
    incr padded
    incr pads $count
  }
  puts [format "early sinks: %d of %d gates and leaves padded with %d buffers toward %.1f ps" $padded [dict size $sums] $pads $target]
}

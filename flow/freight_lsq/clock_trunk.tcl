# ============================================================================
# clock_trunk.tcl - core clock trunk and taps along the south strip
# ============================================================================
# Sourced by clock_tree_pre.tcl. The trunk is built here, the tree builder
# then runs on the tap nets only, and balance_clock_taps is called from
# clock_tree_post.tcl once the tap trees exist.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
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

# Instances and nets never share a name, since a SPEF reader takes
# NAME:1 for a pin of instance NAME rather than a node of net NAME.
set ::clock_trunk_nets {}
set input_net $clock_net
set index 0
foreach x $node_x y $node_y {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
  set net [odb::dbNet_create $block clock_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::clock_trunk_nets $net
  set input_net $net
  incr index
}

# ============================================================================
# Bank taps
# ============================================================================

# Each bank's pin gets a buffer of its own just below it. The bank taps get
# no tree, and balance_clock_taps sets their delay.
foreach inst $node_banks node_net $::clock_trunk_nets {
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
  [$buffer findITerm A] connect [lindex $::clock_trunk_nets $node]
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
# a repeater every 50 um up the west column and a buffer beside each clock
# pin, since one repeater driving both 25 fF pins left 55 ps of slew at the
# typical corner. clock_tree_post.tcl then has no SRAM left to hang on a
# leaf, and the tap is balanced with the others.
set sram_pins $::lsq_sram_clock_pins
set ::lsq_sram_clock_pins {}
set target_x 0
set target_y 0
foreach pin $sram_pins {
  set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
  incr target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr target_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target_x [expr {$target_x / [llength $sram_pins]}]
set target_y [expr {$target_y / [llength $sram_pins]}]

set x [lindex $node_x end]
set y [lindex $node_y end]
set buffer [odb::dbInst_create $block $tap_master clock_tap_sram_buffer]
set net [odb::dbNet_create $block clock_tap_sram]
$net setSigType CLOCK
[$buffer findITerm A] connect [lindex $::clock_trunk_nets end]
[$buffer findITerm Y] connect $net
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
set stages [expr {max(1, int(ceil($distance / (50.0 * $dbu))))}]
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
set index 0
foreach pin $sram_pins {
  set sram_pin [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
  set box [$sram_pin getBBox]
  set buffer [odb::dbInst_create $block $trunk_master clock_sram_pin_buffer_$index]
  set pin_net [odb::dbNet_create $block clock_sram_pin_$index]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $sram_pin connect $pin_net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
lappend ::clock_register_taps clock_tap_sram
puts "clock_tap_sram: [llength $sram_pins] SRAM clock pins behind $stages repeaters"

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
  if {$name eq "clk" || [regexp {^clock_(trunk|tap|sram)_} $name]} {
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

# Late arrival of each group at the slow corner, in ps. A group is named
# by the net that its registers reach first among those in stops.
proc clock_tap_arrivals {stops} {
  estimate_parasitics -placement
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
    dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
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
}

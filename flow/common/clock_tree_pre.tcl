# ============================================================================
# clock_tree_pre.tcl - clock wire estimate and SRAM clocks before CTS
# ============================================================================

source [file join [file dirname [info script]] read_constraints.tcl]

# A level that timed its placement with its partitions' clock pins early
# (set_clock_latency on the pins) drops that here, since the tree that is
# built next gives the real arrivals.
set partition_clock_pins {}
foreach cell [get_cells -quiet -filter "ref_name == lsq_bank" *] {
  lappend partition_clock_pins [get_pins [get_full_name $cell]/clk]
}
if {[llength $partition_clock_pins]} {
  unset_clock_latency $partition_clock_pins
}

# The platform estimates clock wires at 51 ohm/um. Clock nets are expected
# on M5 at about 19 ohm/um, and a tree built for the slower wire gets more
# and larger stages than it needs.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder puts the SRAMs on a macro tree of their own and balances
# it only coarsely against the registers. Their clock pins are taken off the
# clock net here and joined to the register tree afterwards by
# clock_tree_post.tcl. A macro behind its own clock gate keeps the gate,
# and the gate's clock pin is taken off in its place. The pins and their
# nets are kept in ::lsq_sram_clock_pins and the gates in
# ::lsq_sram_clock_gates.
set block [ord::get_db_block]
set ::lsq_sram_clock_pins {}
set ::lsq_sram_clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake(ram|regfile)_} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set gate NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [regexp {^ICG} [[[$candidate getInst] getMaster] getName]]} {
        set gate [$candidate getInst]
      }
    }
    if {$gate ne "NULL"} {
      set input [$gate findITerm CLK]
      if {[$input getNet] ne "NULL"} {
        lappend ::lsq_sram_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] [[$input getNet] getName]]
        $input disconnect
      }
      continue
    }
    lappend ::lsq_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::lsq_sram_clock_pins] && ![llength $::lsq_sram_clock_gates]} {
  error "no SRAM clock pin found on a clock net"
}
puts "SRAM clock pins taken off the tree: [llength $::lsq_sram_clock_pins]"
puts "SRAM clock gates taken off the tree: [llength $::lsq_sram_clock_gates]"

# ============================================================================
# Core clock trunk
# ============================================================================

# A level with its own trunk names the script, which builds the trunk and
# sets CTS_ARGS to the tap nets.
if {[info exists ::env(LSQ_CLOCK_TRUNK_TCL)] && $::env(LSQ_CLOCK_TRUNK_TCL) ne ""} {
  source $::env(LSQ_CLOCK_TRUNK_TCL)
}

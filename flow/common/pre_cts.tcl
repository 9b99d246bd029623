# ============================================================================
# pre_cts.tcl - constraints, clock wire estimate, SRAM clock pins off
# ============================================================================

source [file join [file dirname [info script]] read_constraints.tcl]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at 19.
set_wire_rc -clock -layer M5

# Clock gates
# The RTL instantiates the smallest gate. A stronger one, when named, drives
# its branch with fewer tree levels behind it.
if { [info exists ::env(LSQ_CLOCK_GATE_MASTER)] && $::env(LSQ_CLOCK_GATE_MASTER) ne "" } {
  set gate_master [[ord::get_db] findMaster $::env(LSQ_CLOCK_GATE_MASTER)]
  if { $gate_master eq "NULL" } {
    error "no clock gate master $::env(LSQ_CLOCK_GATE_MASTER)"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master } {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "clock gates swapped to $::env(LSQ_CLOCK_GATE_MASTER): $swapped"
  detailed_placement
}

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own and clocks them
# well ahead of the registers. Their clock pins are taken off the net here
# and hung on a leaf of the register tree in post_cts.tcl. A macro clock
# behind its own clock gate keeps its gate, and the gate's clock pin is
# taken off in its place.
proc lsq_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set ::lsq_sram_clock_pins {}
set ::lsq_sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [$mterm getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [lsq_net_driver $net]
    if { $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set gate  [$driver getInst]
      set input [$gate findITerm CLK]
      if { [$input getNet] ne "NULL" } {
        lappend ::lsq_sram_clock_gates [list [$gate getName] [$inst getName] [$mterm getName] [[$input getNet] getName]]
        $input disconnect
      }
      continue
    }
    lappend ::lsq_sram_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets: [llength $::lsq_sram_clock_pins]"
puts "SRAM clock gates taken off their nets: [llength $::lsq_sram_clock_gates]"

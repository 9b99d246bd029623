# ============================================================================
# pre_cts.tcl - constraints, clock wire estimate, SRAM clock pins off
# ============================================================================

source [file join [file dirname [info script]] read_constraints.tcl]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own and clocks them
# well ahead of the registers. Their clock pins are taken off the net here
# and hung on a leaf of the register tree in post_cts.tcl.
set ::lsq_sram_clock_pins {}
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
    lappend ::lsq_sram_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets: [llength $::lsq_sram_clock_pins]"

# Before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above what the tree's
# upper layers give, and it inflates the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. They are hung on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

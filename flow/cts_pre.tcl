# Before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above what the tree's
# upper layers give, and it inflates the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. They are hung on the register tree once it stands,
# each pin from the net that it had: clk_core, or the output of its gate.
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

# Take the SRAM clock gates off the tree
# A gate takes the place of its macro's leaf buffer, so it is fed after the
# tree from the same net as the nearest register leaf. Left on the tree, it
# would be balanced as a sink, and its macro clocked one gate delay late.
set ::sram_clock_gates [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name net_name
  if {$net_name eq "clk_core"} {
    continue
  }
  set net [[ord::get_db_block] findNet $net_name]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM pin $inst_name/$pin_name is on $net_name, which no clock gate drives"
  }
  set clock_iterm [$gate findITerm CLK]
  if {[$clock_iterm getNet] eq "NULL" || [[$clock_iterm getNet] getName] ne "clk_core"} {
    error "clock gate [$gate getName] of $inst_name/$pin_name is not clocked from clk_core"
  }
  $clock_iterm disconnect
  dict set ::sram_clock_gates $net_name [$gate getName]
}
puts "Clock tree: [dict size $::sram_clock_gates] SRAM clock gates taken off clk_core"

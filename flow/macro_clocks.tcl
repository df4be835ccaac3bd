# Macro clock drivers of the routed base

# Read the corners
define_corners slow fast typical
foreach corner {slow fast typical} prefix {WC BC TC} {
  foreach lib_file [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib_file
  }
}

# Read the routed base with its extraction
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tex_l15_func.sdc
foreach corner {slow fast typical} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}

# Return the worst slew at a pin
proc worst_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner -digits 1 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9.]+(?=\s|$)} [lrange $text 1 end]] {
    if {$value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Report each macro clock pin, its driver and the driver's input
set block [ord::get_db_block]
set table [open $::env(FLOW_REPORT_DIR)/macro_clocks.tsv w]
puts $table "macro\tpin\tdriver\tcell\tarrival_ss_ps\tin_ss\tin_tt\tin_ff\tout_ss\tout_tt\tout_ff"
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin_name]} {
      continue
    }
    set driver ""
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$inst getName]/$pin_name has no driver"
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set in_pin [get_pins [$driver getName]/$input]
    set out_pin [get_pins [$inst getName]/$pin_name]
    set line [list [$inst getName] $pin_name [$driver getName] [[$driver getMaster] getName] \
      [format %.1f [get_property $out_pin arrival_max_rise]]]
    foreach pin [list $in_pin $out_pin] {
      foreach corner {slow typical fast} {
        lappend line [worst_slew $pin $corner]
      }
    }
    puts $table [join $line \t]
    incr count
  }
}
close $table
if {$count != 28} {
  error "$count macro clock pins found, not 28"
}
puts "Macro clocks: $count pins written to macro_clocks.tsv"

# Report each branch buffer
foreach net [$block getNets] {
  if {![string match sram_branch_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      puts [format "Macro clocks: %s input slew %.1f ps SS, %.1f ps TT, output %.1f ps SS" [$buffer getName] \
        [worst_slew [get_pins [$buffer getName]/A] slow] [worst_slew [get_pins [$buffer getName]/A] typical] \
        [worst_slew [get_pins [$buffer getName]/Y] slow]]
    }
  }
}

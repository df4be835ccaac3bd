# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set failures 0

proc report {item ok message} {
  global failures
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

# Read the flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(\S.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
set target_utilization [dict get $settings CORE_TARGET_UTILIZATION]
set halo [dict get $settings MACRO_HALO_UM]

# Read the layout
puts "Reading $::env(PLACED_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Check utilization and aspect
# The target holds at the floorplan, before repair buffers and the scan enable
# tree are added, so the placed figure may lie up to 6 points above it.
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set design_utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($core_width * $core_height)}]
report utilization [expr {$utilization >= $target_utilization - 1.0 && $utilization <= $target_utilization + 6.0}] \
  [format "%.2f %% against %s %% (-1, +6), %.2f %% without the spares' %.1f um2" \
    $utilization $target_utilization $design_utilization $spare_area]
set aspect [expr {$core_width / $core_height}]
report aspect [expr {abs($aspect - 2.0) < 0.01}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
report outline [expr {abs($die_aspect - 2.0) < 0.001}] [format "die %.3f x %.3f um, %.4f:1" $die_width $die_height $die_aspect]

# Check keep-outs around macros
set halo_dbu [ord::microns_to_dbu $halo]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies within $halo um of [$macro getName]"
      }
    }
  }
}
report keepout [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# Check pin sides and order
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict lappend ports $name [list $bit $bterm]
}
set misplaced 0
set previous {}
set order [open $::env(PIN_ORDER_FILE)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set edge [lindex $line 0]
  foreach bus [lrange $line 1 end] {
    foreach bit [lsort -integer -index 0 [dict get $ports $bus]] {
      set bterm [lindex $bit 1]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      switch $edge {
        north {
          set on_edge [expr {[$box yMax] == [$die yMax]}]
          set position [$box xMin]
        }
        west {
          set on_edge [expr {[$box xMin] == [$die xMin]}]
          set position [$box yMin]
        }
      }
      set in_order [expr {![dict exists $previous $edge] || $position > [dict get $previous $edge]}]
      dict set previous $edge $position
      if {!$on_edge || !$in_order} {
        incr misplaced
        if {$misplaced <= 5} {
          puts "  [$bterm getName] is not in order on the $edge edge"
        }
      }
    }
  }
}
close $order
report pins [expr {$misplaced == 0}] "$misplaced pins off their edge or order"

# Check macro orientation and column
set column_width [expr {[$core dx] / 4}]
set wrong 0
foreach macro $macros {
  set name [$macro getName]
  regexp -nocase {bank\D{0,3}(\d+)(.*)$} $name -> bank rest
  switch [[$macro getMaster] getName] {
    fakeram7_256x256 { set kind data }
    fakeregfile_64x64 { set kind tag }
    fakeram7_64x28 { set kind filter }
  }
  set index 0
  if {$kind ne "filter" && ![regexp -nocase "$kind\\D{0,3}(\\d+)" $rest -> index]} {
    regexp {(\d+)\D*$} $rest -> index
  }
  set expected [dict get {data0 R180 data1 MX tag0 MY tag1 R0 filter0 MY} $kind$index]
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set column [expr {int($centre / $column_width)}]
  set side [expr {$centre - $column * $column_width < $column_width / 2 ? "west" : "east"}]
  set ok [expr {[$macro getOrient] eq $expected && $column == $bank}]
  if {$kind eq "data"} {
    set ok [expr {$ok && $side eq [lindex {west east} $index]}]
  }
  if {!$ok} {
    incr wrong
    puts "  $name is [$macro getOrient] in column $column on its $side side, expected $expected in column $bank"
  }
}
report macros [expr {$wrong == 0 && [llength $macros] == 20}] "$wrong of [llength $macros] macros out of orientation or column"

# Follow a net through buffers and inverters to its scan inputs and ports
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set sinks [concat $sinks [scan_sinks $output]]
      }
    }
  }
  return $sinks
}

# Find the clock port of a flop
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set clock_roots($net) $root
  return $root
}

# Trace each chain from scan_in to scan_out
set flop_count 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set lengths {}
set spare_counts {}
set clocks {}
set chained 0
set broken 0
set bad_ends 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set spares 0
  set chain_clocks {}
  set last ""
  while 1 {
    set sinks [scan_sinks $net]
    set flops [lmap sink [lsearch -all -inline -index 0 $sinks flop] {lindex $sink 1}]
    set ports [lmap sink [lsearch -all -inline -index 0 $sinks port] {lindex $sink 1}]
    if {[llength $flops] == 0} {
      set scan_ports [lsearch -all -inline -glob $ports {scan_out*}]
      if {$scan_ports ne [list "scan_out\[$chain\]"]} {
        incr broken
        puts "  chain $chain ends after $length flops on {$scan_ports}, not on scan_out\[$chain\] alone"
      }
      break
    }
    if {[llength $flops] > 1 || $length > $flop_count} {
      incr broken
      puts "  chain $chain forks or loops after $length flops"
      break
    }
    set last [lindex $flops 0]
    incr length
    if {[string match spare_* [$last getName]]} {
      incr spares
    }
    dict set chain_clocks [clock_root [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne "" && [regexp {(^|[./])stage1(_reg)?(\M|$)} [$last getName]]} {
    incr bad_ends
    puts "  chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  lappend spare_counts $spares
  lappend clocks [join [dict keys $chain_clocks] +]
  incr chained $length
}
puts "  chain lengths: $lengths"
puts "  spare flops per chain: $spare_counts"
puts "  chain clocks: $clocks"
set core_chains [lsearch -all $clocks clk_core]
set hclk_chains [lsearch -all $clocks hclk]
set core_lengths [lmap index $core_chains {lindex $lengths $index}]
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
report chains [expr {$broken == 0 && $chained == $flop_count}] "16 chains stitched, $chained of $flop_count flops"
report chain_clocks [expr {[llength $core_chains] == 15 && [llength $hclk_chains] == 1}] \
  "[llength $core_chains] clk_core chains and [llength $hclk_chains] hclk chain"
report chain_lengths [expr {$spread <= 1}] "clk_core chains differ by $spread flops"
report chain_ends [expr {$bad_ends == 0}] "$bad_ends chains end on a synchronizer first stage"

# Check that every spare flop is on a chain, and at least two on hclk's
set spare_flops 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    incr spare_flops
  }
}
set chained_spares [tcl::mathop::+ {*}$spare_counts]
set hclk_spares [tcl::mathop::+ {*}[lmap index $hclk_chains {lindex $spare_counts $index}]]
report spare_flops [expr {$spare_flops > 0 && $chained_spares == $spare_flops && $hclk_spares >= 2}] \
  "$chained_spares of $spare_flops spare flops on chains, $hclk_spares on the hclk chain"

# Check the scan enable tree
# Only the tree's own buffers are followed. Inverted copies of scan_en that
# synthesis made for the clock gates and RAM enables are logic nets, which
# timing repair sizes and buffers against the slew limit.
proc tree_fanout {net depth} {
  global tree_buffers
  set worst [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]] && $depth < 20} {
      incr tree_buffers
      set worst [expr {max($worst, [tree_fanout [[$inst findITerm Y] getNet] [expr {$depth + 1}]])}]
    }
  }
  return $worst
}
set tree_buffers 0
set worst_fanout [tree_fanout [[$block findBTerm scan_en] getNet] 0]
report scan_enable [expr {$tree_buffers > 16 && $worst_fanout <= 32}] "$tree_buffers buffers, at most $worst_fanout loads a net"

# Check routing layers
# Supply straps are wires longer than 5 um, so the pads of via stacks do not count.
set strap_length [ord::microns_to_dbu 5]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > $strap_length} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set high_signals 0
set def [open $::env(PLACED_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\m(M8|M9)\M} $line]} {
    incr high_signals
  }
}
close $def
set signal_top [dict get $settings MAX_ROUTING_LAYER]
report layers [expr {$signal_top eq "M7" && $high_signals == 0 && "M8" in $supply_layers && "M9" in $supply_layers}] \
  "signals up to $signal_top ($high_signals wires above), supply straps on $supply_layers"

# Finish
if {$failures > 0} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: every item passed"

# Scan chain stitching

set block [ord::get_db_block]

# Find each flop's clock port
# The walk goes back from the clock pin through buffers, inverters and clock
# gates, so gated registers count with their root clock.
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

# Sort flops into clock domains
set flops_core {}
set flops_hclk {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $root {
    clk_core { lappend flops_core [list $inst $x $y] }
    hclk { lappend flops_hclk [list $inst $x $y] }
    default { error "flop [$inst getName] is clocked from '$root', not from clk_core or hclk" }
  }
}
puts "Scan: [llength $flops_core] clk_core flops, [llength $flops_hclk] hclk flops"

# Order flops along a strip
# The chain runs east along the lower half of its strip and back west along
# the upper half, so it starts and ends near the scan pins on the west edge.
proc strip_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [lmap flop [concat $outward $inward] {lindex $flop 0}]
}

# Cut the core flops into strips of equal count
set chains {}
set strips $::env(SCAN_CHAINS_CORE)
set flops_core [lsort -integer -decreasing -index 2 $flops_core]
set total [llength $flops_core]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $total / $strips}]
  set last [expr {($strip + 1) * $total / $strips - 1}]
  lappend chains [strip_order [lrange $flops_core $first $last]]
}
lappend chains [strip_order $flops_hclk]

# Keep synchronizer first stages off chain ends
# A chain that ended there would feed scan_out from a register that sees an
# asynchronous input.
proc is_first_stage {inst} {
  regexp {(^|[./])stage1(_reg)?(\M|$)} [$inst getName]
}
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  set swap $last
  while {$swap > 0 && [is_first_stage [lindex $chain $swap]]} {
    incr swap -1
  }
  set tail [lindex $chain $last]
  lset chain $last [lindex $chain $swap]
  lset chain $swap $tail
  set chain
}]

# Find or make the net on an output pin
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the ties and buffers that drive it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# Give a scan output a net of its own
# Placement takes out the netlist's port buffers, so a scan output may share
# its tie net with constant functional outputs.
proc free_port {bterm name} {
  set old [$bterm getNet]
  $bterm disconnect
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $bterm connect $net
  remove_unread $old
  return $net
}

# Stitch each chain from scan_in to scan_out
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
  }
  set port [free_port [$block findBTerm "scan_out\[$index\]"] "scan_out_chain_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  set ends [list [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "Scan: chain $index has [llength $chain] flops, from [lindex $ends 0] to [lindex $ends 1]"
  incr index
}

# Build the scan enable tree
# Sinks are clustered in placement order, a buffer at each cluster's centre,
# level by level until the port drives a few buffers. The tree's nets are
# marked dont_touch, so later timing repair sizes its buffers but keeps its shape.
proc buffer_level {sinks fanout master level} {
  set block [ord::get_db_block]
  set row_height [ord::microns_to_dbu 20]
  set rows {}
  foreach sink $sinks {
    dict lappend rows [expr {[lindex $sink 2] / $row_height}] $sink
  }
  set ordered {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {$flip} {
      set members [lreverse $members]
    }
    set ordered [concat $ordered $members]
    set flip [expr {!$flip}]
  }
  set drivers {}
  set count 0
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set net [odb::dbNet_create $block "scan_en_l${level}_$count"]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_l${level}_$count"]
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    $net setDoNotTouch 1
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr count
  }
  return $drivers
}

# Collect the scan enable loads
# Timing-driven placement may have buffered the net already, so the buffers
# behind the port are taken out and the tree is built anew.
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      set sinks [concat $sinks [enable_sinks $output]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks [list $iterm {*}[$inst getLocation]]
    }
  }
  return $sinks
}
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set sinks [enable_sinks $scan_enable]
puts "Scan: scan_en has [llength $sinks] loads"
set level 0
set masters [list [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]]
while {[llength $sinks] > 8} {
  set master [lindex $masters [expr {min($level, 1)}]]
  set sinks [buffer_level $sinks 24 $master $level]
  puts "Scan: scan_en level $level has [llength $sinks] buffers"
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $scan_enable
}

# Join the new cells to the supplies
global_connect

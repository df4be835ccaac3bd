# After the clock tree

set block [ord::get_db_block]

# Walk a clock tree from its port
# Buffers and inverters are followed, and the inversions counted, so that a
# leaf net is known with its polarity. Clock gates end the walk, since an
# SRAM clock must be fed from the ungated tree.
proc clock_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find where a net's driver stands
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Give each SRAM clock a leaf driver of its own
# An SRAM clock pin loads as much as 40 flops, so it is not put on a
# register leaf, whose slew it would ruin. A pin that was on clk_core gets a
# new buffer, and a gated pin keeps its own gate. Either driver stands beside
# the nearest register leaf buffer and carries the clock the last 5 to 20 um
# to the pin. A tag RAM's read and write clocks keep their own drivers.
set leaves [clock_leaves clk_core]
puts "Clock tree: [llength $leaves] register leaf nets on clk_core"
set leaf_points [lmap net $leaves {
  list $net {*}[driver_point $net]
}]
set sram_clocks [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name old_net
  dict lappend sram_clocks [list $inst_name $old_net] $pin_name
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set branch_loads [dict create]
set index 0
dict for {key pin_names} $sram_clocks {
  lassign $key inst_name old_net
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest register leaf
  set best ""
  set best_distance 0
  foreach leaf $leaf_points {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_point [list $leaf_x $leaf_y]
    }
  }
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "leaf [$best getName] is driven by [[$leaf_buffer getMaster] getName], not by a buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  # Drive an ungated pin from a new buffer
  # A gated pin keeps its gate, in the tree's SLVT flavour. The gate's
  # macro drive matches the buffer's delay into one clock pin and its wire.
  if {$old_net eq "clk_core"} {
    set net [odb::dbNet_create $block "sram_clock_$index"]
    set driver [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    [$driver findITerm Y] connect $net
    set driver_input A
  } elseif {[dict exists $::sram_clock_gates $old_net]} {
    set net [$block findNet $old_net]
    set driver [$block findInst [dict get $::sram_clock_gates $old_net]]
    set flavour [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} [[$driver getMaster] getName]]
    $driver swapMaster [[ord::get_db] findMaster $flavour]
    set driver_input CLK
  } else {
    error "SRAM pin $inst_name/[lindex $pin_names 0] was on $old_net, neither clk_core nor a gated net"
  }
  $net setSigType CLOCK
  $driver setLocation {*}$best_point
  $driver setPlacementStatus PLACED
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  dict lappend branch_loads [$parent getName] [$driver findITerm $driver_input]
  puts [format "Clock tree: %s %s on %s by %s beside leaf %s (%.1f um)" $inst_name $pin_names [$net getName] \
    [[$driver getMaster] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
if {$index != [dict size $sram_clocks] || [llength $::sram_clock_pins] == 0} {
  error "SRAM clocks: $index of [dict size $sram_clocks] given a driver"
}

# Feed the SRAM clock drivers from branches of their own
# A branch buffer is a twin of the buffer that drives the leaf's parent net:
# same input, same place. It feeds only the SRAM clock drivers of that parent
# and keeps their load off it. Hung on the parent net itself, the gates' 6 fF
# clock pins and their wires slowed it to 75 ps of slew at TT.
set index 0
dict for {parent_name loads} $branch_loads {
  set parent [$block findNet $parent_name]
  set parent_buffer ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent_buffer [$iterm getInst]
    }
  }
  if {$parent_buffer eq "" || ![string match BUF* [[$parent_buffer getMaster] getName]]} {
    error "parent net $parent_name of an SRAM clock has no buffer driving it"
  }
  set net [odb::dbNet_create $block "sram_branch_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "sram_branch_buffer_$index"]
  [$buffer findITerm A] connect [[$parent_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$parent_buffer getOrigin]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm connect $net
  }
  puts [format "Clock tree: sram_branch_%d beside %s feeds %d SRAM clock drivers" $index [$parent_buffer getName] [llength $loads]]
  incr index
}
global_connect

# Place the new buffers
detailed_placement

# Free the scan enable tree for repair
# Its nets were held while the chains were stitched. Routed, the long nets
# between its upper buffers break the slew limit, so repair may now buffer them.
set held 0
foreach net [$block getNets] {
  if {[string match scan_en_l* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr held
  }
}
puts "Clock tree: $held scan enable tree nets released for repair"

# Drive each shared output port alone
# The constant upper bits of the L2 ID leave as one net on ten ports, whose
# loads slow its driver past the slew limit. Repair sees no slew on a
# constant net, so each port gets its own buffer beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach net [$block getNets] {
  set ports [$net getBTerms]
  if {[llength $ports] < 2} {
    continue
  }

  # Rename the shared net
  # It carries the first port's name, and a netlist reader would join a
  # net of that name to the port, which then has two drivers.
  set shared_name "[string map {[ _ ] {}} [$net getName]]_shared"
  $net rename $shared_name
  foreach bterm $ports {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set port_net [odb::dbNet_create $block "${name}_port"]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "Ports: [llength $ports] ports of net [$net getName] given a buffer each"
}
global_connect
detailed_placement

# Read the constraints again with the tree built
# Port delays now count from the mean clock arrival at the registers. The
# scan enable is left free, so that hold repair also covers the shift paths
# and the scan enable network gets slews to repair. Its case analysis from
# the first reading must be removed, since a new reading only adds to it.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
unset_case_analysis [get_ports scan_en]
read_sdc $::env(FLOW_SDC_FILE)

# Keep timing repair off the scan enable
# Both modes hold scan_en constant, so its paths are never timed at sign-off.
# Timed here at the functional period, they would take over setup repair and
# pad hold. Only its slew and load are repaired.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Report the tree before repair
set report_dir $::env(REPORTS_DIR)
report_clock_skew -digits 1 > $report_dir/4_clock_skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew toward the tighter limit
# The margin aims repair at 90 ps of the 120 ps limit, so that a later
# tighter transition limit finds few nets to mend.
repair_design -slew_margin 25 -verbose

# Repair setup and hold
# The hold margin keeps 5 ps at every end, which with the constraints' 5 ps
# covers the change order's 10 ps of hold uncertainty. Ends that already meet
# the margin get no padding, when HOLD_REPAIR_ARGS says so.
set hold_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  set hold_args $::env(HOLD_REPAIR_ARGS)
}
repair_timing_helper {*}$hold_args
detailed_placement
check_placement -verbose

# Report the tree after repair
report_clock_skew -digits 1 > $report_dir/4_clock_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check the spare cells after the tree and its repair
source $::env(FLOW_ROOT)/spare_check.tcl

# After detailed placement

# Bar the avoided cells
# This step does not set them itself.
set_dont_use $::env(DONT_USE_CELLS)

# Buffer inputs that reach logic directly
# The flow buffers every input, but ahb_hwdata[0] came out of it still
# driving an AO32 gate. Sign-off wants a buffer or inverter between every
# port and the logic, so such loads move behind a buffer of their own.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $loads] == 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffered_net [odb::dbNet_create $block "${name}_buffered"]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_input_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Placement: [llength $loads] loads of input [$bterm getName] moved behind a buffer"
}
global_connect
detailed_placement

# Repair setup on placement wires
# Logic cones are kept as synthesized, because rebuilt cones failed the
# equivalence check.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring

# Check legality
set placement_report $::env(REPORTS_DIR)/3_placement_faults.rpt
file delete $placement_report
check_placement -verbose -report_file_name $placement_report
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  error "placement has faults, see $placement_report"
}

# Check the supplies to every cell
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_power_grid_$net.rpt
}
puts "Placement checks: cells legal, supplies joined"

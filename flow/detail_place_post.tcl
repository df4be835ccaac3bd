# After detailed placement

# Bar the avoided cells
# This step does not set them itself.
set_dont_use $::env(DONT_USE_CELLS)

# Hold the spare cells where detailed placement put them
# A metal-only change finds each spare by its place, so no later
# legalization may move one. The spare check compares every later stage
# with this record, which gives each spare flop's clock port too.
set block [ord::get_db_block]
set spares [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst getName
}]]
set record [open $::env(SPARE_RECORD) w]
foreach name $spares {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set entry [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set ports [[$clock_pin getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "spare flop $name is not on a clock port"
    }
    lappend entry [[lindex $ports 0] getName]
  }
  puts $record $entry
}
close $record
puts "Placement: [llength $spares] spare cells held FIRM and recorded in $::env(SPARE_RECORD)"

# Buffer inputs that reach logic directly
# The flow buffers every input, but ahb_hwdata[0] came out of it still
# driving an AO32 gate. Sign-off wants a buffer or inverter between every
# port and the logic, so such loads move behind a buffer of their own.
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

# Check the spare cells
source $::env(FLOW_ROOT)/spare_check.tcl

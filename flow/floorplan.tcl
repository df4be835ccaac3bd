# Core outline

# Bar the avoided cells
# The floorplan step resizes cells before any later step has set these.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Sum cell and macro area
# A flop is counted at its scan twin's size, because every flop becomes an
# SDFH scan flop right after this step.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_TARGET_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# Snap to sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Keep the frozen outline
# An RTL change after the freeze moves the utilization in the frozen core
# instead of the outline, and it must stay within two points of the target.
lassign $::env(CORE_FROZEN_UM) frozen_width frozen_height
set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / ($frozen_width * $frozen_height)}]
puts [format "Floorplan: sized core %.3f x %.3f um, frozen core %.3f x %.3f um at %.2f%% utilization" \
  $core_width $core_height $frozen_width $frozen_height $frozen_utilization]
if {abs($frozen_utilization - $::env(CORE_TARGET_UTILIZATION)) > 2.0} {
  error "the netlist fills the frozen core to over two points away from the target utilization"
}
set core_width $frozen_width
set core_height $frozen_height

# Add the margins for pins
# The north and south margins are CORE_MARGIN_UM. The west and east margins
# are what makes the die itself 2:1, since the outline is the die that the
# parent sees.
set margin_y $::env(CORE_MARGIN_UM)
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [expr {($die_height / $aspect - $core_width) / 2}]
set margin_x [expr {ceil($margin_x / $site_width - 1e-6) * $site_width}]
if {$margin_x < $margin_y} {
  error [format "west and east margins of %.3f um are below the %.3f um for pins" $margin_x $margin_y]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Report the arithmetic
puts [format "Floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "Floorplan: (%.1f + %.1f) / %.2f = %.1f um2 of core" $cell_area $macro_area $utilization $core_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.4f:1)" $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Floorplan: utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

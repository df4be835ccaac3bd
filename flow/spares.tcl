# Spare cell clusters

set block [ord::get_db_block]

# Find the cluster's masters
# Every cluster holds these cells, each named spare_<cluster>_<cell>.
set spare_cells {
  inv_x1 INVx1_ASAP7_75t_L
  inv_x3 INVx3_ASAP7_75t_L
  buf_x2 BUFx2_ASAP7_75t_L
  buf_x4 BUFx4_ASAP7_75t_L
  nand2_x1 NAND2x1_ASAP7_75t_L
  nand2_x2 NAND2x2_ASAP7_75t_L
  nor2_x1 NOR2x1_ASAP7_75t_L
  nor2_x2 NOR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}
set spare_masters [dict create]
set cluster_width 0
dict for {cell name} $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  dict set spare_masters $cell $master
  incr cluster_width [$master getWidth]
}

# Collect the logic cells and the macro keep-outs
set halo [ord::microns_to_dbu $::env(MACRO_HALO_UM)]
set logic {}
set keepouts {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY]}]
    continue
  }
  if {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$box getDX] * [$box getDY]}]
  }
  if {[$master getType] eq "CORE"} {
    lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "Spares: [llength $logic] logic cells, [llength $keepouts] macros"

# Find the register block and each bank's compare stage
set groups [dict create]
foreach cell $logic {
  set name [lindex $cell 0]
  if {[regexp {^(u_regs|u_bridge_core|u_ahb_slave)[./]} $name]} {
    dict lappend groups "register block" $cell
  } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.(compare|channel)_} $name -> bank]} {
    dict lappend groups "bank $bank compare stage" $cell
  }
}
if {![dict exists $groups "register block"] || [llength [dict keys $groups "bank *"]] != 4} {
  error "spare cells: register block or bank compare stages not found, groups: [dict keys $groups]"
}

# Lay a grid over a box and count the given cells near each point
# The grid reaches to within half a pitch of the box's edges, and a cell
# counts for a point when it lies within half a pitch of it.
proc spare_grid {box pitch cells} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
  set left [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2}]
  set bottom [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2}]
  set near [dict create]
  foreach cell $cells {
    lassign $cell name x y
    set column [expr {round(double($x - $left) / $pitch)}]
    set row [expr {round(double($y - $bottom) / $pitch)}]
    if {hypot($x - $left - $column * $pitch, $y - $bottom - $row * $pitch) <= $pitch / 2} {
      dict incr near [list $column $row]
    }
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set count 0
      if {[dict exists $near [list $column $row]]} {
        set count [dict get $near [list $column $row]]
      }
      lappend points [list [expr {$left + $column * $pitch}] [expr {$bottom + $row * $pitch}] $count]
    }
  }
  return $points
}

# Bin the given cells by their nearest point of a grid over a box
# Each bin with cells gives its count and the centre of its cells, so a fine
# cluster stands among the cells that call for it, wherever the grid falls.
proc spare_bins {box pitch cells} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
  set left [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2}]
  set bottom [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2}]
  set bins [dict create]
  foreach cell $cells {
    lassign $cell name x y
    set column [expr {min($columns - 1, max(0, round(double($x - $left) / $pitch)))}]
    set row [expr {min($rows - 1, max(0, round(double($y - $bottom) / $pitch)))}]
    set key [list $column $row]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] count sum_x sum_y
    } else {
      lassign {0 0 0} count sum_x sum_y
    }
    dict set bins $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set points {}
  dict for {key bin} $bins {
    lassign $bin count sum_x sum_y
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  return $points
}

# Find whether a point lies on a macro or its keep-out
proc spare_blocked {x y keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Find the logic cell nearest to a point
proc spare_nearest {x y logic} {
  set best ""
  foreach cell $logic {
    set distance [expr {hypot([lindex $cell 1] - $x, [lindex $cell 2] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [lrange $cell 1 2]
    }
  }
  return $point
}

# Find whether a cluster already lies within a distance of a point
proc spare_crowded {x y points distance} {
  foreach other $points {
    if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) < $distance} {
      return 1
    }
  }
  return 0
}

# Lay the coarse grid over the core
# Every point off the macros is kept, also where global placement left no
# logic, because repair later fills such gaps with buffers. A point on a
# macro with logic within half a pitch moves to the nearest logic cell,
# unless a cluster already stands within half the fine pitch of it. Two points
# on one macro can reach the same cell, and their 26 cells in one short row
# then legalize far apart.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set coarse [ord::microns_to_dbu $::env(SPARE_GRID_UM)]
set fine [ord::microns_to_dbu $::env(SPARE_DENSE_GRID_UM)]
set points {}
foreach point [spare_grid $core_box $coarse $logic] {
  lassign $point x y count
  if {![spare_blocked $x $y $keepouts]} {
    lappend points [list $x $y "core grid"]
  } elseif {$count > 0} {
    lassign [spare_nearest $x $y $logic] x y
    if {![spare_crowded $x $y $points [expr {$fine / 2}]]} {
      lappend points [list $x $y "core grid"]
    }
  }
}

# Lay the fine grid where the register block and the compare stages gather
# Each square of the grid with enough of a group's cells gets a cluster at
# their centre. A point within half the pitch of a cluster already laid adds
# nothing.
dict for {group cells} $groups {
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  foreach point [lsort -integer -decreasing -index 2 [spare_bins $box $fine $cells]] {
    lassign $point x y count
    if {$count < $::env(SPARE_DENSE_CELLS)} {
      continue
    }
    if {[spare_blocked $x $y $keepouts]} {
      lassign [spare_nearest $x $y $logic] x y
    }
    if {![spare_crowded $x $y $points [expr {$fine / 2}]]} {
      lappend points [list $x $y $group]
    }
  }
}

# Add a cluster at each register of the AHB request's word address
# A new register's decode taps these x1 outputs, which cannot drive more than
# about 10 um of added wire within the change order's 90 ps limit.
foreach cell $logic {
  if {[regexp {^u_ahb_slave[./]request_word} [lindex $cell 0]]} {
    lassign [lrange $cell 1 2] x y
    if {![spare_crowded $x $y $points [expr {$fine / 2}]]} {
      lappend points [list $x $y "register block"]
    }
  }
}

# Measure each logic cell's distance to its nearest cluster
proc spare_reach {xs ys distances x y} {
  lmap cell_x $xs cell_y $ys distance $distances {
    expr {min($distance, hypot($cell_x - $x, $cell_y - $y))}
  }
}
set logic_xs [lmap cell $logic {lindex $cell 1}]
set logic_ys [lmap cell $logic {lindex $cell 2}]
set distances [lrepeat [llength $logic] 1e12]
foreach point $points {
  set distances [spare_reach $logic_xs $logic_ys $distances {*}[lrange $point 0 1]]
}

# Add clusters at the farthest logic cell
# The aim is below the 30 um goal, because legalization and repair still
# move the logic and add cells after this step.
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]
while 1 {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $reach} {
    break
  }
  set index [lsearch -exact -real $distances $worst]
  set x [lindex $logic_xs $index]
  set y [lindex $logic_ys $index]
  lappend points [list $x $y coverage]
  set distances [spare_reach $logic_xs $logic_ys $distances $x $y]
}
set micron [ord::microns_to_dbu 1]
puts [format "Spares: every logic cell within %.1f um of a cluster" [expr {[tcl::mathfunc::max {*}$distances] / $micron}]]

# Find the registers on hclk
# The walk goes forward from the port through buffers, inverters and clock gates.
set hclk_registers {}
set queue [list [[$block findBTerm hclk] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {$pin eq "CLK"} {
      set box [$inst getBBox]
      lappend hclk_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $hclk_registers] == 0} {
  error "spare cells: no register found on hclk"
}

# Give the clusters over the hclk logic an hclk flop
# These are the clusters nearest to an hclk register, and at least the two
# nearest to their centre, so that a change in the AHB slave or the bridge's
# hclk half needs no new crossing.
proc spare_closest {points x y} {
  set best ""
  set index 0
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set closest $index
    }
    incr index
  }
  return $closest
}
set hclk_clusters [dict create]
foreach register $hclk_registers {
  dict set hclk_clusters [spare_closest $points {*}$register] 1
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap register $hclk_registers {lindex $register 0}]] / [llength $hclk_registers]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap register $hclk_registers {lindex $register 1}]] / [llength $hclk_registers]}]
set others $points
while {[dict size $hclk_clusters] < 2} {
  set index [spare_closest $others $centre_x $centre_y]
  lset others $index [list 1e12 1e12]
  dict set hclk_clusters $index 1
}
puts "Spares: [dict size $hclk_clusters] clusters take their flop on hclk, near [llength $hclk_registers] hclk registers"

# Free the scan enable net for the flops
# The scan swap holds it dont_touch, and it is held again once they are on it.
set clocks [dict create clk_core [[$block findBTerm clk_core] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_held [$scan_enable isDoNotTouch]
$scan_enable setDoNotTouch 0

# Note the fixed cells of each row
# Taps and end caps are fixed, and a cluster's span must keep clear of them.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"
      || ([$inst getPlacementStatus] eq "FIXED" && [[$inst getMaster] getType] ne "BLOCK")} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Find the free span of one row nearest to a point
# The span is site-aligned and misses every fixed cell and cluster of its row.
# Besides the place centred on the point, each gap's ends are tried.
proc spare_spot {rows taken x y width} {
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box getDX] < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set spans {}
    if {[dict exists $taken $row_y]} {
      set spans [dict get $taken $row_y]
    }
    set tries [list [expr {$x - $width / 2}]]
    foreach span $spans {
      lappend tries [expr {[lindex $span 1] + $site - 1}] [expr {[lindex $span 0] - $width}]
    }
    foreach x0 $tries {
      set x0 [expr {min(max($x0, [$box xMin]), [$box xMax] - $width)}]
      set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
      set clear 1
      foreach span $spans {
        if {[lindex $span 0] < $x0 + $width && [lindex $span 1] > $x0} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $x) + abs($row_y + [$box getDY] / 2 - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x0 $row_y [$row getOrient]]
      }
    }
  }
  return $best
}

# Build each cluster
# The cells stand side by side in the free span of one row nearest the point,
# held FIRM, so that detailed placement moves the logic around them and never
# splits a cluster. The tie drives every gate input and the flop's D.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set cluster 0
set regions [dict create]
foreach point $points {
  lassign $point x y region
  set spot [spare_spot $rows $taken $x $y $cluster_width]
  if {$spot eq {}} {
    error "spare cells: no free row span for cluster $cluster near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  lassign $spot cost cell_x cell_y orient
  dict lappend taken $cell_y [list $cell_x [expr {$cell_x + $cluster_width}]]
  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
  dict for {cell master} $spare_masters {
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$cell"]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$cell eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {$cell eq "flop" && $pin eq "CLK"} {
        $iterm connect [dict get $clocks [expr {[dict exists $hclk_clusters $cluster] ? "hclk" : "clk_core"}]]
      } elseif {$cell eq "flop" && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$cell eq "flop" && $pin eq "D"} {
        $iterm connect $tie_net
      } elseif {$cell ni {tie flop} && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    incr cell_x [$master getWidth]
  }

  # Keep repair off the gates, the tie and its net
  # The flop stays free, since the tree builder stops on a dont_touch sink.
  foreach cell [dict keys $spare_masters] {
    if {$cell ne "flop"} {
      [$block findInst "spare_${cluster}_$cell"] setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  dict incr regions $region
  incr cluster
}
$scan_enable setDoNotTouch $enable_held
global_connect

# Report the spares
set um2 [expr {1.0 / $micron ** 2}]
set spare_area [expr {$cluster * $cluster_width * $row_height * $um2}]
set cell_area [expr {$cell_area * $um2}]
set macro_area [expr {$macro_area * $um2}]
set core_area [expr {double([$core dx]) * [$core dy] * $um2}]
dict for {region count} $regions {
  puts "Spares: $count clusters, $region"
}
set counts [dict create]
dict for {cell master} $spare_masters {
  dict incr counts [$master getName] $cluster
}
dict for {name count} $counts {
  puts "Spares: $count $name"
}
puts [format "Spares: %d clusters, %d cells, %.1f um2, %.2f %% of the %d logic cells" $cluster \
  [expr {$cluster * [dict size $spare_masters]}] $spare_area \
  [expr {100.0 * $cluster * [dict size $spare_masters] / [llength $logic]}] [llength $logic]]
puts [format "Spares: utilization %.2f %% with spares, %.2f %% without" \
  [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
